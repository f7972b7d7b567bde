foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The SDC comes without driving cell, output load and derates, as views.mk writes it. The model
# includes source latency, so it is set to zero.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_OUTPUT)
