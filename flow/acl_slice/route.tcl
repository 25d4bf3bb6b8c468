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
