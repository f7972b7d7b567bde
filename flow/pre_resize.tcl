# TEST CONTROL NETS
# repair_design leaves a net under case analysis unbuffered. scan_en and test_mode each reach
# thousands of pins, and their case analysis is lifted until the repair has buffered them.
unset_case_analysis [get_ports {scan_en test_mode}]
