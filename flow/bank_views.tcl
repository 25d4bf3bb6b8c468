source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count

if {$level ne "acl_bank"} {
  utl::error FLW 70 "bank views are written with LEVEL=acl_bank, not $level"
}
set view $::env(VIEW)
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir

# latest database
set databases {}
foreach path [glob -nocomplain $build_dir/\[2-9\]_*.odb] {
  lappend databases [list [file mtime $path] $path]
}
if {[llength $databases] == 0} {
  utl::error FLW 71 "no acl_bank database from the floorplan on in $build_dir"
}
set database [lindex [lsort -integer -index 0 $databases] end 1]
utl::info FLW 72 "writing the $view view from $database"

# abstract
# Each layer that the bank uses is obstructed over its whole area, so the top crosses it on M7
# alone.
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $views_dir/acl_bank.lef
  exit
}

# timing model
# One corner a session, because with several loaded the fast model takes the slow
# clock-to-output.
set corner_process [dict merge {typical TT} $corner_process]
if {![dict exists $corner_process $view]} {
  utl::error FLW 73 "VIEW is lef or one of [dict keys $corner_process], not $view"
}
read_libraries $view
read_db $database
source /opt/signoff/sdc.tcl

# stage reached
set block [ord::get_db_block]
set placed 0
set routed 0
set tree_built 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isPlaced] && ![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set placed 1
  }
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $tree_built

# constraints without port drivers
# write_timing_model counts an input's driving cell into every arc from it, which the top's
# own drivers would then count again, so the constraints are read with that command disabled.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints

# parasitics
set_parasitics_model
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$placed} {
  estimate_parasitics -placement
}

write_timing_model -library_name acl_bank_$view -cell_name acl_bank $views_dir/acl_bank_$view.lib
utl::info FLW 74 [format "acl_bank_%s.lib written, placed %d, routed %d, clock tree %d" \
  $view $placed $routed $tree_built]
