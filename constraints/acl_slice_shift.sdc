source [file join [file dirname [info script]] acl_slice_test_clocks.tcl]

# shift phases on; test_mode is static and high in both test modes, while scan_en changes between
# shift and capture on every pattern, so it is left free and its port budget times the path into
# u_scan_enable_sample
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.tcl]
source [file join [file dirname [info script]] acl_slice_test_ports.tcl]
