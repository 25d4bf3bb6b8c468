source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
load_stage 5_route {slow fast}
set ::clock_tree_built 1
read_constraints
set_parasitics_model

# nets at the router's markers
# the markers that detailed routing leaves sit where a few nets crowd a spot, and routing those nets
# again from their guides, with the rest held, clears them where another pass over the whole block
# no longer does
set drc_report $build_dir/reports/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 90 "no router report $drc_report"
}
set block [ord::get_db_block]
set report [open $drc_report]
set markers 0
set net_names {}
foreach line [split [read $report] \n] {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      lappend net_names [string range $source 4 end]
    }
  }
}
close $report
set nets {}
foreach name [lsort -unique $net_names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend nets $net
  }
}
utl::info FLW 91 "$markers router markers on [llength $nets] signal nets"

if {$markers > 0} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set_thread_count $thread_count
  set drc_report $build_dir/reports/5_repair_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
  set report [open $drc_report]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}

if {$markers > 0} {
  utl::warn FLW 92 "$markers router markers left after the repair, listed in $drc_report"
}
report_stage 5_repair
set summary [open $build_dir/reports/5_repair.rpt a]
puts $summary "router violations $markers"
close $summary
save_stage 5_repair
