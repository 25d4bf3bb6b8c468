source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
load_stage 5_cts {slow fast}
set ::clock_tree_built 1
read_constraints
set_parasitics_model
set_dont_use $dont_use

# global route
# an overflow stops the run, with the database kept for the congestion map
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set congestion_report $build_dir/reports/5_groute_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $build_dir/5_groute_failed.odb
  utl::error FLW 70 "global routing overflows, see $congestion_report: $message"
}

# timing estimate at global route
# Global-route estimates give every net its layers' full capacitance, and the slice's sparse
# clock nets extract at about half of it, which its tree step already allows for (common.tcl). On
# global-route estimates its long clock branches then read late against the buffered ones, and
# hold repair found 285 endpoints missing by up to 107 ps, worst a top scan path
# (u_broadcast.repeater_valid_q[0]/SI) that reads +23.3 ps at FF on the tree's own estimates. The
# slice therefore keeps placement estimates through this stage, and the bank takes the global
# routes.
set route_estimate [dict get {acl_bank -global_routing acl_slice -placement} $level]
estimate_parasitics $route_estimate

# legalization after repair
# on placement estimates the repairs leave the global router's nets behind the netlist, and its
# incremental mode then crashed in legalization (signal 11 in GlobalRouter::addDirtyNet), so
# there the design is routed globally again in full
proc legalize_and_reroute {} {
  if {$::route_estimate eq "-global_routing"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::congestion_report
  } else {
    detailed_placement
    global_route -congestion_iterations 50 -congestion_report_file $::congestion_report
  }
  estimate_parasitics $::route_estimate
}

# repair at global route
# slews and fanout first in both settings of test_mode, then setup, then hold in both
# a bank's stage pass nets (163 loads on one buffer) read 0.14 ns of slew here and came out at
# 0.378 ns against 0.32 in sign-off's extraction, so fanout is held to 32 as well as slews to 20%
# under the limit
# the limit of 320 ps is the kit's default transition, set on the design as well so that repair
# judges load pins without a limit of their own: the bank's input pins in its timing model have
# none, and a slice net of four bank pins read 788 ps at the far pin after repair without it
set_max_fanout 32 [current_design]
set_max_transition 320 [current_design]
repair_design -slew_margin 20 -cap_margin 20

# with test_mode and the scan enable free, the scan enable nets and the test_mode net, which the
# functional constraints make constant and repair therefore passes over, get their fanout and
# slews repaired too (a bank's enable nets of 40 to 94 loads came out at 0.351 ns against 0.32 in
# sign-off's extraction, and the slice's test_mode net at 0.445 ns at the bank clock muxes); the
# constraints are then read again, which sets both back
proc repair_test_nets {} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  read_constraints
}

# this pass comes before the timing repairs, since the slice's reset to a bank lost 30 ps of setup
# to buffers put in after them
repair_test_nets

set test_mode [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
unset_case_analysis $test_mode
set_case_analysis 1 $test_mode
repair_timing -hold -hold_margin 5
read_constraints

# and once more after them, since hold buffers load the enable nets again: a scratch bank built
# with the first pass alone left 9 enable pins at 0.3233 ns; setup is repaired again if that pass
# cost any
repair_test_nets
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
}

legalize_and_reroute

# a level's own repairs at global route, where it has any, which may also set its own gate below
set setup_gate -20.0
set level_route [file join $flow_dir $level route.tcl]
if {[file exists $level_route]} {
  source $level_route
}

# legalization and the rerouted nets can undo hold repair (the slice read -28.3 ps after it), so
# hold is repaired once more where it misses, in both settings of test_mode
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {
  repair_timing -hold -hold_margin 5
  unset_case_analysis $test_mode
  set_case_analysis 1 $test_mode
  repair_timing -hold -hold_margin 5
  read_constraints
  legalize_and_reroute
}

# judgement before detailed routing
# detailed routing takes most of the run and starts only with timing nearly met, where setup may
# miss by 20 ps because it has come out 20 to 45 ps better after detailed routing on this kit
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 71 [format "at global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr {min($setup_slack, 0.0)}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [expr {min($hold_slack, 0.0)}]]
report_stage 5_groute 1
save_stage 5_groute
if {$setup_slack < $setup_gate || $hold_slack < -5.0} {
  utl::error FLW 72 "timing at global route is too far from met for detailed routing"
}

# antennas
# the kit's technology LEF has no antenna rules and no diode cell, so a violation can only come
# from a rule added since, and it stops the run
set antenna_nets [check_antennas -report_file $build_dir/reports/5_antennas.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 73 "$antenna_nets nets break antenna rules, and the kit has no diode to repair them"
}

# detailed route
# a report after each pass shows where a run that stalls is stuck, and the run ends after the
# seventh pass, past which the bank's count of violations stopped falling while each pass over
# the stubborn tiles along the sram pins took 15 to 30 minutes
set_thread_count $thread_count
set drc_report $build_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 7 -verbose 1
report_stage 5_route
save_stage 5_route

# router violations
if {![file exists $drc_report]} {
  utl::error FLW 76 "the router wrote no report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all {violation type} [read $report]]
close $report
# a routed database with violations goes on to the gds, so that sign-off reports on it, and the
# count stands in the stage report
if {$violations > 0} {
  utl::warn FLW 75 "detailed routing left $violations violations, listed in $drc_report"
} else {
  utl::info FLW 74 "no router violations after detailed routing"
}
set summary [open $build_dir/reports/5_route.rpt a]
puts $summary "router violations $violations"
close $summary
