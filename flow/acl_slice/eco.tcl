# The slice's own repairs on the extracted database, sourced by eco.tcl after its swap rounds.

# the scan enable's port path
# shift and capture time scan_en into u_scan_enable_sample against its port budget, and func holds
# scan_en low; as in the route stage, scan_en is left free from here on and takes the same budget
# from clk's mean arrival, so that the test-mode hold rounds below find the path in func too
set scan_enable_port [get_ports scan_en]
unset_case_analysis $scan_enable_port
set_input_delay {*}[at_mean_arrival clk] -max 300 $scan_enable_port
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_enable_port

# input port paths against the whole slice's reference
# The port budgets count from the mean clock arrival at the registers. Here, as in the slice's
# sign-off run, the banks are macros and the mean is taken over the top's registers alone; timed
# flat, the banks' registers join it, and they are most of the slice's (rebuild-2 at SS: 1,934 top
# registers at a mean of 814.6 ps, 23,340 bank registers at 834.2 ps). key_data[114] into
# u_ingress.discarded_q, whose register sits 88 ps before the top's mean, then met setup here and
# in sign-off but read -4.1 ps flat (tests/flat_timing). So the input port paths at SS are held to
# the setup margin plus the amount by which the banks' registers (each bank's clock pin and its
# extracted insertion from the bank's views, averaged over the banks) trail the top's reference
# pin, and take faster flavors in the same way as every setup miss. The banks' mean stands for the
# whole slice's and errs late by the top's share, about 2 ps.
proc port_reference {} {
  set pins {}
  foreach key [array names ::clock_arrival::chosen clk,*] {
    lappend pins $::clock_arrival::chosen($key)
  }
  if {[llength $pins] != 1} {
    utl::error FLW 150 "[llength $pins] reference pins for clk, one expected"
  }
  return [lindex $pins 0]
}

proc bank_registers_slow {} {
  set insertion [bank_insertion_mean slow]
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "acl_bank"} {
      set pin [get_pins [$inst getName]/clk]
      lappend arrivals [expr {[get_property $pin arrival_max_rise] + $insertion}]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 151 "no acl_bank clock pins in $::level"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc bank_insertion_mean {corner} {
  set name [file dirname $::build_dir]/acl_bank/views/acl_bank_$corner.insertion
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp {^mean (\d+\.\d+) } $text -> value]} {
    utl::error FLW 152 "no mean insertion in $name"
  }
  return $value
}

proc port_paths {threshold} {
  return [find_timing_paths -from [all_inputs] -path_delay max -corner slow \
    -group_path_count 200 -endpoint_path_count 1 -slack_max $threshold]
}

proc port_worst {} {
  set paths [find_timing_paths -from [all_inputs] -path_delay max -corner slow -group_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 153 "no input port paths in $::level"
  }
  return [get_property [lindex $paths 0] slack]
}

# one faster flavor on each path under the threshold, the first from its endpoint back that keeps
# the hold floor at its pin and both worst slacks, as swap_round does for every setup miss
proc port_round {threshold} {
  set candidates {}
  foreach path [port_paths $threshold] {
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
      set target [flavor_step $master 1]
      if {$target eq ""} {
        continue
      }
      set setup_now [worst setup]
      set hold_now [worst hold]
      replace_cell $cell $target
      if {[get_property $pin slack_min] < $::hold_floor || [worst setup] < min($setup_now, $::setup_margin)
          || [worst hold] < min($hold_now, $::hold_margin)} {
        replace_cell $cell $master
        continue
      }
      lappend ::swaps "port [get_full_name $cell] $master -> $target"
      incr changed
      break
    }
  }
  return $changed
}

set port_offset [expr {[bank_registers_slow] - [get_property [port_reference] arrival_max_rise]}]
set port_threshold [expr {$setup_margin + max($port_offset, 0.0)}]
set port_before [port_worst]
set port_failing_before [llength [port_paths $port_threshold]]
set port_swaps_before [llength $swaps]
for {set round 0} {$round < 30} {incr round} {
  if {[llength [port_paths $port_threshold]] == 0 || [port_round $port_threshold] == 0} {
    break
  }
}
set port_line [format "input port paths at SS: the banks' registers trail the reference pin %s by %.1f ps; worst %.1f -> %.1f ps (%.1f -> %.1f counted from the banks), %d -> %d endpoints under %.1f ps, %d swaps" \
  [get_full_name [port_reference]] $port_offset $port_before [port_worst] \
  [expr {$port_before - $port_offset}] [expr {[port_worst] - $port_offset}] \
  $port_failing_before [llength [port_paths $port_threshold]] $port_threshold \
  [expr {[llength $swaps] - $port_swaps_before}]]
utl::info FLW 154 $port_line

# input port paths in hold against the whole slice's reference
# Timed flat, the input ports' minimum delays count from the register nearest the whole slice's
# mean arrival, and in rebuild-4 that register's early arrival at SS
# (u_bank2/lane_write[3].used.staging_lane[9]/CLK, 711.1 ps) came 2.9 ps before that of the top's
# own reference, so scan_in[32] into u_merge.gen_capture[0].captured_index_q[0]/SI met hold here
# and in sign-off (+0.8 ps) and read -2.1 ps flat (tests/flat_timing). The banks' views give
# their registers' late arrivals at SS and early ones at FF, not the early ones at SS, so the lead
# can't be counted here as the setup rounds above count the lag; instead the top's registers that
# capture an input port take 5.0 ps more hold uncertainty at their clock pins (the 2.9 ps and 2.1
# to spare) through the hold swaps of the test-mode step below and the choice of hold buffers.
set port_hold_extra 5.0
set port_hold_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} {
    utl::error FLW 155 "no clock pin on [get_full_name $cell], which captures an input port"
  }
  dict set port_hold_pins [get_full_name $clock_pin] 1
}
if {[dict size $port_hold_pins] == 0} {
  utl::error FLW 156 "no register of the top captures an input port"
}
proc port_hold_uncertainty {extra} {
  foreach name [dict keys $::port_hold_pins] {
    set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $extra}] [sta::find_pin $name]
  }
}

# hold in the test modes
# Shift and capture count the key and scan inputs from shift_top's mean arrival, and sign-off read
# 14 such port paths 3.1 to 5.3 ps better in func than in shift and capture at FF, where they
# missed by up to -3.4 ps (slice-final-5: key_data[18] into u_ingress.word_q[18]/D); the swap
# rounds above see func alone. Each test mode is timed at each corner in a session of its own on
# this stage's database and extraction (eco_mode.tcl says why), and each of the top's registers
# with an endpoint that reads under the hold margin there takes, as extra hold uncertainty at its
# clock pin, the most by which that endpoint reads worse there than in func at the same corner.
# The hold swap rounds then run again, so that a swap stands only where it keeps every mode's
# floor as seen in func; the modes are timed once more afterwards for the report, and the clock
# pins get the clock's own 8 ps back (a pin's uncertainty replaces the clock's). The level's
# extraction stays on disk until this step has read it.
set mode_modes {shift capture}
set mode_corners {slow fast}
set clock_hold_uncertainty 8.0

proc mode_hold {tag limit} {
  set db $::eco_dir/modes_$tag.odb
  write_db $db
  set results {}
  foreach mode $::mode_modes {
    foreach corner $::mode_corners {
      set out $::eco_dir/modes_${tag}_${mode}_$corner.txt
      set log $::eco_dir/modes_${tag}_${mode}_$corner.log
      file delete -force $out
      if {[catch {exec env ECO_MODE=$mode ECO_CORNER=$corner ECO_DB=$db ECO_SPEF=$::spef \
          ECO_LIMIT=$limit ECO_OUT=$out \
          openroad -exit -no_init -threads $::thread_count $::flow_dir/$::level/eco_mode.tcl \
          > $log 2>@1} message]} {
        utl::error FLW 111 "timing of $mode at $corner failed ($message), see $log"
      }
      if {![file exists $out]} {
        utl::error FLW 112 "timing of $mode at $corner wrote no $out, see $log"
      }
      set file [open $out]
      foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} {
          continue
        }
        if {![regexp {^(\S+) (-?[\d.]+)$} $line -> endpoint slack]} {
          utl::error FLW 113 "unparsed line in $out: $line"
        }
        dict lappend results $endpoint [list $mode $corner $slack]
      }
      close $file
    }
  }
  file delete -force $db
  return $results
}

proc worst_mode_hold {results mode corner} {
  set worst ""
  set count 0
  dict for {endpoint entries} $results {
    foreach entry $entries {
      lassign $entry entry_mode entry_corner slack
      if {$entry_mode eq $mode && $entry_corner eq $corner} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0.0} {
          incr count
        }
      }
    }
  }
  return [list $worst $count]
}

proc func_hold {pin corner} {
  set paths [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 114 "no func hold path to [get_full_name $pin] at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# the first timing, with the ECO's swaps so far
set mode_before [mode_hold before $hold_margin]
set extra_pins {}
dict for {endpoint entries} $mode_before {
  set pin [sta::find_pin $endpoint]
  if {$pin eq "" || [sta::Pin_is_top_level_port $pin]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [sta::find_pin "[get_full_name [get_cells -of_objects $pin]]/CLK"]
  if {$clock_pin eq ""} {
    utl::error FLW 115 "no clock pin on the register of $endpoint"
  }
  foreach entry $entries {
    lassign $entry mode corner slack
    set extra [expr {[func_hold $pin $corner] - $slack}]
    set name [get_full_name $clock_pin]
    if {$extra > 0.0 && (![dict exists $extra_pins $name] || $extra > [dict get $extra_pins $name])} {
      dict set extra_pins $name $extra
    }
  }
}
set mode_extra_pins [dict size $extra_pins]
set mode_extra_most [tcl::mathfunc::max 0.0 {*}[dict values $extra_pins]]
foreach name [dict keys $port_hold_pins] {
  if {![dict exists $extra_pins $name] || [dict get $extra_pins $name] < $port_hold_extra} {
    dict set extra_pins $name $port_hold_extra
  }
}
dict for {name extra} $extra_pins {
  set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $extra}] [sta::find_pin $name]
}
set mode_swaps_before [llength $swaps]
for {set round 0} {$round < 30} {incr round} {
  if {[failing hold $hold_margin] == 0 || [swap_round hold $hold_margin] == 0} {
    break
  }
}
set mode_hold_left [failing hold $hold_margin]
dict for {name extra} $extra_pins {
  set_clock_uncertainty -hold $clock_hold_uncertainty [sta::find_pin $name]
}

# the second timing, with every swap
set mode_after [mode_hold after 0.0]
set mode_lines [list [format "test-mode hold: %d registers took up to %.1f ps of extra hold uncertainty, %d registers capturing input ports at least %.1f ps, %d swaps, %d endpoints left under %.0f ps with it" \
  $mode_extra_pins $mode_extra_most [dict size $port_hold_pins] $port_hold_extra \
  [expr {[llength $swaps] - $mode_swaps_before}] $mode_hold_left $hold_margin]]
set mode_lines [linsert $mode_lines 0 $port_line]
foreach mode $mode_modes {
  foreach corner $mode_corners {
    lassign [worst_mode_hold $mode_before $mode $corner] before_worst before_count
    lassign [worst_mode_hold $mode_after $mode $corner] after_worst after_count
    lappend mode_lines [format "%s at %s: hold %s -> %s ps, %d -> %d endpoints under 0 ps" $mode $corner \
      [expr {$before_worst eq "" ? "over $hold_margin" : [format %.1f $before_worst]}] \
      [expr {$after_worst eq "" ? "over 0" : [format %.1f $after_worst]}] $before_count $after_count]
  }
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/5_eco_modes.rpt w]
puts $report [join $mode_lines \n]
close $report
foreach line $mode_lines {
  utl::info FLW 116 $line
}

# hold buffers where the swaps leave a miss
source [file join $flow_dir $level eco_buffers.tcl]
