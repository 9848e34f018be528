source flow/scripts/gate_places.tcl
source flow/scripts/clock_detach.tcl
