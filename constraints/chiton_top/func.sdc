set mode func
source constraints/chiton_top/budgets.tcl
source constraints/chiton_top/top.sdc
