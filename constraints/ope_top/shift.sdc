set ope_mode shift
source constraints/ope_top/common.tcl
