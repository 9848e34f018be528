# clock gates, locked while the tree was built, are ordinary cells again
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *gcp* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
