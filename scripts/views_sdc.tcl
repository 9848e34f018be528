foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)
