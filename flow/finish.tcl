source [file join [file dirname [info script]] common.tcl]
source $flow_dir/report.tcl
load_stage 5_eco

# the stage report counts cells before fill, since filler would swamp its counts and areas
report_stage 6_final

# fill
# every row is filled for the deck, with plain filler of each threshold voltage's implant, since
# decap would put M1 over the routed wires
# the slice's large empty regions, the notch among them, which the specification gives to decap,
# took 8.9 million plain fillers and more memory than the machine has (32 GB when the run was
# killed), so there decap cells of up to 1.188 um come first; the slice routes nothing on M1
set fill_cells {}
if {$level eq "acl_slice"} {
  foreach vt $vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
      lappend fill_cells ${name}_ASAP7_75t_[string map {VT {}} $vt]
    }
  }
}
foreach vt $vts {
  foreach name {FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_[string map {VT {}} $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose

# supplies
global_connect
check_supplies

# final database and views
# written from the routed database as read, since extraction would drop the router's patches
save_stage 6_final
write_def $build_dir/6_final.def

# netlist without the cells that have no logic, whose models the simulators lack
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/6_final.v

# gds
# KLayout streams the DEF with the platform's layer map and merges the kit's cell layouts, so the
# cells stay instances, and the srams, which have no layout, stay empty cells that sign-off takes
# as black boxes
# the technology file names its LEFs relative to the DEF's folder, or the vias are lost
set layout_tech $build_dir/6_final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $layout_tech \
  --lef-files $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$block_lefs --reference-dir $build_dir
set cell_layouts [lmap vt $vts {
  string cat $platform_dir/gds/asap7sc7p5t_28_ [string map {VT {}} $vt] _220121a.gds
}]
foreach block $blocks {
  lappend cell_layouts [file dirname $build_dir]/$block/6_final.gds
}
exec env GDS_ALLOW_EMPTY=fakeram klayout -zz -rd design_name=$level \
  -rd in_def=$build_dir/6_final.def -rd in_files=[join $cell_layouts] -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds -rd tech_file=$layout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
utl::info FLW 80 "$build_dir/6_final.gds written"
