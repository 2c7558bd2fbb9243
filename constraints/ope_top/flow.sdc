set ope_mode flow
source constraints/ope_top/common.tcl
