set mode scan_capture
source constraints/chiton_top/budgets.tcl
source constraints/chiton_top/top.sdc
