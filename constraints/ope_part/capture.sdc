set ope_mode capture
source constraints/ope_part/common.tcl
