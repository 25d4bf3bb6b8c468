# the test-mode ports count from the mean arrival of shift_top at the top's registers, as the
# functional ports count from clk's: the phase leaves the ring about 600 ps ahead of them, so
# ports timed from the phase at scan_phase missed hold by up to 596 ps (slice-final-1)
# the scan controller lies within 100 um of the slice's pins (90 ps of wire), launches every input
# on the top's phase and samples every output on the next one, so an input arrives 300 ps after
# the edge (90 ps out, 100 ps clock-to-output, 90 ps back) and an output is due 150 ps before the
# next one (90 ps of wire, 50 ps setup)
set outside [at_mean_arrival shift_top]

# key bus
set_input_delay {*}$outside -max 300 [get_ports key_*]
set_input_delay {*}$outside -min 0 [get_ports key_*]

# result bus
set_output_delay {*}$outside -max 150 [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]

# scan chains
# a bank chain has 1 ns of the phase, from the top's edge to bank 0's and from bank 3's edge to
# the controller's next one, which leaves the slice 610 ps in and 760 ps out after uncertainty
# and 60 ps of skew
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 150 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable
# its one load is the D pin of u_scan_enable_sample, on the top's phase
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# reset
set_input_delay -clock shift_top 0 [get_ports rst_n]
# rst_n is asynchronous into a two-flop synchronizer, so only its wire is bounded, to 941 ps
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941
# the synchronizer settles a change that comes early, so rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]

# phase mark
# scan_phase is high for one test clock period from the edge at which the top's phase rises, and
# the controller samples it at the next edge of its test clock to find that edge; it is data on
# test_clk, launched by the ring flop, and counts from the ring flops' mean arrival
set phase_mark [at_mean_arrival test_clk]
set_output_delay {*}$phase_mark -max 150 [get_ports scan_phase]
set_output_delay {*}$phase_mark -min 0 [get_ports scan_phase]
