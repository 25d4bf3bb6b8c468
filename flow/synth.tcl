yosys -import
source [file join [file dirname [info script]] common.tcl]

# liberty at the slow corner
# ABC reads no compressed Liberty, so the kit's files are unpacked under the build folder
file mkdir $build_dir/lib $build_dir/reports
set libs {}
foreach lib [cell_libs slow] {
  set plain $build_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $plain
  } else {
    file copy -force $lib $plain.lib
    set plain $plain.lib
  }
  lappend libs $plain
}
set liberty_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set dont_use_args [concat {*}[lmap cell $synth_dont_use {list -dont_use $cell}]]
foreach lib [concat $libs $sram_libs] {
  read_liberty -lib $lib
}

# elaborate
# hardened blocks of the level stay black boxes, and lose the parameters that elaboration gives
# their instances, which the netlist readers of the later stages refuse
set blackbox_args [concat {*}[lmap block $blocks {list --blackboxed-module $block}]]
read_slang --top $level --ignore-assertions -j $thread_count {*}$blackbox_args {*}$::env(RTL_FILES)
hierarchy -check -top $level
foreach block $blocks {
  set dump [tee -q -s result.string dump t:$block]
  foreach name [lsort -unique [lmap {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {set name}]] {
    setparam -unset $name t:$block
  }
}
setattr -set keep 1 $level/w:scan_enable

# generic synthesis
# adders stay generic gates for the last ABC run to map, since the kit's full-adder map and
# synth's own ABC run give slower logic at this size
synth -top $level -flatten -noabc

# register names
# flops take their RTL register names before later passes merge the wire names, because the
# scan swap finds the unscanned flops by name
yosys rename -wire {t:$_*DFF*}
opt -purge

# flops and logic
dfflibmap -liberty $build_dir/lib/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib {*}$dont_use_args
opt
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints
abc -D $::env(CLOCK_PERIOD) -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped
tee -o $build_dir/reports/1_synth_stat.txt stat {*}$liberty_args

# cells, flops and area by threshold voltage
set summary [list "$level 1_synth"]
set total [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF* t:SDF*] 0]
lappend summary "cells $total, flops $flops"
foreach vt {L R SL} {
  set count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$vt] 0]
  set stat [tee -q -s result.string stat {*}$liberty_args t:*_ASAP7_75t_$vt]
  regexp {Chip area[^:]*:\s+([0-9.]+)} $stat -> area
  lappend summary [format "  %-3s %6d cells %5.1f%%  %8.1f um2" $vt $count \
    [expr {$total ? 100.0 * $count / $total : 0}] $area]
}
set report [open $build_dir/reports/1_synth.rpt w]
puts $report [join $summary \n]
close $report
log [join $summary \n]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
