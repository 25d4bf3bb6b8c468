set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count $::env(THREADS)

# threshold voltages
# the first one named gives the flops, ties, taps and clock buffers
set vts {LVT RVT SLVT}
set primary_suffix _ASAP7_75t_[string map {VT {}} [lindex $vts 0]]
set tap_cell TAPCELL$primary_suffix
set tie_low_cell TIELOx1$primary_suffix
set tie_high_cell TIEHIx1$primary_suffix
set buffer_cell BUFx2$primary_suffix

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan swap and the RTL
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set synth_dont_use [concat $dont_use SDF*]

# routing layers by level
set top_routing_layer [dict get {acl_bank M6 acl_slice M7} $level]

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
set sram_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $platform_dir/lib/NLDM/$master.lib
}

# hardened blocks of the level
# each block's own flow writes its views under its build folder, a LEF and a Liberty file a corner
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : {}}]
set block_lefs {}
foreach block $blocks {
  lappend block_lefs [file dirname $build_dir]/$block/views/$block.lef
}

proc block_libs {corner} {
  set libs {}
  foreach block $::blocks {
    lappend libs [file dirname $::build_dir]/$block/views/${block}_$corner.lib
  }
  return $libs
}

# corners
# the SRAMs have one typical view, which serves every corner
set corner_process {slow SS fast FF}

proc cell_libs {corner} {
  global platform_dir vts corner_process
  set process [dict get $corner_process $corner]
  set libs {}
  foreach vt $vts {
    lappend libs \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  return $libs
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::sram_lefs $::block_lefs] {
    read_lef $lef
  }
}

# standard cells are read first, so that their units (ps, fF) are the session's
proc read_libraries {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $::sram_libs [block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {stage {corners slow}} {
  set_thread_count $::thread_count
  read_libraries $corners
  read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# constraints
# OpenSTA only warns of an object that a constraint names and the design lacks, so these
# warnings are caught and made an error
proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  if {![file exists $sdc]} {
    utl::error FLW 1 "constraints $sdc not found"
  }
  # port budgets count from the mean clock arrival, which the sign-off's helpers give
  source /opt/signoff/sdc.tcl
  tee -variable sdc_log [list read_sdc $sdc]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    utl::error FLW 2 "[llength $unmatched] objects in $sdc match nothing:\n[join $unmatched \n]"
  }
  tee -variable setup_log {check_setup -verbose}
  if {[string trim $setup_log] ne ""} {
    utl::error FLW 3 "check_setup reports problems in $sdc:\n$setup_log"
  }
}

# clock wire estimate by level
# Placement estimates of the clock come from set_wire_rc -clock. Extraction of routed slice-final-2
# gave its long clock nets, sparse on M4 and M5, 0.08 to 0.10 fF/um, about half of M5's 0.1716
# (19 to 22 ohm/um, as M5), and with M5's figures the top's register arrivals read 891.7 ps at
# placement against 730.8 extracted at SS, where the tree step balances them to the banks. With
# 0.085 fF/um and 0.020 ohm/um the placement estimate of the same tree came within 2 percent of the
# extraction. The bank keeps M5's figures, with which its tree was built and signed off; its
# estimates read its clock 1.2 times slow (611.8 against 510.3 ps), the same for all its registers,
# and the top takes the bank's extracted insertion from its views.
set clock_wire_rc [dict get {
  acl_bank {-layer M5}
  acl_slice {-resistance 0.0200 -capacitance 0.085}
} $level]

proc set_parasitics_model {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock {*}$::clock_wire_rc
  set_routing_layers -signal M2-$::top_routing_layer -clock M4-$::top_routing_layer
}

# legality checks
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }

  set problems {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set b [$other getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems] > 0} {
    utl::error FLW 4 "illegal macros:\n[join $problems \n]"
  }
  utl::info FLW 5 "[llength $macros] macros legal"
}

# the grid check takes about half a minute a net, so stages that add cells but leave the grid
# alone pass no nets
proc check_supplies {{grid_nets {VDD VSS}}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 6 "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }
  foreach net $grid_nets {
    check_power_grid -net $net
  }
  utl::info FLW 7 "every supply pin connected"
}
