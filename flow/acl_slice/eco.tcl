# The slice's own repairs on the extracted database, sourced by eco.tcl after its swap rounds.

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
set mode_lines [list [format "test-mode hold: %d registers took up to %.1f ps of extra hold uncertainty, %d swaps, %d endpoints left under %.0f ps with it" \
  [dict size $extra_pins] [tcl::mathfunc::max 0.0 {*}[dict values $extra_pins]] \
  [expr {[llength $swaps] - $mode_swaps_before}] $mode_hold_left $hold_margin]]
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
