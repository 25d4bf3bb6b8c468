source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
load_stage 4_stitch {slow fast}
read_constraints
set_parasitics_model
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sta pin of an odb pin
proc sta_pin {iterm} {
  sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# driver of a clock net, where it is a buffer, an inverter or a clock gate; the tree stops at a
# port or a clock mux
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver_any {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 58 "net [$net getName] has no driving instance"
}

# sram clock pins off the tree
# the tree builder would give the srams a tree of their own, apart from their registers
set sram_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

set clock_buffers [lmap size {4 8 12} {string cat BUFx$size $primary_suffix}]
if {$level eq "acl_bank"} {
  # trunk
  # a binary tree of buffers up and down the middle of the cell strip gives each band of about
  # 90 um a tap at the same wire length from the clock pin, and the clock gates and ungated
  # registers of a band hang on its tap, so registers that talk to each other part late on the
  # clock and leave little latency to on-chip variation
  set core [$block getCoreArea]
  set strip_right [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set strip_right [expr {min($strip_right, [[$inst getBBox] xMin])}]
    }
  }
  set trunk_x [expr {([$core xMin] + $strip_right) / 2}]
  set core_height [expr {double([$core dy])}]
  set tap_level [expr {int(ceil(log($core_height / $dbu / 100.0) / log(2)))}]
  set trunk_master [[ord::get_db] findMaster BUFx16f$primary_suffix]
  set clock_net [[$block findBTerm clk] getNet]

  # entry
  # the clock pin is on the bottom edge, so two buffers carry the clock up the strip to the
  # trunk's root at mid height, about 120 um apart
  set parent $clock_net
  foreach step {1 2} {
    set buffer [odb::dbInst_create $block $trunk_master clock_entry_$step]
    set net [odb::dbNet_create $block clock_entry_net_$step]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation $trunk_x [expr {int([$core yMin] + $step * $core_height / 6)}]
    $buffer setPlacementStatus PLACED
    set parent $net
  }
  set parents [list $parent]
  for {set tier 0} {$tier <= $tap_level} {incr tier} {
    set count [expr {1 << $tier}]
    set nets {}
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $trunk_master clock_trunk_${tier}_$i]
      set net [odb::dbNet_create $block clock_trunk_net_${tier}_$i]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [lindex $parents [expr {$i / 2}]]
      [$buffer findITerm Y] connect $net
      $buffer setLocation $trunk_x [expr {int([$core yMin] + (2 * $i + 1) * $core_height / (2 * $count))}]
      $buffer setPlacementStatus PLACED
      lappend nets $net
    }
    set parents $nets
  }
  set taps $parents

  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^clock_(trunk|entry)_} [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set band [expr {int((([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) * [llength $taps] / $core_height)}]
    $iterm disconnect
    $iterm connect [lindex $taps [expr {max(0, min($band, [llength $taps] - 1))}]]
  }
  utl::info FLW 65 "[llength $sinks] clock sinks on [llength $taps] taps"

  # trees below the clock gates
  # a tap drives its few sinks itself, and only the gated nets are named so that the trunk is kept
  set tree_nets {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
} else {
  # the slice builds its tree, its root delay and its bank pins with its own script
  source $flow_dir/acl_slice/cts.tcl
  slice_tree
}
set_propagated_clock [all_clocks]

# clock nets above a pin, nearest first, up to the nearest clock gate
proc ungated_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      lappend nets $net
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set nets {}
      set net [[$inst findITerm CLK] getNet]
    } else {
      lappend nets $net
      set net [[$inst findITerm A] getNet]
    }
  }
  return $nets
}

# group of a register: its nearest clock gate, or its leaf net where no gate lies above it
proc clock_group {iterm} {
  set leaf [$iterm getNet]
  set net $leaf
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list net $leaf]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list gate $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# mean latency of each group at SS
# an ungated group is named by its first register, since its leaf net changes as delay goes in
proc group_latency {} {
  global groups
  estimate_parasitics -placement
  set members {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$iterm getNet] eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    # the ring runs on the raw clock, apart from the balanced trees
    set group [clock_group $iterm]
    if {[string match u_shift_ring.* [[$iterm getInst] getName]] || ([lindex $group 0] eq "net"
        && ([net_driver [lindex $group 1]] eq "NULL"
        || [string match clock_feed_* [[[net_driver [lindex $group 1]] getInst] getName]]))} {
      continue
    }
    dict lappend members $group $pin
  }
  set latency {}
  set groups {}
  dict for {group pins} $members {
    lassign $group kind object
    if {$kind eq "gate"} {
      set name [$object getName]
      set pins [list [sta_pin [$object findITerm CLK]]]
    } else {
      set name [lindex [lsort [lmap pin $pins {get_full_name $pin}]] 0]
    }
    set values [lmap pin [dict get $members $group] {get_property $pin arrival_max_rise}]
    dict set latency $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set groups $name $pins
  }
  return $latency
}

set balance_floor 0.0
if {$level ne "acl_bank"} {
  slice_root
}

# clock balance
# the groups below the clock gates come out up to 190 ps apart at SS while each is tight, so delay
# buffers in front of the early gates and early ungated registers bring every group to the latest
# one, which keeps the short paths of the 256-bit stage vectors out of hold repair
# a buffer's measured gain is held to a floor, since a group whose tree moved under it can read
# almost none and then take far too many; the slice's groups, up to 500 ps early, need the higher
# floor
set minimum_gain [dict get {acl_bank 5.0 acl_slice 15.0} $level]
set chains {}
set sizes {}
set gains {}
set changed {}
set previous {}
set target ""
for {set pass 0} {$pass < 6} {incr pass} {
  set latency [group_latency]
  if {$target eq ""} {
    set order [lsort -real -stride 2 -index 1 $latency]
    utl::info FLW 59 "earliest groups before balance: [lrange $order 0 5], latest: [lrange $order end-5 end]"
    set initial $latency
    set target [tcl::mathfunc::max {*}[dict values $latency] $balance_floor]
  }
  dict for {name count} $changed {
    dict set gains $name [expr {max(([dict get $latency $name] - [dict get $previous $name]) / $count, $minimum_gain)}]
  }
  set values [dict values $latency]
  utl::info FLW 60 [format "balance pass %d: %d groups from %.1f to %.1f ps at SS" \
    $pass [dict size $latency] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

  # a buffer's gain depends on its place, so the first pass goes part of the way and measures it
  set changed {}
  dict for {name value} $latency {
    set error [expr {$target - $value}]
    if {$error < 5.0} {
      continue
    }
    set pins [dict get $groups $name]
    if {![dict exists $sizes $name]} {
      dict set sizes $name [expr {[llength $pins] <= 2 ? 2 : ([llength $pins] <= 6 ? 4 : 8)}]
    }
    if {[dict exists $gains $name]} {
      set count [expr {max(1, int(ceil($error / [dict get $gains $name] - 0.2)))}]
    } else {
      set count [expr {max(1, int(0.6 * $error / 30.0))}]
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
      set x [expr {$x + double($pin_x) / $dbu / [llength $pins]}]
      set y [expr {$y + double($pin_y) / $dbu / [llength $pins]}]
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx[dict get $sizes $name]_ASAP7_75t_R -load_pins $pins \
        -location [list $x $y] -buffer_name clock_balance_ -net_name clock_balance_net_
      dict lappend chains $name [[net_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst]
    }
    dict set changed $name $count
  }
  set previous $latency
  if {[dict size $changed] == 0} {
    break
  }
}

# balance trim
# a buffer gives 25 to 40 ps at SS and leaves its group up to that much above the target, so the
# last buffer of each chain is tried in each threshold voltage (8 to 25 ps less) and the one
# nearest the target is kept
set db [ord::get_db]
set trials {}
foreach vt {R L SL} {
  dict for {name buffers} $chains {
    [lindex $buffers end] swapMaster [$db findMaster BUFx[dict get $sizes $name]_ASAP7_75t_$vt]
  }
  dict set trials $vt [group_latency]
}

# a chain that leaves its group further from the target than it was is taken out again
set buffer_count 0
dict for {name buffers} $chains {
  set best R
  foreach vt {L SL} {
    if {abs([dict get $trials $vt $name] - $target) < abs([dict get $trials $best $name] - $target)} {
      set best $vt
    }
  }
  if {abs([dict get $trials $best $name] - $target) <= abs([dict get $initial $name] - $target)} {
    [lindex $buffers end] swapMaster [$db findMaster BUFx[dict get $sizes $name]_ASAP7_75t_$best]
    incr buffer_count [llength $buffers]
    continue
  }
  set source [[[lindex $buffers 0] findITerm A] getNet]
  set output [[[lindex $buffers end] findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
set values [dict values [group_latency]]
utl::info FLW 61 [format "balanced: %d groups from %.1f to %.1f ps at SS, %d delay buffers" \
  [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $buffer_count]

# bank pins
if {$level ne "acl_bank"} {
  slice_bank_pins
}

# sram clocks
# each sram clock pin gets a buffer of its own, fed from the deepest ungated net above most of the
# registers that drive its inputs, so that their clock gates and delay buffers put the offset on
# the register side and the pin's 25 fF stays off the balanced nets
# the offset at FF must be at least (55 + 8 - 0.95 c + 0.1 x) / 0.95 ps, with the sram's 50 ps
# hold derated by 10%, which is 37 ps for a clock-to-output c of 35 ps and an unshared latency x of
# 50 ps, and the search reckons 20 ps for the buffer and keeps 5 ps in hand
set minimum_offset 42.0
set buffer_allowance 20.0
set coverage 0.9
set offsets {}
estimate_parasitics -placement
foreach sram_pin $sram_pins {
  set sram [$sram_pin getInst]
  set loads {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $sram_pin} {
      lappend loads [sta_pin $iterm]
    }
  }
  set registers [lsort -unique [lmap pin [get_fanin -to $loads -startpoints_only -flat] {sta::sta_to_db_pin $pin}]]

  set covered {}
  set earliest {}
  foreach register $registers {
    set arrival [get_property [sta_pin $register] arrival_min_rise]
    foreach net [ungated_nets $register] {
      dict incr covered $net
      if {![dict exists $earliest $net] || $arrival < [dict get $earliest $net]} {
        dict set earliest $net $arrival
      }
    }
  }
  set candidates {}
  dict for {net count} $covered {
    set driver [net_driver $net]
    if {$count < $coverage * [llength $registers] || $driver eq "NULL"} {
      continue
    }
    set arrival [get_property [sta_pin $driver] arrival_min_rise]
    lappend candidates [list $net $arrival [expr {[dict get $earliest $net] - $arrival - $buffer_allowance}]]
  }
  set chosen ""
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {[lindex $candidate 2] >= $minimum_offset} {
      set chosen $candidate
      break
    }
  }
  # where no net gives the offset, the one that gives the most serves, and hold repair covers the
  # rest
  if {$chosen eq "" && [llength $candidates] > 0} {
    set chosen [lindex [lsort -real -decreasing -index 2 $candidates] 0]
    utl::warn FLW 64 [format "no clock net gives %s an offset of %.0f ps, the best gives %.1f ps" \
      [$sram getName] $minimum_offset [lindex $chosen 2]]
  }
  if {$chosen eq ""} {
    utl::error FLW 55 "no clock net lies above the registers of [$sram getName]"
  }

  # a net named like its driver would clash with it in the written netlist
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] \
    sram_clock_[llength $offsets]]
  set net [odb::dbNet_create $block sram_clock_net_[llength $offsets]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $chosen 0]
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  set box [$sram_pin getBBox]
  $buffer setLocation [expr {[$box xMin] - 2 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend offsets [list [$sram getName] [[lindex $chosen 0] getName] $registers]
}

estimate_parasitics -placement

# offsets at FF
# registers below the sram's net are its own, and the others part from it higher up
set lines {}
foreach entry $offsets {
  lassign $entry sram_name net_name registers
  set sram_pin [[$block findInst $sram_name] findITerm clk]
  set sram_arrival [get_property [sta_pin $sram_pin] arrival_min_rise]
  set sram_nets [ungated_nets $sram_pin]
  set net [$block findNet $net_name]
  set own {}
  set other {}
  foreach register $registers {
    set arrival [get_property [sta_pin $register] arrival_min_rise]
    set nets [ungated_nets $register]
    foreach shared $nets {
      if {[lsearch -exact $sram_nets $shared] >= 0} {
        break
      }
    }
    set driver [net_driver $shared]
    set common [expr {$driver eq "NULL" ? 0.0 : [get_property [sta_pin $driver] arrival_min_rise]}]
    set figures [list [expr {$arrival - $sram_arrival}] [expr {$sram_arrival - $common}]]
    if {[lsearch -exact $nets $net] >= 0} {
      lappend own $figures
    } else {
      lappend other $figures
    }
  }
  set line [format "%-32s %3d own registers: offset from %5.1f, unshared up to %5.1f ps" \
    [string map {\\ {}} $sram_name] [llength $own] \
    [tcl::mathfunc::min {*}[lmap figures $own {lindex $figures 0}]] \
    [tcl::mathfunc::max {*}[lmap figures $own {lindex $figures 1}]]]
  if {[llength $other] > 0} {
    append line [format "; %d others: offset from %5.1f, unshared up to %5.1f ps" [llength $other] \
      [tcl::mathfunc::min {*}[lmap figures $other {lindex $figures 0}]] \
      [tcl::mathfunc::max {*}[lmap figures $other {lindex $figures 1}]]]
  }
  lappend lines $line
}
utl::info FLW 62 "sram clocks at FF:\n[join $lines \n]"

# the clock muxes and buffers stay as they are through the repairs
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_(mux|buffer)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# constraints with the built tree
# port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10

# shift paths
# the functional constraints hold test_mode low, which makes the scan enable a constant that
# repair_design leaves alone, so the shift paths are repaired with test_mode high (the shift clock
# takes the same tree, and a hold check does not depend on the period)
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
set_case_analysis 1 $test_mode
repair_design
repair_timing -hold -hold_margin 10
unset_case_analysis $test_mode
set_case_analysis 0 $test_mode

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree figures
# clock gates and srams are left out, since they are early by design
set lines {}
foreach corner {slow fast} side {max min} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend arrivals [get_property $pin arrival_${side}_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  lappend lines [format "%s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
    [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
if {$level ne "acl_bank"} {
  slice_figures
}

# hold buffer share
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
lappend lines [format "hold buffers: %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
utl::info FLW 63 "clock tree of $level:\n[join $lines \n]"
set report [open $build_dir/reports/5_cts_tree.rpt w]
puts $report [join $lines \n]
close $report

report_stage 5_cts 1
save_stage 5_cts
