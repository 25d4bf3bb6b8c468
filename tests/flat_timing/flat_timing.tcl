set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spef $::env(FLAT_BANK_SPEF)
set sdc $::env(FLAT_SDC)
set propagated $::env(FLAT_PROPAGATED)
set report $::env(FLAT_REPORT)

set root [file normalize [file join [file dirname [info script]] ../..]]
set ::env(LEVEL) acl_slice
set ::env(BUILD_DIR) $root/build/acl_slice
source $root/flow/common.tcl

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "PROBLEM $text"
}

# with_output_to_variable returns an error's message as if it were output, so the script
# runs inside a catch and the error is raised again afterwards
proc captured {script} {
  with_output_to_variable ::captured_text [list run_captured $script]
  puts -nonewline $::captured_text
  if {$::captured_code} {
    error $::captured_result
  }
  return $::captured_text
}
proc run_captured {script} {
  set ::captured_code [catch {uplevel #0 $script} ::captured_result]
}

proc warnings {text {ignore {}}} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^Warning( \d+)?:} $line] && ($ignore eq {} || ![regexp -- $ignore $line])} {
      lappend found $line
    }
  }
  return $found
}

# a long list is cut to its first ten lines and a count
proc problem_lines {what lines} {
  foreach line [lrange $lines 0 9] {
    problem "$what: $line"
  }
  if {[llength $lines] > 10} {
    problem "$what: [llength $lines] warnings in all"
  }
}

proc finish {} {
  set status [expr {[llength $::problems] ? "fail" : "pass"}]
  puts "RESULT $::mode $::corner $status [llength $::problems]"
  exit [expr {$status eq "pass" ? 0 : 1}]
}

# inputs
set libraries [concat [cell_libs $corner] $sram_libs]
set inputs [concat $libraries [list $top_netlist $bank_netlist $sdc]]
foreach path [list $top_spef $bank_spef] {
  if {$path ne ""} {
    lappend inputs $path
  }
}
foreach path $inputs {
  if {![file readable $path]} {
    problem "missing input $path"
  }
}
if {[llength $problems]} {
  finish
}

# libraries
# warning 1212 is the kit's timing group on an output pin, which liberty_suppressions.tcl hides
# in openroad
set log [captured {
  foreach library $libraries {
    read_liberty $library
  }
}]
problem_lines library [warnings $log {^Warning 1212:}]

# netlists
# the top's final netlist keeps tap and filler instances, which have no Liberty view, so the
# link makes black boxes and each one is then required to have no pins
read_verilog $top_netlist
read_verilog $bank_netlist
set log [captured {link_design acl_slice}]
set missing [lsort -unique [regexp -all -inline {module \S+ not found} $log]]
foreach line $missing {
  set module [lindex $line 1]
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
  set pins [get_pins -quiet -of_objects $cells]
  if {[llength $pins] > 0} {
    problem "no Liberty cell or module for $module, which has [llength $pins] connected pins"
  }
}
problem_lines link [warnings $log {not found\. Creating black box}]

set banks {}
foreach instance [get_cells -quiet -filter "ref_name == acl_bank" *] {
  lappend banks [get_full_name $instance]
}
set banks [lsort $banks]
if {[llength $banks] == 0} {
  problem "the top netlist has no acl_bank instance"
  finish
}
foreach bank $banks {
  if {[llength [get_cells -quiet $bank/*]] == 0} {
    problem "$bank has no contents: $bank_netlist does not define acl_bank"
  }
}
puts "banks: $banks"

# parasitics
# the top's SPEF goes first, because it replaces the whole network of each net it names, and a
# bank's SPEF then adds its side of every boundary net to the top's network
proc read_parasitics {} {
  read_spef $::top_spef
  foreach bank $::banks {
    read_spef -path $bank $::bank_spef
  }
}

proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

if {$top_spef ne ""} {
  set log [captured read_parasitics]
  problem_lines parasitics [warnings $log]

  # a driver with no load, such as an unused port or a clock tree's dummy load, has no
  # parasitics to annotate
  set log [captured {report_parasitic_annotation -report_unannotated}]
  set counts {}
  set section ""
  set loaded {}
  foreach line [split $log \n] {
    if {[regexp {^Found (\d+) (.*) drivers\.} $line -> count section]} {
      dict set counts $section $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL} || [load_count $pin] > 0} {
        lappend loaded $name
      }
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts {partially unannotated}]} {
    problem "parasitics: report_parasitic_annotation gave no driver counts"
  } elseif {[dict get $counts {partially unannotated}] > 0} {
    problem "parasitics: [dict get $counts {partially unannotated}] drivers partly annotated"
  }
  if {[llength $loaded] > 0} {
    problem "parasitics: [llength $loaded] loaded drivers unannotated, first [lrange $loaded 0 4]"
  }
}

# constraints, read as read_constraints reads them
if {$propagated} {
  set ::clock_tree_built 1
}
source /opt/signoff/sdc.tcl
if {[catch {captured [list read_sdc $sdc]} message]} {
  problem "constraints: $message"
  finish
}
set sdc_log $::captured_text
foreach line [regexp -all -inline -line {^.*not found.*$} $sdc_log] {
  problem "constraints match nothing: $line"
}
problem_lines constraints [warnings $sdc_log {not found}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# the mean arrival is taken over the banks' registers too, which the top's own run leaves out,
# so the reference pins are reported for comparison
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  lappend references "$clock from $pin"
}
if {[llength $references] == 0} {
  set references {{the clock edges}}
}
puts "port budgets count from [join $references {, }]"

# register clock arrivals
# the top's own sign-off run takes the port budgets' mean over the top's registers alone, so the
# mean over the top's and over the banks' registers are both given, each at its late rising edge;
# the test modes' phase clocks stand whole nanoseconds apart by domain, so only func has one mean
set arrivals [dict create top {} banks {}]
foreach pin [expr {$mode eq "func" ? [all_registers -clock_pins] : {}}] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set side [expr {[lsearch -exact $banks [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "banks" : "top"}]
  dict lappend arrivals $side $arrival
}
set means {}
foreach side [expr {$mode eq "func" ? {top banks} : {}}] {
  set values [dict get $arrivals $side]
  if {[llength $values] == 0} {
    problem "no register clock arrivals in the $side"
    continue
  }
  lappend means [format "%s %d at %.1f ps" $side [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set means "register clock arrival means: [expr {$mode eq "func" ? [join $means {, }] : "func only"}]"
puts $means

# every mode claims full coverage, since sign-off's constrained check holds each one to a
# clean check_setup
set log [captured {check_setup -verbose}]
if {[string trim $log] ne ""} {
  problem "check_setup: [join [lmap line [split [string trim $log] \n] {string trim $line}] { }]"
}

# slack
# find_timing_paths frees the previous search's paths, so each search is reduced at once to
# {slack start end}
proc worst {args} {
  set found {}
  foreach path [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$found eq {} || $slack < [lindex $found 0]} {
      set start [get_full_name [[[$path path] start_path] pin]]
      set found [list $slack $start [get_full_name [$path pin]]]
    }
  }
  return $found
}

proc describe {found} {
  if {$found eq {}} {
    return none
  }
  lassign $found slack start end
  return "[format %.1f $slack] ps ($start -> $end)"
}

proc lowest {founds} {
  set lowest {}
  foreach found $founds {
    if {$found ne {} && ($lowest eq {} || [lindex $found 0] < [lindex $lowest 0])} {
      set lowest $found
    }
  }
  return $lowest
}

set crossing {}
foreach bank $banks {
  lappend crossing {*}[get_pins $bank/*]
}

set figures {}
foreach {check delay} {setup max hold min} {
  set all [worst -path_delay $delay]
  set across [worst -path_delay $delay -through $crossing]
  set inside {}
  foreach bank $banks {
    set cells [get_cells $bank/*]
    lappend inside [worst -path_delay $delay -from $cells -to $cells]
  }
  dict set figures $check [list $all $across [lowest $inside] $inside]

  if {$all eq {}} {
    problem "no $check paths in $mode"
  } elseif {[lindex $all 0] < 0} {
    problem "$check slack [describe $all]"
  }
  puts "$check worst: [describe $all]"
  puts "$check across a bank boundary: [describe $across]"
  foreach bank $banks found $inside {
    puts "$check inside $bank: [describe $found]"
  }
}

# report
set parasitics [expr {$top_spef eq "" ? "none, not a sign-off figure" : "$top_spef, $bank_spef"}]
set clocks [expr {$propagated ? "propagated" : "ideal"}]
set file [open $report w]
puts $file "flat timing of acl_slice, written by tests/flat_timing/flat_timing.tcl"
puts $file "mode $mode, corner $corner, clocks $clocks"
puts $file "top $top_netlist\nbank $bank_netlist (as $banks)\nconstraints $sdc\nparasitics $parasitics"
puts $file "port budgets count from [join $references {, }]"
puts $file "$means\n"
foreach check {setup hold} {
  lassign [dict get $figures $check] all across inside_worst inside
  puts $file "$check worst: [describe $all]"
  puts $file "$check across a bank boundary: [describe $across]"
  foreach bank $banks found $inside {
    puts $file "$check inside $bank: [describe $found]"
  }
}
puts $file "\nproblems: [llength $problems]"
foreach text $problems {
  puts $file "  $text"
}
close $file

proc heading {text} {
  set file [open $::report a]
  puts $file "\n$text\n"
  close $file
}

foreach {check delay} {setup max hold min} {
  heading "worst $check path of each group"
  report_checks -path_delay $delay -sort_by_slack -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
  heading "worst $check path of each group across a bank boundary"
  report_checks -path_delay $delay -through $crossing -sort_by_slack -group_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
  heading "$check endpoints across a bank boundary, 20 of each group"
  report_checks -path_delay $delay -through $crossing -sort_by_slack -group_path_count 20 \
    -format end -digits 1 >> $report
}

set slacks {}
foreach check {setup hold} {
  lassign [dict get $figures $check] all across inside_worst
  foreach found [list $all $across $inside_worst] {
    lappend slacks [expr {$found eq {} ? "-" : [format %.1f [lindex $found 0]]}]
  }
}
puts "FIGURES $mode $corner $slacks"
finish
