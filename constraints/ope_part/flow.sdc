set ope_mode flow
source constraints/ope_part/common.tcl
