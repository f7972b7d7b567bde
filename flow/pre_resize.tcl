# TEST CONTROL NETS
# repair_design leaves a net under case analysis unbuffered. scan_en and test_mode each reach
# thousands of pins, and their case analysis is lifted until the repair has buffered them.
unset_case_analysis [get_ports {scan_en test_mode}]

# RESET TREES
# The reset tree buffers were dont-touch through global placement. Repair may size them from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *reset_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "pre_resize: $released reset tree buffers released"
