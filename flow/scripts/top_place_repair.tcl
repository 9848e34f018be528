source flow/scripts/place_repair.tcl

# The readout buffers' capture bands steer their registers through placement alone. Later
# repairs place buffers without regard to a band, so the bands are taken off here and the
# registers stay where placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match capture_* [$group getName]]} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}
