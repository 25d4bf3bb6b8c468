# The slice's clock tree, sourced by cts.tcl: the clock cells' places, the tree step itself, the
# root delay that brings the top's registers level with the banks' and the banks' pin delays.
# Each procedure runs in the global scope of cts.tcl, whose procedures and variables it uses.

# bank insertion
# the mean clock arrival at a bank's registers from its clock pin, as the bank's views give it: the
# extracted one (mean), and the one from the bank's placement estimates (estimate); the slice's
# clock wire estimate is set from extraction (common.tcl), so the tree step here adds its own
# estimates to the extracted insertion
proc bank_insertion {corner kind} {
  set name [file dirname $::build_dir]/acl_bank/views/acl_bank_$corner.insertion
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp "(?:^| )$kind (\\d+\\.\\d+)" $text -> value]} {
    utl::error FLW 67 "no $kind insertion in $name"
  }
  return $value
}

proc bank_arrival {pin} {
  estimate_parasitics -placement
  return [get_property [sta_pin $pin] arrival_max_rise]
}

proc latest_bank {} {
  return [tcl::mathfunc::max {*}[lmap entry $::bank_pins {bank_arrival [lindex $entry 0]}]]
}

proc slice_tree {} {
  uplevel #0 {
    # bank clock pins off the tree
    # each bank's clock comes from its own mux, and its pin is hung back on once the top's tree is
    # built, with the delay that brings the bank's registers level with the top's
    set bank_pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "acl_bank"} {
        set pin [$inst findITerm clk]
        lappend bank_pins [list $pin [$pin getNet]]
        $pin disconnect
      }
    }

    # the top's tree starts at its clock mux
    set top_mux [$block findInst u_clock_mux_top.u_select]
    if {$top_mux eq "NULL"} {
      utl::error FLW 66 "no top clock mux u_clock_mux_top.u_select"
    }

    # clones of the clock muxes
    # placement's timing repair can clone a clock mux, and the copy would clock its registers apart
    # from the tree, so their clock pins go back to the mux and the copy goes
    foreach inst [$block getInsts] {
      if {![regexp {^clone_\d+_(u_clock_mux_\w+\.u_select)$} [$inst getName]]} {
        continue
      }
      set original [$block findInst [regsub {^clone_\d+_} [$inst getName] {}]]
      set net [[$original findITerm Y] getNet]
      set clone_net [[$inst findITerm Y] getNet]
      foreach iterm [$clone_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      utl::info FLW 56 "[$inst getName] merged back into [$original getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $clone_net
    }

    # repair buffers on the clock cells' nets
    # placement buffered these nets as data, at places that the moves below leave behind, so the
    # buffers go and the nets are built again from the new places
    proc unbuffer {net} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [regexp {^(u_clock_buffer_|input|output)} [$inst getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        unbuffer $output
        foreach load [$output getITerms] {
          if {$load ne [$inst findITerm Y]} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }
    unbuffer [[$block findBTerm clk] getNet]
    foreach inst [$block getInsts] {
      if {[regexp {^u_(shift_ring|clock_buffer_|clock_mux_)} [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            unbuffer [$iterm getNet]
          }
        }
      }
    }
    foreach entry $bank_pins {
      unbuffer [lindex $entry 1]
    }

    # clock cells in the band below the banks
    # the placer pulls the ring and the bank muxes toward the middle of the channels, from where no
    # wire can cross a bank, so they move to the bottom band, each mux below its bank's clock pin
    set bank_bottom [[$block getDieArea] yMax]
    foreach entry $bank_pins {
      set bank_bottom [expr {min($bank_bottom, [[[[lindex $entry 0] getInst] getBBox] yMin])}]
    }
    set row_height [[[[ord::get_db] findMaster $tap_cell] getSite] getHeight]
    set band_y [expr {$bank_bottom - 6 * $dbu}]
    set pin_xs {}
    foreach entry $bank_pins {
      lassign $entry pin net
      set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
      lappend pin_xs $pin_x
      [[net_driver_any $net] getInst] setLocation [expr {$pin_x - $dbu}] $band_y
    }
    set ring_x [lindex [lsort -integer $pin_xs] [expr {[llength $pin_xs] / 2}]]
    set offset 0
    foreach inst [$block getInsts] {
      if {[regexp {^u_(shift_ring|clock_buffer_)} [$inst getName]]} {
        $inst setLocation [expr {$ring_x + $offset}] [expr {$band_y - 4 * $row_height}]
        incr offset [expr {2 * $dbu}]
      }
    }

    # the top's own tree starts from its mux as placed, by the clock port, since a root moved to
    # the centre of the sinks added 460 ps of feed at SS over the 600 um from the port
    set top_clock_net [[$top_mux findITerm Y] getNet]
    unbuffer $top_clock_net

    # core clock feed
    # the clock port lies right of the banks, so a strong buffer in the band drives the ring and the
    # bank muxes, and the port's own net keeps to the top's mux and that buffer
    set feed_loads {}
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $top_mux} {
        lappend feed_loads [sta_pin $iterm]
      }
    }
    insert_buffer -buffer_cell BUFx16f$primary_suffix -load_pins $feed_loads \
      -location [list [expr {double($ring_x) / $dbu}] [expr {double($band_y - 2 * $row_height) / $dbu}]] \
      -buffer_name clock_feed_ -net_name clock_feed_net_

    # the tree
    # the tree step finds every clock net itself, clones the top's mux where its registers lie far
    # apart and balances the branches behind the clock gates against the ungated ones (given a
    # list of nets, it leaves gated branches unbalanced: the groups spread 440 to 970 ps at SS);
    # the feed and the bank muxes leave the tree step, since it would balance them with the top's
    # registers (the bank pins came out at 800 ps at SS, so that the banks' registers lay a whole
    # bank insertion behind the top's), and they go back on, early, afterwards; the ring beside
    # the feed buffer needs no tree
    set held {}
    foreach entry $bank_pins {
      lappend held [[[net_driver_any [lindex $entry 1]] getInst] findITerm A1]
    }
    set feed_buffer [[lindex $held 0] getNet]
    set feed_buffer [[net_driver_any $feed_buffer] getInst]
    lappend held [$feed_buffer findITerm A]
    set held [lmap iterm $held {list $iterm [$iterm getNet]}]
    foreach entry $held {
      [lindex $entry 0] disconnect
    }
    clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
      -sink_clustering_enable -repair_clock_nets
    utl::info FLW 78 "[[[lindex $held end 0] getInst] getName] and [expr {[llength $held] - 1}] bank muxes kept off the tree"

    # the top's mux at the root
    # the tree step copies the top's mux to the middle of the far registers (689 of them, 370 um
    # up the L) and feeds each copy over its own branch from the port, so in the test modes the
    # shift phase would reach the copy over an unbalanced wire, and the test constraints' one mux
    # would match twice; the mux therefore moves to the port and drives the whole tree, and the
    # mux and each copy leave a clock buffer in their places
    set port_net [[$block findBTerm clk] getNet]
    set root_loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
      }
    }
    set muxes [list $top_mux]
    foreach inst [$block getInsts] {
      if {[regexp {^clone_\d+_u_clock_mux_top\.u_select$} [$inst getName]]} {
        lappend muxes $inst
      }
    }
    set index 0
    foreach mux $muxes {
      set input [[$mux findITerm A1] getNet]
      set output [[$mux findITerm Y] getNet]
      [$mux findITerm A1] disconnect
      [$mux findITerm Y] disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] \
        clock_mux_place_$index]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}[$mux getLocation]
      $buffer setPlacementStatus PLACED
      if {$mux ne $top_mux} {
        utl::info FLW 79 "[$mux getName] replaced by [$buffer getName]"
        odb::dbInst_destroy $mux
      }
      incr index
    }
    set root_net [odb::dbNet_create $block top_clock_root]
    $root_net setSigType CLOCK
    foreach iterm $root_loads {
      $iterm disconnect
      $iterm connect $root_net
    }
    [$top_mux findITerm A1] connect $port_net
    [$top_mux findITerm Y] connect $root_net
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    $top_mux setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + 2 * $row_height}]
    utl::info FLW 87 "[$top_mux getName] moved to the clock port, ahead of [llength $root_loads] tree roots"

    foreach entry $held {
      lassign $entry iterm net
      $iterm connect $net
    }

    slice_leaf_split
    slice_leaf_buffers
  }
}

# leaf buffers of the tree and their loads
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        if {[string match clkbuf_* [[$iterm getInst] getName]]} {
          set leaf 0
        }
      }
    }
    if {$leaf && [llength $sinks] > 0} {
      lappend leaves [list $inst $sinks]
    }
  }
  return $leaves
}

# leaf nets split round the macros
# the tree step clusters a leaf's sinks by distance alone, so a leaf could take registers on both
# sides of a bank and run round its end (116.3 ps of clock slew at TT in slice-final-3, against
# 60 ps); a leaf whose loads' box overlaps a macro or a placement blockage, or spans over 60 um, is
# cut along x or y until no part does, and each part but the largest gets its own copy of the leaf
# buffer on the same parent net, in the middle of the part, ahead of the balance step
proc box_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc box_fault {box obstacles limit} {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 + $y1 - $y0 > $limit} {
    return 1
  }
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# cut with the fewest faulty parts, then the shorter larger box
proc split_points {points obstacles limit} {
  if {[llength $points] < 2 || ![box_fault [box_of $points] $obstacles $limit]} {
    return [list $points]
  }
  set best ""
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $points]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set parts [list [lrange $sorted 0 [expr {$i - 1}]] [lrange $sorted $i end]]
      set faults 0
      set longest 0
      set total 0
      foreach part $parts {
        set box [box_of $part]
        lassign $box x0 y0 x1 y1
        set length [expr {$x1 - $x0 + $y1 - $y0}]
        incr faults [box_fault $box $obstacles $limit]
        set longest [expr {max($longest, $length)}]
        incr total $length
      }
      # scores compare as numbers, since a box is under 2 mm across
      set score [expr {($faults * 10000000 + $longest) * 10000000 + $total}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $parts]
      }
    }
  }
  lassign [lindex $best 1] low high
  return [concat [split_points $low $obstacles $limit] [split_points $high $obstacles $limit]]
}

proc slice_leaf_split {} {
  upvar #0 block block dbu dbu
  set limit [expr {60 * $dbu}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set split 0
  set added 0
  foreach leaf [clock_leaves] {
    lassign $leaf inst sinks
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set parts [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
      [split_points $points $obstacles $limit]]
    if {[llength $parts] < 2} {
      continue
    }
    incr split
    set master [$inst getMaster]
    set parent [[$inst findITerm A] getNet]
    foreach part [lrange $parts 1 end] {
      set buffer [odb::dbInst_create $block $master clkbuf_split_$added]
      set net [odb::dbNet_create $block clknet_split_$added]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach point $part {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [box_of $part] x0 y0 x1 y1
      $buffer setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 85 "$split leaf clock nets split round macros or over 60 um, $added leaf buffers added"
}

# leaf buffers at their registers
# the tree step puts a leaf buffer where its branch of the tree ends, which can lie far from the
# leaf's registers (in slice-final-2 one stood 76 um from them, across the bottom of u_bank3, and
# their clock pins came out at 186 ps of slew at TT against 60 ps); a leaf buffer whose registers
# all lie more than 20 um from it moves to the middle of their box, which puts the long wire on the
# buffer's input, driven by the larger buffer one level up, and the legaliser later finds it a free
# site there
proc slice_leaf_buffers {} {
  upvar #0 block block dbu dbu
  set limit [expr {20 * $dbu}]
  set moved 0
  set worst 0
  foreach leaf [clock_leaves] {
    lassign $leaf inst sinks
    set xs [lmap iterm $sinks {[$iterm getInst] getLocation}]
    set x_values [lmap point $xs {lindex $point 0}]
    set y_values [lmap point $xs {lindex $point 1}]
    lassign [$inst getLocation] x y
    set x_low [tcl::mathfunc::min {*}$x_values]
    set x_high [tcl::mathfunc::max {*}$x_values]
    set y_low [tcl::mathfunc::min {*}$y_values]
    set y_high [tcl::mathfunc::max {*}$y_values]
    set distance [expr {max($x_low - $x, $x - $x_high, 0) + max($y_low - $y, $y - $y_high, 0)}]
    if {$distance > $limit} {
      $inst setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
      incr moved
      set worst [expr {max($worst, $distance)}]
    }
  }
  utl::info FLW 81 [format "%d leaf clock buffers moved to their registers, the farthest %.1f um away" \
    $moved [expr {double($worst) / $dbu}]]
}

proc slice_root {} {
  uplevel #0 {
    # bank clocks and the top's root delay
    # a bank's registers sit a whole tree below its clock pin, so the pins go back on their muxes
    # and the top's tree gets a chain of buffers ahead of its mux and the mux's clones that brings
    # its registers to the latest bank pin's arrival (placement estimate) plus the bank's own
    # extracted insertion
    foreach entry $bank_pins {
      lassign $entry pin net
      $pin connect $net
    }
    set bank_insertion [bank_insertion slow mean]
    set top_muxes {}
    foreach inst [$block getInsts] {
      if {[regexp {^(clone_\d+_)?u_clock_mux_top\.u_select$} [$inst getName]]} {
        lappend top_muxes $inst
      }
    }
    set bank_target [expr {[latest_bank] + $bank_insertion}]
    set top_latest [tcl::mathfunc::max {*}[dict values [group_latency]]]
    set root_count 0
    set gain 15.0
    while {$top_latest < $bank_target - 10.0} {
      set count [expr {max(1, int(0.8 * ($bank_target - $top_latest) / $gain))}]
      for {set i 0} {$i < $count} {incr i} {
        foreach mux $top_muxes {
          insert_buffer -buffer_cell BUFx4$primary_suffix -load_pins [list [sta_pin [$mux findITerm A1]]] \
            -location [lmap value [$mux getLocation] {expr {double($value) / $dbu}}] \
            -buffer_name clock_root_ -net_name clock_root_net_
        }
      }
      incr root_count $count
      set previous $top_latest
      set top_latest [tcl::mathfunc::max {*}[dict values [group_latency]]]
      set gain [expr {max(($top_latest - $previous) / $count, 3.0)}]
      if {$root_count > 60} {
        utl::error FLW 68 "the top's root chain reached $root_count buffers short of $bank_target ps"
      }
    }
    set balance_floor $bank_target
    utl::info FLW 69 [format "bank registers at %.1f ps at SS (extracted insertion %.1f), top at %.1f after %d root buffers on %d muxes" \
      $bank_target $bank_insertion $top_latest $root_count [llength $top_muxes]]
  }
}

proc slice_bank_pins {} {
  uplevel #0 {
    # bank pins
    # each bank pin is delayed until the bank's registers reach the balanced top within 10 ps
    foreach entry $bank_pins {
      set pin [lindex $entry 0]
      set box [$pin getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 3.0}]]
      set count 0
      while {[bank_arrival $pin] + $bank_insertion < $target - 10.0} {
        insert_buffer -buffer_cell BUFx4$primary_suffix -load_pins [list [sta_pin $pin]] -location $location \
          -buffer_name clock_bank_ -net_name clock_bank_net_
        incr count
        if {$count > 40} {
          utl::error FLW 76 "[[$pin getInst] getName] stays early after $count buffers"
        }
      }
      utl::info FLW 77 [format "%s: registers at %.1f ps at SS after %d buffers" [[$pin getInst] getName] \
        [expr {[bank_arrival $pin] + $bank_insertion}] $count]
    }

    slice_phases

    # sram clock buffers at their taps
    # the sram clock step that follows in cts.tcl puts each macro's clock buffer at the macro's pin
    # and reckons 20 ps from its tap to the pin; the slice's encoder and action srams lie up to
    # 200 um from the trees of the registers that feed them, and the wire then hung on the tapped
    # tree net (53 fF on a delay buffer gave 417 ps of slew and put the merge's capture registers
    # 200 ps late); moved to the tap's driver, the buffer drives the wire itself, but the macro's
    # clock came later than the step had reckoned and 396 action sram inputs missed hold, so as
    # the step records each buffer, the step's own choice is kept where it is local and gives the
    # offset, and otherwise the buffer moves to a tap's driver, up the step's candidates, until the
    # estimated offset at FF reaches the step's minimum
    trace add variable offsets write slice_sram_buffer
  }
}

# repeaters from an sram clock buffer to its macro
# a buffer at its tap's driver drives the wire to the macro; beyond 100 um the wire alone took up to
# 376 ps at FF (estimated), so a chain of the largest clock buffer, one every 100 um on the
# straight line, carries it; each call first takes out the chain of an earlier call
proc sram_repeaters {buffer sram_pin} {
  upvar #0 block block dbu dbu clock_buffers clock_buffers
  set net [$sram_pin getNet]
  while {[set driver [net_driver $net]] ne "NULL" && [string match sram_repeater_* [[$driver getInst] getName]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    $sram_pin disconnect
    $sram_pin connect $input
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  lassign [$buffer getLocation] x0 y0
  set box [$sram_pin getBBox]
  set x1 [expr {[$box xMin] - 2 * $dbu}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set count [expr {int(floor(double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu / 100.0))}]
  set master [[ord::get_db] findMaster [lindex $clock_buffers end]]
  for {set i 1} {$i <= $count} {incr i} {
    set repeater [odb::dbInst_create $block $master sram_repeater_[$buffer getName]_$i]
    set output [odb::dbNet_create $block sram_repeater_net_[$buffer getName]_$i]
    $output setSigType CLOCK
    [$repeater findITerm A] connect [$sram_pin getNet]
    $sram_pin disconnect
    [$repeater findITerm Y] connect $output
    $sram_pin connect $output
    # the chain is built from the buffer outward, so repeater i stands i/(count+1) of the way
    $repeater setLocation [expr {int($x0 + ($x1 - $x0) * $i / double($count + 1))}] \
      [expr {int($y0 + ($y1 - $y0) * $i / double($count + 1))}]
    $repeater setPlacementStatus PLACED
  }
}

proc slice_sram_buffer {name1 name2 op} {
  upvar #0 offsets offsets block block dbu dbu candidates candidates registers registers \
    sram_pin sram_pin minimum_offset minimum_offset
  if {[llength $offsets] == 0} {
    return
  }
  set buffer [$block findInst sram_clock_[expr {[llength $offsets] - 1}]]
  set input [$buffer findITerm A]
  # the macro's own output reaches its address in the encoders' loop, and other macros are no
  # registers here
  set flops {}
  foreach register $registers {
    if {![[[$register getInst] getMaster] isBlock]} {
      lappend flops $register
    }
  }
  proc offset_now {} {
    upvar 1 sram_pin sram_pin flops flops
    estimate_parasitics -placement
    set sram_arrival [get_property [sta_pin $sram_pin] arrival_min_rise]
    set arrivals [lmap register $flops {get_property [sta_pin $register] arrival_min_rise}]
    return [expr {[tcl::mathfunc::min {*}$arrivals] - $sram_arrival}]
  }

  # the step's own choice stands where its tap's driver lies within 60 um of the buffer, since
  # the wire then adds little to the tapped net (the encoders' macros, whose far taps gave
  # offsets down to -198.8 ps and a 376 ps wire to one clock pin)
  set options {}
  set original [$input getNet]
  set original_place [$buffer getLocation]
  lassign [[[net_driver $original] getInst] getLocation] x y
  if {abs($x - [lindex $original_place 0]) + abs($y - [lindex $original_place 1]) <= 60 * $dbu} {
    lappend options [list $original $original_place]
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set net [lindex $candidate 0]
    lassign [[[net_driver $net] getInst] getLocation] x y
    lappend options [list $net [list [expr {$x + 2 * $dbu}] $y]]
  }
  set best ""
  foreach option $options {
    lassign $option net place
    $input disconnect
    $input connect $net
    $buffer setLocation {*}$place
    sram_repeaters $buffer $sram_pin
    set offset [offset_now]
    if {$best eq "" || $offset > [lindex $best 2]} {
      set best [list $net $place $offset]
    }
    if {$offset >= $minimum_offset} {
      break
    }
  }
  lassign $best net place offset
  $input disconnect
  $input connect $net
  $buffer setLocation {*}$place
  sram_repeaters $buffer $sram_pin
  lset offsets end 1 [$net getName]
  utl::info FLW 86 [format "%s clocked from %s, buffer %s, offset %.1f ps at FF" \
    [[$sram_pin getInst] getName] [$net getName] \
    [expr {$place eq $original_place ? "at the macro" : "at the tap's driver"}] $offset]
}

proc slice_figures {} {
  uplevel #0 {
    # the clock muxes are kept as they are through this stage's repairs and released for the route
    # stage, whose repair of the test-mode nets buffers test_mode and its inverse at their inputs
    # and stops with an error at a load that must not be touched; their outputs are clock nets,
    # which repair leaves alone
    foreach inst [$block getInsts] {
      if {[regexp {^u_clock_mux_} [$inst getName]]} {
        $inst setDoNotTouch 0
      }
    }

    # bank registers against the top's, from each bank pin and the bank's own extracted insertion
    foreach corner {slow fast} side {max min} {
      set insertion [bank_insertion $corner mean]
      foreach entry $bank_pins {
        set pin [sta_pin [lindex $entry 0]]
        set arrival [get_property $pin arrival_${side}_rise]
        lappend lines [format "%s %s: pin %.1f ps, registers %.1f ps" [get_full_name $pin] $corner \
          $arrival [expr {$arrival + $insertion}]]
      }
    }
  }
}

# test-mode phases
# in the test modes each domain's mux passes its phase from the ring instead of clk, over a path of
# its own, and the tree below the mux is the same; the top's mux stands at the clock port and the
# banks' in the band below them, so the top's phase came to its mux 167 ps later, relative to clk,
# than bank 0's (slice-final-1), the top's registers lay that much later on the banks' in shift,
# and the top-to-bank paths missed setup by 123 ps at the 1 ns phase step; each bank's phase input
# therefore takes delay buffers until its phase trails its clk at the mux output by what the top's
# does, within 10 ps
# the phase's arrival is taken with test_mode high and the ring's clock buffers released, where the
# phase is data launched by the ring flops on clk, and the muxes' clk inputs cut
proc phase_excess {muxes} {
  set outputs [lmap mux $muxes {sta_pin [$mux findITerm Y]}]
  estimate_parasitics -placement
  set clocked [lmap pin $outputs {get_property $pin arrival_max_rise}]
  set test_mode [get_ports test_mode]
  set phase_buffers [lmap domain {top bank0 bank1 bank2 bank3} {get_pins *u_clock_buffer_${domain}*/Y}]
  unset_case_analysis $test_mode
  set_case_analysis 1 $test_mode
  foreach pin $phase_buffers {
    unset_case_analysis $pin
  }
  set cells [lmap pin $outputs {get_cells -of_objects $pin}]
  foreach cell $cells {
    set_disable_timing -from A1 -to Y $cell
  }
  set phased [lmap pin $outputs {get_property $pin arrival_max_rise}]
  foreach cell $cells {
    unset_disable_timing -from A1 -to Y $cell
  }
  foreach pin $phase_buffers {
    set_case_analysis 0 $pin
  }
  unset_case_analysis $test_mode
  set_case_analysis 0 $test_mode
  return [lmap clock $clocked phase $phased {expr {$phase - $clock}}]
}

# a delay buffer stands beside its mux, except the first one on a phase net that comes from the ring
# over more than 100 um, which stands halfway along it: bank 0's phase runs 167 um from its ring
# buffer to its mux, and with the first buffer beside the mux that wire read 0.323 ns of slew at SS
# in sign-off (slice-final-4) against 0.32, since the functional constraints hold the phase at 0 and
# no repair sees the net
proc phase_buffer_location {mux} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [lmap value [$mux getLocation] {expr {double($value) / $dbu}}]
  set net [[$mux findITerm B1] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *u_clock_buffer_* [[$iterm getInst] getName]]} {
      set source [lmap value [[$iterm getInst] getLocation] {expr {double($value) / $dbu}}]
      set length [expr {abs([lindex $source 0] - [lindex $location 0]) + abs([lindex $source 1] - [lindex $location 1])}]
      if {$length > 100.0} {
        set location [lmap a $source b $location {expr {($a + $b) / 2.0}}]
      }
    }
  }
  return $location
}

# the top's phase net runs from its ring buffer to the top's mux at the clock port and on to the
# port scan_phase beside it; routed as a signal it took 131 um of M2 with 34.9 fF at FF, and gave
# 0.371 ns of slew at SS at the mux (slice-final-6) against 0.32, since no repair sees the net; so a
# repeater stands halfway along a net of over 100 um, as on the banks' phase nets, and drives the mux
# and the port (the ring buffer is dont_touch, so the nets are joined by hand)
proc top_phase_repeater {mux} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$mux findITerm B1] getNet]
  set source [net_driver_any $net]
  set ring_buffer [$source getInst]
  if {![string match *u_clock_buffer_top* [$ring_buffer getName]]} {
    utl::error FLW 132 "the top's phase net [$net getName] is driven by [$ring_buffer getName]"
  }
  set from [$ring_buffer getLocation]
  set to [$mux getLocation]
  set length [expr {double(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $dbu}]
  if {$length <= 100.0} {
    utl::info FLW 133 [format "the top's phase net spans %.1f um and takes no repeater" $length]
    return
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4$::primary_suffix] clock_phase_top]
  set feed [odb::dbNet_create $block clock_phase_top_net]
  set touch [$ring_buffer isDoNotTouch]
  $ring_buffer setDoNotTouch 0
  $source disconnect
  $source connect $feed
  $ring_buffer setDoNotTouch $touch
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $net
  $repeater setLocation [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]
  $repeater setPlacementStatus PLACED
  utl::info FLW 133 [format "the top's phase net spans %.1f um and takes a repeater halfway" $length]
}

# phase nets as clock nets
# the phase nets from the ring buffers to the muxes carry the test-mode clocks, so they are routed
# on the clock layers (M4 and up) and estimated at global route as the clock nets are; a scratch
# global route of slice-final-6's tree database with the top's phase net so marked put its long run
# on M4 in place of M2
proc phase_net_types {muxes} {
  set count 0
  foreach mux $muxes {
    set net [[$mux findITerm B1] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      $net setSigType CLOCK
      incr count
      set driver [[net_driver_any $net] getInst]
      if {[string match *u_clock_buffer_* [$driver getName]]} {
        break
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 134 "phase net [$net getName] is driven by [$driver getName], not a buffer"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  utl::info FLW 135 "$count phase nets marked as clock nets"
}

proc slice_phases {} {
  uplevel #0 {
    set phase_muxes {}
    foreach domain {top bank0 bank1 bank2 bank3} {
      lappend phase_muxes [$block findInst u_clock_mux_$domain.u_select]
    }
    top_phase_repeater [lindex $phase_muxes 0]
    set excess [phase_excess $phase_muxes]
    utl::info FLW 82 [format "phase after clk at the muxes before balance: %s ps" \
      [join [lmap value $excess {format %.1f $value}] ", "]]
    # the banks are delayed together, each by as many buffers as its measured gain calls for
    set gains [lrepeat [llength $phase_muxes] 20.0]
    set phase_count 0
    for {set pass 0} {$pass < 8} {incr pass} {
      set top_excess [lindex $excess 0]
      set counts [lrepeat [llength $phase_muxes] 0]
      for {set index 1} {$index < [llength $phase_muxes]} {incr index} {
        set deficit [expr {$top_excess - [lindex $excess $index]}]
        if {$deficit > 10.0} {
          lset counts $index [expr {max(1, int(0.8 * $deficit / [lindex $gains $index]))}]
        }
      }
      if {[tcl::mathop::+ {*}$counts] == 0} {
        break
      }
      for {set index 1} {$index < [llength $phase_muxes]} {incr index} {
        set mux [lindex $phase_muxes $index]
        for {set i 0} {$i < [lindex $counts $index]} {incr i} {
          insert_buffer -buffer_cell BUFx4$primary_suffix -load_pins [list [sta_pin [$mux findITerm B1]]] \
            -location [phase_buffer_location $mux] -buffer_name clock_phase_ -net_name clock_phase_net_
          incr phase_count
        }
      }
      set previous $excess
      set excess [phase_excess $phase_muxes]
      for {set index 1} {$index < [llength $phase_muxes]} {incr index} {
        set count [lindex $counts $index]
        if {$count > 0} {
          lset gains $index [expr {max(([lindex $excess $index] - [lindex $previous $index]) / $count, 5.0)}]
        }
      }
    }
    set top_excess [lindex $excess 0]
    foreach value [lrange $excess 1 end] mux [lrange $phase_muxes 1 end] {
      if {$value < $top_excess - 10.0} {
        utl::error FLW 83 [format "%s's phase stays %.1f ps early after %d buffers" [$mux getName] \
          [expr {$top_excess - $value}] $phase_count]
      }
    }
    utl::info FLW 84 [format "phase after clk at the muxes after %d buffers: %s ps" $phase_count \
      [join [lmap value $excess {format %.1f $value}] ", "]]
    phase_net_types $phase_muxes
  }
}
