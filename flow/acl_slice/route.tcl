# The slice's own repair at global route, sourced by route.tcl after its timing repairs.

# scan inputs into the banks
# the scan_in ports of the banks' chains reach a bank pin without a register, timed from the top's
# mean clock arrival; the estimates here read the top's clock late against the banks' extracted
# insertion, so these hold paths read better here than after extraction: in slice-final-2 every
# such pin was buffered to at least 35 ps here and 49 of them still missed by up to 22.9 ps in
# sign-off, 58 ps apart; each pin therefore takes delay buffers beside it until its hold slack here
# is at least 70 ps, those 58 ps with 12 in hand (the threshold-voltage ECO on the routed database
# takes what is left)
set scan_hold_floor 70.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
    estimate_parasitics -global_routing
    set slack [pin_hold_slack $iterm]
    if {$count > 12} {
      utl::error FLW 91 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays at $slack ps of hold after $count buffers"
    }
  }
}
utl::info FLW 92 [format "bank scan inputs: hold from %.1f ps, %d delay buffers for %.0f ps" \
  $worst_before $scan_buffers $scan_hold_floor]

if {$scan_buffers > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}

# gate before detailed routing
# the same estimates read the paths from the top's registers into the banks late as well: in
# slice-final-1 they read -18.2 ps here and +72.8 ps in sign-off's extraction, 91 ps apart; so the
# top's own endpoints keep the route stage's gate of -20 ps, and an endpoint on a bank pin may read
# down to -100 ps here (the ECO stage mends what extraction leaves)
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
set setup_gate [expr {$internal_worst < -20.0 ? -20.0 : -100.0}]
