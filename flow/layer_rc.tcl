# LAYER PARASITICS
# Fitted by scripts/fit_layer_rc.py to the extraction of run nomerge (Castle-ELP run records, RC
# correlation), typical values in kohm and pF per um. The platform's values give Metal5 half of the
# extracted capacitance and each layer five times its resistance, and long nets over the SRAMs looked
# fast at global route. The slow and fast corners scale capacitance by 1.12 and 0.88, as the sign-off
# extraction does.
set layer_cap {Metal1 1.58e-4 Metal2 1.58e-4 Metal3 1.70e-4 Metal4 1.51e-4 Metal5 1.68e-4}
set layer_res 4.4e-4
set via_res {Via1 2.0e-2 Via2 2.0e-2 Via3 2.0e-2 Via4 2.0e-2 TopVia1 4.0e-3 TopVia2 2.2e-3}
set corner_scale {slow 1.12 fast 0.88}

# ORFS defines one analysis corner for each name in CORNERS. A session of one corner names it in
# LAYER_RC_CORNER instead, or gets the typical values.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
set single [expr {[info exists ::env(LAYER_RC_CORNER)] ? $::env(LAYER_RC_CORNER) : ""}]
foreach name [expr {$corners eq "" ? [list $single] : $corners}] {
  set scale 1.0
  if {[dict exists $corner_scale $name]} {
    set scale [dict get $corner_scale $name]
  }
  set corner_args [expr {$corners eq "" ? "" : "-corner $name"}]
  dict for {layer cap} $layer_cap {
    set_layer_rc -layer $layer -resistance $layer_res -capacitance [expr {$cap * $scale}] {*}$corner_args
  }
  dict for {via res} $via_res {
    set_layer_rc -via $via -resistance $res {*}$corner_args
  }
  set_wire_rc -signal -resistance $layer_res -capacitance [expr {1.65e-4 * $scale}] {*}$corner_args
  set_wire_rc -clock -resistance $layer_res -capacitance [expr {1.60e-4 * $scale}] {*}$corner_args
}
