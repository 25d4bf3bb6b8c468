source [file join [file dirname [info script]] acl_slice_clock_cells.tcl]

# core clock
create_clock -name clk -period 941 [get_ports clk]

# test clocks and scan off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the shift ring is held clear while test_mode is low, which the timer cannot carry through its
# flops, so its clock buffers are held at 0 to keep scan_phase and the muxes' test inputs quiet
foreach domain {top bank0 bank1 bank2 bank3} {
  set_case_analysis 0 [phase_buffer_output $domain]
}

source [file join [file dirname [info script]] environment.tcl]

set outside [at_mean_arrival clk]

# key bus
set_input_delay {*}$outside -max 330 [get_ports key_*]
set_input_delay {*}$outside -min 0 [get_ports key_*]

# result bus
set_output_delay {*}$outside -max 470 [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]

# scan chains
# the scan-data pins are timed in every mode, so the ports keep the scan controller's figures
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 150 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asynchronous into a two-flop synchronizer, so only its wire is bounded, to one period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941
# the synchronizer settles a change that comes early, so rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]
