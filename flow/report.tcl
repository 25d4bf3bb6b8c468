proc report_stage {stage {with_timing 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  file mkdir $::build_dir/reports
  set report [open $::build_dir/reports/$stage.rpt w]
  set lines [list "$::level $stage"]

  # cells by kind and threshold voltage
  set count [dict create cells 0 flops 0 clock_gates 0 taps 0 macros 0]
  set area [dict create cells 0.0 taps 0.0 macros 0.0]
  set vt_count [dict create L 0 R 0 SL 0]
  set vt_area [dict create L 0.0 R 0.0 SL 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
      if {[regexp {^(DFF|SDF)} $name]} {
        dict incr count flops
      }
      if {[regexp {^ICG} $name]} {
        dict incr count clock_gates
      }
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr vt_count $vt
        dict set vt_area $vt [expr {[dict get $vt_area $vt] + $size}]
      }
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $size}]
  }
  set cells [dict get $count cells]
  lappend lines [format "cells %d, flops %d, clock gates %d, taps %d, macros %d" \
    $cells [dict get $count flops] [dict get $count clock_gates] \
    [dict get $count taps] [dict get $count macros]]
  lappend lines [format "area um2: cells %.1f, taps %.1f, macros %.1f" \
    [dict get $area cells] [dict get $area taps] [dict get $area macros]]
  foreach vt {L R SL} {
    lappend lines [format "  %-3s %6d cells %5.1f%%  %8.1f um2" $vt [dict get $vt_count $vt] \
      [expr {$cells ? 100.0 * [dict get $vt_count $vt] / $cells : 0}] [dict get $vt_area $vt]]
  }

  # utilization of the core
  set core [$block getCoreArea]
  if {[$core dx] > 0} {
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
    lappend lines [format "core %.3f x %.3f um, %.1f um2, utilization %.2f%%" \
      [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
      $core_area [expr {100.0 * $used / $core_area}]]
  }

  # setup timing at the slow corner
  if {$with_timing} {
    lappend lines [format "worst slack %.1f ps, total negative slack %.1f ps" \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    set internal {}
    set external {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 \
                        -endpoint_path_count 1 -sort_by_slack] {
      set stages 0
      foreach point [get_property $path_end points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
          incr stages
        }
      }
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      set line [format "  %8.1f %3d  %s -> %s" [get_property $path_end slack] $stages $start $end]
      if {[string match */* $start] && [string match */* $end]} {
        lappend internal $line
      } else {
        lappend external $line
      }
    }
    lappend lines "worst internal paths (slack ps, stages, start -> end):" {*}[lrange $internal 0 9]
    lappend lines "worst port paths (slack ps, stages, start -> end):" {*}[lrange $external 0 9]
  }

  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}
