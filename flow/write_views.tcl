read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design [$block getName]
set views $::env(VIEWS_DIR)

# NETLISTS
# Fill, tap and decap cells have no signal pin and stay out of both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$design.lef

