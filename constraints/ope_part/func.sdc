set ope_mode func
source constraints/ope_part/common.tcl
