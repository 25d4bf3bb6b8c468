source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl

# ECO on the routed database
# The route stage repairs against global-route estimates, and the last misses show only after
# extraction: here the routed database is extracted, timed at both corners with the functional
# constraints (the scan enable and test_mode held, as sign-off's func mode holds them), and its
# remaining hold and setup misses are mended by threshold-voltage swaps. A swap keeps each cell's
# footprint, pins and wires (the kit's three flavors share one layout outline and pin shapes), so
# nothing is placed or routed again and the database stays routed as it was.

# extraction
# OpenRCX rewrites the wires that it extracts and drops the router's patches, which the saved
# database would then lack, so the extraction runs in a session of its own on the routed database
set eco_dir $build_dir/eco
file delete -force $eco_dir
file mkdir $eco_dir
set env(VIEW) spef
set env(VIEW_STAGE) 5_route
set env(VIEWS_DIR) $eco_dir
if {[catch {exec openroad -exit -no_init -threads $thread_count $flow_dir/views.tcl > $eco_dir/extraction.log 2>@1} message]} {
  utl::error FLW 100 "extraction of 5_route failed ($message), see $eco_dir/extraction.log"
}
set spef $eco_dir/$level.spef
if {![file exists $spef]} {
  utl::error FLW 101 "extraction wrote no $spef"
}

# timing
# The spef is read for each corner, since one read serves only the first corner's delays, and
# before the constraints, whose port budgets count from the register arrivals measured as they
# are read (read first, the bank's port paths read about 3 ps better in hold).
load_stage 5_route {slow fast}
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_constraints

# worst slacks come from the paths themselves, since the timer's own worst slack read -638 ps
# after a few swaps on a bank whose worst path read +20 ps
proc worst {kind} {
  set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 102 "no $kind paths in $::level"
  }
  return [get_property [lindex $paths 0] slack]
}

proc failing {kind margin} {
  set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  return [llength $paths]
}

# a swap is judged at its own output pin and on the whole design: it stands only where the other
# check keeps its floor there and neither worst slack falls below what it was
set hold_margin 3.0
set setup_margin 3.0
set hold_floor 3.0
set setup_floor 20.0
set setup_before [worst setup]
set hold_before [worst hold]
utl::info FLW 103 [format "extracted, before the ECO: setup %.1f ps (%d endpoints under %.0f ps), hold %.1f ps (%d under %.0f ps)" \
  $setup_before [failing setup $setup_margin] $setup_margin $hold_before [failing hold $hold_margin] $hold_margin]

# flavors in order of speed; sequential cells, clock buffers and macros are left alone
set flavors {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
proc flavor_step {master step} {
  if {![regexp {^(.*)(_ASAP7_75t_(?:R|L|SL))$} $master -> base suffix]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavors $suffix] + $step}]
  if {$index < 0 || $index >= [llength $::flavors]} {
    return ""
  }
  set target $base[lindex $::flavors $index]
  if {[get_lib_cells -quiet */$target] eq ""} {
    return ""
  }
  return $target
}

# a path's points run from its clock source through the launching register to the endpoint; the
# walk back from the endpoint stops at the launching register, a macro or a port, so that no clock
# tree cell is touched
# a hold miss may also take a slower launching flop, tried last: on the slice a scan path between
# two clock branches 108 ps apart stayed at -1.1 ps at FF behind three hold buffers already at the
# slowest flavor (slice-final-5), and the flop's own setup floor is checked as for any swap
proc path_start {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]}]
}

proc swappable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  return [expr {![$inst isDoNotTouch] && ![regexp {^(TAP|FILL|DECAP|TIE)} [[$inst getMaster] getName]]}]
}

# kind hold: slower flavors on the miss's data path, from its endpoint back
# kind setup: faster flavors on the miss's data path, from its endpoint back
proc swap_round {kind margin} {
  set step [expr {$kind eq "hold" ? -1 : 1}]
  set other_floor [expr {$kind eq "hold" ? $::setup_floor : $::hold_floor}]
  set other_side [expr {$kind eq "hold" ? "slack_max" : "slack_min"}]
  set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] \
    -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]

  # candidates of every path first, since a swap leaves the paths found above invalid
  set candidates {}
  foreach path $paths {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin]} {
        break
      }
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[path_start $cell]} {
        if {$kind eq "hold" && [regexp {^(DFF|SDF)} [get_property $cell ref_name]] && [swappable $cell]} {
          lappend cells [list $cell $pin]
        }
        break
      }
      if {[swappable $cell]} {
        lappend cells [list $cell $pin]
      }
    }
    lappend candidates $cells
  }

  set changed 0
  foreach cells $candidates {
    foreach entry $cells {
      lassign $entry cell pin
      set master [get_property $cell ref_name]
      set target [flavor_step $master $step]
      if {$target eq ""} {
        continue
      }
      set setup_now [worst setup]
      set hold_now [worst hold]
      replace_cell $cell $target
      set keep [expr {[get_property $pin $other_side] >= $other_floor \
        && [worst setup] >= min($setup_now, $::setup_margin) && [worst hold] >= min($hold_now, $::hold_margin)}]
      if {!$keep} {
        replace_cell $cell $master
        continue
      }
      lappend ::swaps "$kind [get_full_name $cell] $master -> $target"
      incr changed
      break
    }
  }
  return $changed
}

set swaps {}
foreach kind {hold setup} margin [list $hold_margin $setup_margin] {
  for {set round 0} {$round < 30} {incr round} {
    if {[failing $kind $margin] == 0 || [swap_round $kind $margin] == 0} {
      break
    }
  }
}

# slew by threshold voltage
# a pin whose extracted slew comes within 5 percent of its limit gets its net's driver in a faster
# flavor, where the driver's own hold slack stays at its floor; the limits are listed with the
# design's limit lowered by those 5 percent
proc slew_pins {} {
  set_max_transition [expr {0.95 * 320}] [current_design]
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 105 "unparsed slew line: $line"
    }
  }
  return $pins
}

set slew_before [llength [slew_pins]]
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  foreach name [slew_pins] {
    # the timer finds no net of a port, so a port's net comes from the database
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } elseif {[set bterm [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
      set net [get_nets [[$bterm getNet] getName]]
    } else {
      utl::error FLW 106 "slew pin $name not found"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      if {[sta::is_clock $driver] || [path_start $cell] || ![swappable $cell]} {
        continue
      }
      set master [get_property $cell ref_name]
      set target [flavor_step $master 1]
      if {$target eq "" || [get_property $driver slack_min] < $hold_floor} {
        continue
      }
      set setup_now [worst setup]
      set hold_now [worst hold]
      replace_cell $cell $target
      if {[get_property $driver slack_min] < $hold_floor || [worst hold] < min($hold_now, $hold_margin)
          || [worst setup] < min($setup_now, $setup_margin)} {
        replace_cell $cell $master
        continue
      }
      lappend swaps "slew [get_full_name $cell] $master -> $target"
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
set slew_after [llength [slew_pins]]

# a level's own repairs on the extracted database, where it has any
set level_eco [file join $flow_dir $level eco.tcl]
if {[file exists $level_eco]} {
  source $level_eco
}
file delete -force $spef

set setup_after [worst setup]
set hold_after [worst hold]
set lines [list [format "%s ECO, extracted: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %d swaps" \
  $level $setup_before $setup_after $hold_before $hold_after [llength $swaps]]]
lappend lines [format "endpoints left under the margins: setup %d (%.0f ps), hold %d (%.0f ps); pins within 5%% of the slew limit: %d before, %d after" \
  [failing setup $setup_margin] $setup_margin [failing hold $hold_margin] $hold_margin $slew_before $slew_after]
lappend lines {*}$swaps
file mkdir $build_dir/reports
set report [open $build_dir/reports/5_eco.rpt w]
puts $report [join $lines \n]
close $report
foreach line $lines {
  utl::info FLW 104 $line
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner fast
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner slow

save_stage 5_eco
