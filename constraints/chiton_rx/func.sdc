set mode func
source constraints/chiton_rx/budgets.tcl
source constraints/chiton_rx/partition.sdc
