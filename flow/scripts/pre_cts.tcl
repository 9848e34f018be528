source flow/scripts/clock_detach.tcl
source flow/scripts/gate_places.tcl
