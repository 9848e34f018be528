# The memory test is chosen inside the block (MBIST_CTRL through the TAP), so no port or
# case analysis tells mbist from func: both modes time the functional and the BIST paths
# into the SRAMs alike, with the same constraints.
set mode mbist
source constraints/chiton_rx/budgets.tcl
source constraints/chiton_rx/partition.sdc
