set mode scan_shift
source constraints/chiton_rx/budgets.tcl
source constraints/chiton_rx/partition.sdc
