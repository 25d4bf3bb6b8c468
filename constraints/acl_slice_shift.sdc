source [file join [file dirname [info script]] acl_slice_test_clocks.tcl]

# shift phases on, scan enabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] acl_slice_test_ports.tcl]
