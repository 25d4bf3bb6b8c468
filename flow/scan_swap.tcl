source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
read_physical_views
read_libraries slow
read_verilog $build_dir/1_synth.v
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]

# flops to swap
# the shift ring makes the test clocks and the scan enable sample drives the scan enable, so
# neither is scanned
set plain_flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master]} {
    continue
  }
  if {[string match *scan_enable_sample* [$inst getName]]
      || [string match *shift_ring* [$inst getName]]} {
    lappend unscanned $inst
  } elseif {[regexp {^DFFHQNx\d+_} $master]} {
    lappend plain_flops $inst
  } else {
    utl::error FLW 20 "[$inst getName] is a $master, which has no scan twin"
  }
}

# scan enable and shift input
# shift inputs stay low until the chains are stitched after placement
if {[llength $plain_flops] > 0} {
  set scan_enable [$block findNet scan_enable]
  if {$scan_enable eq "NULL"} {
    utl::error FLW 21 "no net scan_enable in $level"
  }
  set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie]
  set shift_low [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $shift_low
}

# swap
# SDFH has the pins of DFFHQN and SE and SI besides, so each flop is made anew under its own name
foreach flop $plain_flops {
  set name [$flop getName]
  regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 22 "no SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $shift_low
}

utl::info FLW 23 "[llength $plain_flops] flops swapped for SDFH, [llength $unscanned] left unscanned"
foreach inst $unscanned {
  utl::info FLW 24 "unscanned [$inst getName] ([[$inst getMaster] getName])"
}

source $flow_dir/report.tcl
report_stage 1_scan
save_stage 1_scan
