source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
load_stage 4_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains and ports by level
# the top's chains take the ports above those that the banks' chains pass through
set chain_count [dict get {acl_bank 8 acl_slice 4} $level]
set first_port [dict get {acl_bank 0 acl_slice 32} $level]

# clock source of a net, through buffers, inverters and clock gates
proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
      set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set source [clock_source [$input getNet]]
    } else {
      set source "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$source eq ""} {
    utl::error FLW 40 "clock net [$net getName] has no driver"
  }
  set source_of($net) $source
  return $source
}

# scan flops
# the scan enable sample and the shift ring stay plain flops, since the first drives the scan
# enable of every chain and the second makes the shift clocks
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  utl::error FLW 41 "no net scan_tie_low; is $level already stitched?"
}
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set shift_in [$inst findITerm SI]
  if {[$shift_in getNet] ne $tie_net} {
    utl::error FLW 42 "[$inst getName]/SI is not on scan_tie_low"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst $x $y]
  dict incr domains [clock_source [[$inst findITerm CLK] getNet]]
}

# one clock domain a level
if {[dict size $domains] != 1} {
  utl::error FLW 43 "scan flops of $level lie in [dict size $domains] clock domains: $domains"
}
set flop_count [llength $flops]
utl::info FLW 44 "$flop_count scan flops on [dict keys $domains]"

# synchronizer first stages
# no chain may end on the first stage of a synchronizer, which would then drive a scan output
# and carry the asynchronous input out of the block; the database escapes the brackets of a
# name, so names are matched with the escapes taken out
set first_stages {}
foreach entry $flops {
  set name [[lindex $entry 0] getName]
  if {[string match {*synchronizer_q\[0\]*} [string map {\\ {}} $name]]} {
    lappend first_stages $name
  }
}
utl::info FLW 49 "[llength $first_stages] synchronizer first stages kept off the chain ends"

# scan ports and their place on the edge
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_port + $chain}]
  set port_x 0.0
  foreach direction {in out} {
    set bterm [$block findBTerm "scan_${direction}\[$index\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 45 "no port scan_${direction}\[$index\]"
    }
    set box [$bterm getBBox]
    set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 4.0 / $dbu}]
  }
  lappend ports [list $chain $port_x]
}

# stripes
# each chain takes a stripe of flops by x, with counts that differ by one at most, and climbs its
# left half and comes back down its right half, so that both of its ends lie beside the scan ports
set flops [lsort -real -index 1 $flops]
set short_length [expr {$flop_count / $chain_count}]
set long_chains [expr {$flop_count % $chain_count}]
set stripes {}
set start 0
for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
  set length [expr {$short_length + ($stripe < $long_chains)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set up [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $members $half end]]
  set order [lmap entry [concat $up $down] {lindex $entry 0}]

  if {[lsearch -exact $first_stages [[lindex $order end] getName]] >= 0} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend stripes $order
}
set chains {}
foreach port [lsort -real -index 1 $ports] stripe $stripes {
  if {[lsearch -exact $first_stages [[lindex $stripe end] getName]] >= 0} {
    utl::error FLW 50 "a chain ends on the synchronizer first stage [[lindex $stripe end] getName]"
  }
  dict set chains [lindex $port 0] $stripe
}

# hook-up
# SDFH has only QN, so each flop inverts the shift data and a scan output takes the polarity that
# its chain's length gives
set chain_file [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_port + $chain}]
  set order [dict get $chains $chain]
  set length [llength $order]
  puts $chain_file "chain $chain scan_in\[$index\] scan_out\[$index\] length $length"

  set previous [$block findNet "scan_in\[$index\]"]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  set position 0
  foreach flop $order {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    puts $chain_file "$position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }
  puts $chain_file "scan_out\[$index\] [expr {$length % 2}]"

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    utl::error FLW 46 "scan_out\[$index\] is not driven by a port buffer"
  }
  set buffer_input [$port_driver findITerm A]
  set tie_output [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie_output getITerms]] == 1 && [llength [$tie_output getBTerms]] == 0} {
    foreach iterm [$tie_output getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_output
  }
}
close $chain_file

# shift tie
if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 47 "scan_tie_low still has [expr {[llength [$tie_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# input buffers
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$first_port + $chain}]
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -net "scan_in\[$index\]" -buffer_cell $buffer_cell -location $location \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}
global_connect
detailed_placement
check_placement

# chain wire length
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length 0.0
  set order [dict get $chains $chain]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  lappend lines [format "chain %d: %d flops, %.0f um from flop to flop" $chain [llength $order] $length]
}
utl::info FLW 48 "chains of $level:\n[join $lines \n]"

report_stage 4_stitch
save_stage 4_stitch
