source flow/scripts/kit_vias.tcl
source flow/scripts/partition_diodes.tcl
