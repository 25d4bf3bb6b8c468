source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
load_stage 5_route {slow fast}
set ::clock_tree_built 1
read_constraints
set_parasitics_model
set_dont_use $dont_use
set block [ord::get_db_block]

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# cells as routed
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [cell_state]

# eco repairs
# slews and setup at the routed parasitics, in both settings of test_mode, since the functional
# constraints make the scan enable a constant that repair_design leaves alone, then hold at FF
global_route -start_incremental
set test_mode [get_ports test_mode]
foreach value {0 1} {
  unset_case_analysis $test_mode
  set_case_analysis $value $test_mode
  repair_design
}
unset_case_analysis $test_mode
set_case_analysis 0 $test_mode
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 3

# legalization moves only new and resized cells, since every other cell keeps its wires
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# nets to route again
# every net of a new, resized or moved cell, and every net at a router marker
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set changed [dict size $nets]
set drc_report $build_dir/reports/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 90 "no router report $drc_report"
}
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
}
close $report
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 91 "[dict size $nets] nets to route again, $changed of them at changed cells"
global_route -end_incremental

# detailed route of the open nets
set_thread_count $thread_count
set drc_report $build_dir/reports/5_repair_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
set report [open $drc_report]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers > 0} {
  utl::warn FLW 92 "$markers router markers left after the repair, listed in $drc_report"
}

# timing at the routed parasitics after the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_repair 1
set summary [open $build_dir/reports/5_repair.rpt a]
puts $summary "router violations $markers"
close $summary
save_stage 5_repair
