set ope_mode shift
source constraints/ope_part/common.tcl
