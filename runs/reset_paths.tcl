# Worst recovery and removal paths of a layout at one corner (one corner a session), over all resets and
# through the link reset tree, for the release records.
# Usage, from the project root:
#   PATHS_LIBS="cell and SRAM Liberty of the corner" PATHS_ODB=.../6_final.odb PATHS_SPEF=build/views/castle_elp_slow.spef \
#   PATHS_CORNER=slow PATHS_MUX=u_clock_reset/_41_/X openroad -no_init -no_splash -exit runs/reset_paths.tcl
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc constraints/castle_elp_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set corner $::env(PATHS_CORNER)
set mux [sta::find_pin $::env(PATHS_MUX)]
if {$mux eq "NULL" || $mux eq ""} {
  puts "Error: no pin $::env(PATHS_MUX)"
  exit 1
}
puts "== $corner recovery, worst path"
report_checks -path_delay max -path_group asynchronous -format full -fields {fanout} -digits 3
puts "== $corner removal, worst path"
report_checks -path_delay min -path_group asynchronous -format full -fields {fanout} -digits 3
puts "== $corner recovery through the link reset tree ($::env(PATHS_MUX))"
report_checks -path_delay max -through $mux -format full -fields {fanout} -digits 3
puts "== $corner removal through the link reset tree ($::env(PATHS_MUX))"
report_checks -path_delay min -through $mux -format full -fields {fanout} -digits 3
