# core clock
create_clock -name clk -period 941 [get_ports clk]

# test logic off, since test_mode is static and low in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] environment.tcl]

# the top launches and captures in the bank's own cycle
set phase_offset 0
source [file join [file dirname [info script]] acl_bank_ports.tcl]
