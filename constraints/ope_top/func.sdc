set ope_mode func
source constraints/ope_top/common.tcl
