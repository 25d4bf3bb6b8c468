# The slice's own repair at global route, sourced by route.tcl after its timing repairs.

# long bank outputs
# a bank's output pin drives the top's net through the bank's own port buffer, and two such nets
# of 165 um from bank 0's bottom edge to the merge came out at 0.341 ns of slew in sign-off's
# extraction (slice-final-2) against 0.32, which repair here with its 20% margin did not see; each bank output
# whose net spans more than 100 um therefore gets a buffer just outside the bank beside its pin
proc sta_pin {iterm} {
  sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep-out along the die's edges
# The router took a net round the notch's corner on the M3 track 27 nm inside the notch's inner
# edge and left the via's M2 landing 13 nm from it, a spacing miss against the die's edge that it
# could not mend in its seven passes (slice-final-5, at (507.587, 388.440), the one violation that
# the route stage and sign-off's routing check reported). M2 and M3 are therefore obstructed in a
# strip of 0.2 um inside each edge of the L. The strip lies in the two-row margin, outside the
# rows, and leaves M4 and M5 free, which the key, result and scan pins use.
# The router then met the same miss one layer up: two key nets climbed to M5 on the vertical
# track 84 nm inside the notch's vertical inner edge, the key pins' inner end, and each VIA45 there
# landed an M4 end 61 nm from the edge, three M4 spacing misses that its seven passes and the ECO's
# routing kept (rebuild-4, key_data[11] and key_data[67]). The cross layer of each edge is
# therefore obstructed too, M5 along the vertical edges and M4 along the horizontal ones, in a
# strip of 0.1 um, which takes the tracks within 84 nm of the edge (M4 and M5 have a 48 nm pitch)
# and puts the nearest via landing 109 nm or more inside it. A pin of the edge stands on the
# edge's own layer, M4 on a vertical edge and M5 on a horizontal one, and is reached along it.
set edge_keep_out 0.2
set cross_keep_out 0.1
set outline [[$block getDieAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
# the interior lies to the left of each edge of a counter-clockwise outline
set twice_area 0
foreach p $points q [concat [lrange $points 1 end] [list [lindex $points 0]]] {
  set twice_area [expr {$twice_area + [lindex $p 0] * [lindex $q 1] - [lindex $q 0] * [lindex $p 1]}]
}
set inward [expr {$twice_area > 0 ? 1 : -1}]
# the strip of a given depth inside the edge from (x0, y0) to (x1, y1)
proc edge_strip {x0 y0 x1 y1 depth} {
  if {$y0 == $y1} {
    # horizontal edge: the interior is above it when it runs in +x
    set side [expr {($x1 > $x0 ? 1 : -1) * $::inward}]
    return [list [expr {min($x0, $x1)}] [expr {min($y0, $y0 + $side * $depth)}] \
      [expr {max($x0, $x1)}] [expr {max($y0, $y0 + $side * $depth)}]]
  }
  # vertical edge: the interior is to the left of it when it runs in +y
  set side [expr {($y1 > $y0 ? -1 : 1) * $::inward}]
  return [list [expr {min($x0, $x0 + $side * $depth)}] [expr {min($y0, $y1)}] \
    [expr {max($x0, $x0 + $side * $depth)}] [expr {max($y0, $y1)}]]
}
# the pins' shapes by layer, which no keep-out may cover
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      dict lappend pin_boxes [[$pin_box getTechLayer] getName] \
        [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    }
  }
}
set depth [expr {round($edge_keep_out * $dbu)}]
set cross_depth [expr {round($cross_keep_out * $dbu)}]
set keep_outs 0
set cross_keep_outs 0
foreach p $points q [concat [lrange $points 1 end] [list [lindex $points 0]]] {
  lassign $p x0 y0
  lassign $q x1 y1
  if {$y0 == $y1} {
    set cross_layer M4
  } elseif {$x0 == $x1} {
    set cross_layer M5
  } else {
    utl::error FLW 117 "die edge from ($x0, $y0) to ($x1, $y1) is not axis-parallel"
  }
  foreach {layers strip_depth} [list {M2 M3} $depth $cross_layer $cross_depth] {
    set box [edge_strip $x0 $y0 $x1 $y1 $strip_depth]
    lassign $box bx0 by0 bx1 by1
    foreach layer $layers {
      foreach pin_box [expr {[dict exists $pin_boxes $layer] ? [dict get $pin_boxes $layer] : {}}] {
        lassign $pin_box px0 py0 px1 py1
        if {$px0 < $bx1 && $bx0 < $px1 && $py0 < $by1 && $by0 < $py1} {
          utl::error FLW 119 "the $layer keep-out ($box) along the die edge from ($x0, $y0) to ($x1, $y1) covers a pin ($pin_box)"
        }
      }
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
      if {$layer eq $cross_layer} {
        incr cross_keep_outs
      } else {
        incr keep_outs
      }
    }
  }
}
utl::info FLW 118 [format "%d die edges, %d routing keep-outs of %.1f um on M2 and M3, %d of %.1f um on M5 (vertical edges) and M4 (horizontal edges)" \
  [llength $points] $keep_outs $edge_keep_out $cross_keep_outs $cross_keep_out]
set output_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_bank"} {
    continue
  }
  set bank_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
        set other_box [$other getBBox]
        lappend xs [$other_box xMin] [$other_box xMax]
        lappend ys [$other_box yMin] [$other_box yMax]
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0 || $span <= 100.0} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMin] <= [$bank_box yMin]} {
      set y [expr {double([$bank_box yMin]) / $dbu - 3.0}]
    } elseif {[$box yMax] >= [$bank_box yMax]} {
      set y [expr {double([$bank_box yMax]) / $dbu + 3.0}]
    } elseif {[$box xMin] <= [$bank_box xMin]} {
      set x [expr {double([$bank_box xMin]) / $dbu - 3.0}]
    } else {
      set x [expr {double([$bank_box xMax]) / $dbu + 3.0}]
    }
    insert_buffer -buffer_cell BUFx4$primary_suffix -load_pins [lmap load $loads {sta_pin $load}] \
      -location [list $x $y] -buffer_name bank_output_ -net_name bank_output_net_
    incr output_buffers
  }
}
utl::info FLW 94 "$output_buffers bank outputs over 100 um buffered at their pins"

# scan inputs into the banks
# the scan_in ports of the banks' chains reach a bank pin without a register, timed from the top's
# mean clock arrival; in slice-final-2, built on global-route estimates, every such pin was
# buffered to at least 35 ps of hold here and 49 of them still missed by up to 22.9 ps in
# sign-off; on the placement estimates that this stage now keeps, each pin takes delay buffers
# beside it until its hold slack is at least 40 ps (the ECO stage takes what extraction leaves)
set scan_hold_floor 40.0
set scan_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_bank"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend scan_pins $iterm
    }
  }
}
if {[llength $scan_pins] == 0} {
  utl::error FLW 90 "no bank scan_in pins found"
}

proc pin_hold_slack {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] slack_min]
}

set scan_buffers 0
set worst_before ""
foreach iterm $scan_pins {
  set slack [pin_hold_slack $iterm]
  if {$worst_before eq "" || $slack < $worst_before} {
    set worst_before $slack
  }
  set box [$iterm getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 3.0}]]
  set count 0
  while {$slack < $scan_hold_floor} {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] -location $location \
      -buffer_name hold_scan_ -net_name hold_scan_net_
    incr count
    incr scan_buffers
    estimate_parasitics $route_estimate
    set slack [pin_hold_slack $iterm]
    if {$count > 12} {
      utl::error FLW 91 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays at $slack ps of hold after $count buffers"
    }
  }
}
utl::info FLW 92 [format "bank scan inputs: hold from %.1f ps, %d delay buffers for %.0f ps" \
  $worst_before $scan_buffers $scan_hold_floor]

if {$scan_buffers + $output_buffers > 0} {
  legalize_and_reroute
}

# repair on global-route estimates
# The top's nets that cross a bank go round it, since its abstract blocks M1 to M6, and placement
# estimates miss the detour: in slice-final-3 a net of 95 um from u_broadcast.repeater_data_q[2]
# read 17.7 fF there and 36.6 fF extracted, and its loads 0.24 ns of slew against 0.65 ns. The
# repairs therefore run once more here on the global routes. Global-route estimates give each
# wire its layer's full capacitance, while the slice's sparse clock nets extract at about half of
# it (bank clock pins 376 ps at SS against 259 ps extracted), so after each estimate the clock nets
# alone are estimated again on the same routes at half their layers' capacitance (260 ps) and read
# back from a spef over the first estimate.
set clock_capacitance_scale 0.5
set layer_rc {}
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    dict set layer_rc $layer [list $r $c]
  }
}
close $rc_file
if {[dict size $layer_rc] == 0} {
  utl::error FLW 95 "no layer figures in $platform_dir/setRC.tcl"
}

proc clock_spef {spef} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [string map {\\ {}} [$net getName]] 1
    }
  }
  set file [open $spef]
  set text [read $file]
  close $file
  set body [string first "\n*D_NET" $text]
  set kept 0
  set clock_spef [file rootname $spef]_clock.spef
  set file [open $clock_spef w]
  puts -nonewline $file [string range $text 0 $body]
  foreach net [regexp -all -inline {\*D_NET .*?\*END\n} [string range $text $body end]] {
    regexp {^\*D_NET (\S+)} $net -> name
    if {[dict exists $clock_nets [string map {\\ {}} $name]]} {
      puts $file $net
      incr kept
    }
  }
  close $file
  if {$kept != [dict size $clock_nets]} {
    utl::error FLW 96 "$kept of [dict size $clock_nets] clock nets found in $spef"
  }
  return $clock_spef
}

proc estimate_route_parasitics {} {
  set spef $::build_dir/5_groute_estimate.spef
  dict for {layer rc} $::layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] \
      -capacitance [expr {$::clock_capacitance_scale * [lindex $rc 1]}]
  }
  estimate_parasitics -global_routing -spef_file $spef
  dict for {layer rc} $::layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  }
  estimate_parasitics -global_routing
  # each corner's file is read by name into that corner's estimate, since read_spef -corner would
  # replace the whole estimate with the file's nets
  set spefs {}
  foreach corner {slow fast} {
    set clock_spef [clock_spef [file rootname $spef]_$corner.spef]
    read_spef -name $corner $clock_spef
    lappend spefs [file rootname $spef]_$corner.spef $clock_spef
  }
  file delete {*}$spefs
}

# from here on the router follows the netlist, so legalization reroutes incrementally, and this
# procedure replaces route.tcl's own for its last hold pass too
set route_estimate -global_routing
proc legalize_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::congestion_report
  estimate_route_parasitics
}

# nets into the hand-placed clock cells
# repair_design stops (RSZ-3006) where it would buffer ahead of a dont_touch load, which it tried
# on u_clock_buffer_top.clock_in on these estimates, so such nets are held for this pass
set held_nets {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}

# the scan enable's port path
# shift and capture time scan_en into u_scan_enable_sample against its port budget (300/0 ps from
# shift_top's mean arrival), and func, which the repairs here see, holds scan_en low, so the path
# would get no hold repair; the sampler takes the top's clock in every mode, so from here to the
# end of this stage each constraints read leaves scan_en free and gives it the same budget from
# clk's mean arrival, and its register joins the input ports' below
proc time_scan_enable_port {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 300 $port
  set_input_delay {*}$outside -min 0 $port
}
rename read_constraints read_func_constraints
proc read_constraints {} {
  read_func_constraints
  time_scan_enable_port
}

estimate_route_parasitics
read_constraints

# hold of the data input ports in the test modes
# the test modes count the key, scan and scan enable inputs from shift_top's mean arrival, and
# sign-off read these port paths 6.5 ps worse in shift and capture than in func at FF
# (slice-final-4: scan_in[32] into u_merge.gen_capture[0].captured_index_q[4]/SI +2.0 ps in func
# and -4.5 ps in shift, key_data[21] into u_ingress.word_q[21]/D +2.6 and -3.9 ps; the top's
# internal paths read the same in every mode); the repairs here see func alone, so the top's
# registers that capture a key, scan or scan enable input take more hold uncertainty at their
# clock pins, which stays set through this stage's later hold passes (a pin's uncertainty replaces
# the clock's 8 ps, and a constraints read leaves it); their internal paths take the margin as well
# with 8 ps more, these paths still missed by up to -3.4 ps in shift and capture after extraction
# (slice-final-5, key_data[18] into u_ingress.word_q[18]/D), so the extra is 16 ps: the 8 that
# fell short, 3.4 for the miss and about 4.6 ps to spare against the estimates' spread
set port_hold_extra 16.0
set port_clock_pins {}
foreach path [find_timing_paths -from [get_ports {key_* scan_in* scan_en}] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} {
    utl::error FLW 98 "no clock pin on [get_full_name $cell], which captures an input port"
  }
  dict set port_clock_pins [get_full_name $clock_pin] 1
}
if {[dict size $port_clock_pins] == 0} {
  utl::error FLW 99 "no register of the top captures a key or scan input"
}
set_clock_uncertainty -hold [expr {8.0 + $port_hold_extra}] [get_pins [dict keys $port_clock_pins]]
utl::info FLW 89 [format "%d registers capturing input ports take %.0f ps more hold uncertainty" \
  [dict size $port_clock_pins] $port_hold_extra]

repair_design -slew_margin 20 -cap_margin 20
repair_test_nets
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
unset_case_analysis $test_mode
set_case_analysis 1 $test_mode
repair_timing -hold -hold_margin 5
read_constraints
repair_test_nets
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
  repair_timing -setup -setup_margin 10 -repair_tns 100
}

# slews once more after setup repair, which took out a repeater ahead of u_bank0/slot_kind[0] in a
# trial run and left 0.707 ns of slew at the pin
repair_design -slew_margin 20 -cap_margin 20
# slew at the bank inputs
# the bank's timing model takes its input constraints at 150 ps of transition, so a top net that
# reaches a bank input slower gets a buffer beside that pin; the estimate may read 20% short
set bank_pin_slew 120.0
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acl_bank"} {
    continue
  }
  set bank_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
        || ![regexp {^(slot_|rst_n|scan_en)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [sta_pin $iterm]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $bank_pin_slew} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] <= [$bank_box yMin] ? double([$bank_box yMin]) / $dbu - 3.0 : double([$bank_box yMax]) / $dbu + 3.0}]
    insert_buffer -buffer_cell BUFx4$primary_suffix -load_pins $pin -location [list $x $y] \
      -buffer_name bank_input_ -net_name bank_input_net_
    incr pin_buffers
  }
}
utl::info FLW 97 "$pin_buffers bank inputs over [format %.0f $bank_pin_slew] ps of slew buffered at their pins"
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_and_reroute

# gate before detailed routing
# the top's own endpoints keep the route stage's gate of -20 ps, and an endpoint on a bank pin,
# which meets the bank's extracted model, may read down to -40 ps, the slice's earlier gate (the
# top-to-bank paths read -18.2 ps at global route and +72.8 ps in sign-off in slice-final-1)
set internal_worst 0.0
set bank_worst 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  if {![sta::Pin_is_top_level_port $endpoint]
      && [get_property [get_cells -of_objects $endpoint] ref_name] eq "acl_bank"} {
    set bank_worst [expr {min($bank_worst, $slack)}]
  } else {
    set internal_worst [expr {min($internal_worst, $slack)}]
  }
}
utl::info FLW 93 [format "setup at global route: %.1f ps at the top's own endpoints, %.1f ps at bank pins" \
  $internal_worst $bank_worst]
set setup_gate [expr {$internal_worst < -20.0 ? -20.0 : -40.0}]
