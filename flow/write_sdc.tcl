foreach lib $::env(VIEWS_LIBS_slow) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF_slow)

# The mode's SDC is read as sign-off reads it, with the tree built and the slow corner's parasitics,
# so that each port delay is written against the register pin that the mean clock arrival picked.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
