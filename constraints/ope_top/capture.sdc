set ope_mode capture
source constraints/ope_top/common.tcl
