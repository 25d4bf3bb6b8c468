# Hold buffers on the routed slice, sourced by the slice's ECO hook after its test-mode swaps.
#
# A hold miss that the swaps leave stands behind cells already at the slowest flavor: on
# slice-final-6, scan_in[33] into u_merge.gen_capture[3].captured_data_q[20]/SI read -1.6 ps at FF
# in shift and capture behind four RVT buffers. Each endpoint that still reads under 0 ps in func
# or in a test mode at either corner takes one RVT BUFx2 beside its pin, where the endpoint's setup
# slack in func allows it. The other cells are locked while the new ones are legalized, the nets
# whose pins changed lose their wires, and the global and detailed routers route them again with
# the route stage's settings. The database is then extracted again in a session of its own, and
# the design is timed in func and in the test modes on that extraction for the report.
# The router then takes the whole die again: on a copy of slice-final-6's routed database, one
# buffer took 65 minutes of detailed routing at 4 threads (30 GB) and ended with no violation, and
# shift and capture hold then read over 0 ps at both corners (func setup +4.6 ps, hold +3.0 ps).
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_setup_floor 20.0

# phases on extraction
# The tree step balances each bank's phase against the top's at the clock muxes on placement
# estimates, with delay buffers on the bank's phase net beside its mux. The top's phase leaves
# the ring through slower cells and longer wires than the banks' do (slice-final-7's tree: the
# ring flop, an INVx1 on 15 fF and the ring buffer took 435 ps at SS on global routes against 289
# ps for bank 0's), so the extracted phases part from the balance, and top-to-bank paths, which
# have 1 ns of the 5 ns phase, missed setup at SS in shift and capture (slice-final-6: -21.2 ps
# into u_bank0). A phase delay moves only test-mode timing: func holds the phases at 0. So each
# test mode is timed at each corner on the extraction, and a bank whose captured paths miss
# setup by less than the margin takes more delay buffers beside its mux, as many as the miss
# calls for at 22 ps a buffer at SS, where the paths that its phase launches keep their setup
# margin at that gain and the paths that it captures keep their hold margin at 16 ps a buffer at
# FF (the buffers of the tree step's chains read 22.9 ps at SS and 13 to 15 ps at FF in sign-off's
# shift timing of slice-final-6).
set phase_setup_margin 10.0
set phase_gain_slow 22.0
set phase_gain_fast 16.0

proc phase_timing {tag} {
  set db $::eco_dir/phase_$tag.odb
  write_db $db
  set results {}
  foreach mode $::mode_modes {
    foreach corner $::mode_corners {
      set out $::eco_dir/phase_${tag}_${mode}_$corner.txt
      set log $::eco_dir/phase_${tag}_${mode}_$corner.log
      file delete -force $out
      if {[catch {exec env ECO_KIND=phase ECO_MODE=$mode ECO_CORNER=$corner ECO_DB=$db \
          ECO_SPEF=$::spef ECO_LIMIT=0 ECO_OUT=$out \
          openroad -exit -no_init -threads $::thread_count $::flow_dir/$::level/eco_mode.tcl \
          > $log 2>@1} message]} {
        utl::error FLW 141 "phase timing of $mode at $corner failed ($message), see $log"
      }
      if {![file exists $out]} {
        utl::error FLW 142 "phase timing of $mode at $corner wrote no $out, see $log"
      }
      set file [open $out]
      set lines [split [string trim [read $file]] \n]
      close $file
      if {[llength $lines] != 4} {
        utl::error FLW 143 "phase timing of $mode at $corner: [llength $lines] lines in $out, 4 expected"
      }
      foreach line $lines {
        if {![regexp {^shift_(bank\d) setup_to (\S+) setup_from (\S+) hold_to (\S+) hold_from (\S+)$} $line \
            -> domain setup_to setup_from hold_to hold_from]} {
          utl::error FLW 144 "unparsed line in $out: $line"
        }
        foreach name {setup_to setup_from hold_to hold_from} {
          set value [set $name]
          if {$value ne "none" && ![string is double -strict $value]} {
            utl::error FLW 144 "unparsed figure $name in $out: $line"
          }
          dict set results $mode $corner $domain $name $value
        }
      }
    }
  }
  file delete -force $db
  return $results
}

# the worst figure of a bank over both test modes at one corner, or "none"
proc phase_worst {results domain corner name} {
  set worst none
  foreach mode $::mode_modes {
    set value [dict get $results $mode $corner $domain $name]
    if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc phase_line {results domain} {
  format "%s: setup at SS %s ps into it and %s ps out of it, hold at FF %s ps into it" $domain \
    [phase_worst $results $domain slow setup_to] [phase_worst $results $domain slow setup_from] \
    [phase_worst $results $domain fast hold_to]
}

set phase_before [phase_timing before]
set phase_counts {}
set buffer_lines {}
foreach domain {bank0 bank1 bank2 bank3} {
  set setup_to [phase_worst $phase_before $domain slow setup_to]
  set setup_from [phase_worst $phase_before $domain slow setup_from]
  set hold_to [phase_worst $phase_before $domain fast hold_to]
  set count 0
  if {$setup_to ne "none" && $setup_to < $phase_setup_margin} {
    set count [expr {int(ceil(($phase_setup_margin - $setup_to) / $phase_gain_slow))}]
    while {$count > 0 && (($setup_from ne "none" && $setup_from - $count * $phase_gain_slow < $phase_setup_margin)
        || ($hold_to ne "none" && $hold_to - $count * $phase_gain_fast < $hold_margin))} {
      incr count -1
    }
  }
  dict set phase_counts $domain $count
  lappend buffer_lines "phase before: [phase_line $phase_before $domain]; $count delay buffers"
}

proc mode_misses {results} {
  set names {}
  dict for {endpoint entries} $results {
    foreach entry $entries {
      if {[lindex $entry 2] < 0.0} {
        dict set names $endpoint 1
      }
    }
  }
  return [dict keys $names]
}

# func misses are chosen with the input-port allowance of the ECO hook at the registers that
# capture an input port
set buffer_endpoints [mode_misses $mode_after]
port_hold_uncertainty $port_hold_extra
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0] {
  lappend buffer_endpoints [get_full_name [get_property $path endpoint]]
}
port_hold_uncertainty 0.0
set buffer_endpoints [lsort -unique $buffer_endpoints]
set phase_total [tcl::mathop::+ {*}[dict values $phase_counts]]

if {[llength $buffer_endpoints] == 0 && $phase_total == 0} {
  lappend buffer_lines "hold buffers: none needed, no endpoint under 0 ps in any mode"
} else {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  set congestion_report $build_dir/reports/5_eco_congestion.rpt
  global_route -start_incremental

  set old_insts {}
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
  }
  set touched_nets {}
  set inserted 0

  # phase delay buffers, beside each bank's mux, ahead of its phase input
  dict for {domain count} $phase_counts {
    set mux [$block findInst u_clock_mux_$domain.u_select]
    if {$mux eq "NULL"} {
      utl::error FLW 145 "no clock mux u_clock_mux_$domain.u_select"
    }
    set iterm [$mux findITerm B1]
    set location [lmap value [$mux getLocation] {expr {double($value) / $dbu}}]
    set touch [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
      set net [$iterm getNet]
      set net_touch [$net isDoNotTouch]
      $net setDoNotTouch 0
      insert_buffer -buffer_cell BUFx4$primary_suffix -load_pins [list [sta::find_pin "[$mux getName]/B1"]] \
        -location $location -buffer_name clock_phase_eco_ -net_name clock_phase_eco_net_
      $net setDoNotTouch $net_touch
      [$iterm getNet] setSigType CLOCK
      lappend touched_nets $net [$iterm getNet]
      incr inserted
    }
    $mux setDoNotTouch $touch
  }
  foreach name $buffer_endpoints {
    set pin [sta::find_pin $name]
    if {$pin eq "" || [sta::Pin_is_top_level_port $pin]} {
      lappend buffer_lines "hold buffer: $name is a port or not found, left"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
      lappend buffer_lines "hold buffer: $name is on a dont_touch net or cell, left"
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $buffer_setup_floor} {
      lappend buffer_lines [format "hold buffer: %s has %.1f ps of setup slack in func, left" $name $setup]
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set hold [get_property $pin slack_min]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name hold_eco_ -net_name hold_eco_net_
    lappend touched_nets $net [$iterm getNet]
    incr inserted
    lappend buffer_lines [format "hold buffer: %s, func hold %.1f -> %.1f ps, setup %.1f -> %.1f ps (estimate on the new nets)" \
      $name $hold [get_property $pin slack_min] $setup [get_property $pin slack_max]]
  }

  if {$inserted > 0} {
    # legalization moves only the new cells
    set locked {}
    foreach inst [$block getInsts] {
      if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    foreach net [lsort -unique $touched_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $congestion_report

    # the route stage's detailed routing, with its report of violations
    set eco_drc_report $build_dir/reports/5_eco_drc.rpt
    file delete -force $eco_drc_report
    detailed_route -output_drc $eco_drc_report -droute_end_iter 7 -verbose 1
    if {![file exists $eco_drc_report]} {
      utl::error FLW 136 "the ECO's detailed routing wrote no report $eco_drc_report"
    }
    set file [open $eco_drc_report]
    set eco_violations [regexp -all {violation type} [read $file]]
    close $file
    if {$eco_violations > 0} {
      utl::warn FLW 137 "the ECO's detailed routing left $eco_violations violations, listed in $eco_drc_report"
    }
    lappend buffer_lines "ECO buffers: $inserted inserted ($phase_total on phase nets), $eco_violations router violations after the ECO's detailed routing"

    # extraction of the buffered database, in a session of its own as above
    write_db $build_dir/5_eco_buffered.odb
    set env(VIEW_STAGE) 5_eco_buffered
    file delete -force $spef
    if {[catch {exec openroad -exit -no_init -threads $thread_count $flow_dir/views.tcl \
        > $eco_dir/extraction_buffered.log 2>@1} message]} {
      utl::error FLW 138 "extraction of the buffered database failed ($message), see $eco_dir/extraction_buffered.log"
    }
    file delete -force $build_dir/5_eco_buffered.odb
    if {![file exists $spef]} {
      utl::error FLW 139 "extraction of the buffered database wrote no $spef"
    }
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
    set phase_after [phase_timing after]
    foreach domain {bank0 bank1 bank2 bank3} {
      lappend buffer_lines "phase after: [phase_line $phase_after $domain]"
    }
    set mode_buffered [mode_hold buffered $hold_margin]
    foreach mode $mode_modes {
      foreach corner $mode_corners {
        lassign [worst_mode_hold $mode_buffered $mode $corner] worst count
        lappend buffer_lines [format "after the hold buffers, %s at %s: hold %s ps, %d endpoints under 0 ps" \
          $mode $corner [expr {$worst eq "" ? "over $hold_margin" : [format %.1f $worst]}] $count]
      }
    }
  }
}

set report [open $build_dir/reports/5_eco_modes.rpt a]
puts $report [join $buffer_lines \n]
close $report
foreach line $buffer_lines {
  utl::info FLW 140 $line
}
