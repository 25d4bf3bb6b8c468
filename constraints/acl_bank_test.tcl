# bank shift phase
create_clock -name clk -period 5000 -waveform {0 1000} [get_ports clk]

# test clocks on, since test_mode is static and high in shift and capture
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.tcl]

# the top's phase rises 1 ns before bank 0's and 1 ns after bank 3's, so a path between the top
# and a bank has 1 ns of the 5 ns phase, and each budget grows by the other 4 ns
set phase_offset 4000
source [file join [file dirname [info script]] acl_bank_ports.tcl]
