source [file join [file dirname [info script]] common.tcl]

# abstract of a level whose outline is not a rectangle
# write_abstract_lef obstructs every layer over the die's bounding box, which for the slice's L
# takes in the notch, so the chip could place and route nothing there and could reach the key pins
# on the notch's inner edges only through an obstruction. Each obstruction that covers the whole
# bounding box is replaced here by the outline's own rectangles, so that the abstract obstructs the
# L alone and leaves the notch to the chip. A rectangular die keeps the abstract as written.
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set lef $views_dir/$level.lef
set database $build_dir/6_final.odb
foreach path [list $lef $database] {
  if {![file exists $path]} {
    utl::error FLW 160 "abstract: no $path"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline corners, without the closing repeat of the first
set vector [[$block getDieAreaPolygon] getPoints]
set points {}
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
if {[llength $points] <= 4} {
  utl::info FLW 161 "abstract: $level is a rectangle, $lef kept as written"
  exit
}

# the outline cut into horizontal slabs at each corner's y: in each slab the vertical edges that
# span it bound the intervals inside the outline, taken in pairs from the left
set edges {}
set ys {}
foreach a $points b [concat [lrange $points 1 end] [list [lindex $points 0]]] {
  lassign $a ax ay
  lassign $b bx by
  if {$ax == $bx && $ay != $by} {
    lappend edges [list $ax [expr {min($ay, $by)}] [expr {max($ay, $by)}]]
  } elseif {$ay != $by} {
    utl::error FLW 162 "abstract: outline edge ($ax $ay) to ($bx $by) is not rectilinear"
  }
  lappend ys $ay
}
set ys [lsort -integer -unique $ys]
set rects {}
foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set xs {}
  foreach edge $edges {
    lassign $edge x bottom top
    if {$bottom < $middle && $middle < $top} {
      lappend xs $x
    }
  }
  set xs [lsort -integer $xs]
  if {[llength $xs] % 2} {
    utl::error FLW 163 "abstract: an odd number of edges cross y = [expr {$middle / $dbu}] um"
  }
  foreach {left right} $xs {
    lappend rects [list $left $low $right $high]
  }
}
set area 0
foreach rect $rects {
  lassign $rect x0 y0 x1 y1
  incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
}
set die [$block getDieArea]
utl::info FLW 164 [format "abstract: outline of %d corners in %d rectangles, %.1f um2 of the %.1f um2 bounding box" \
  [llength $points] [llength $rects] [expr {double($area) / $dbu / $dbu}] \
  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

# obstructions
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set bounding [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set file [open $lef]
set lines [split [read $file] \n]
close $file
set result {}
set in_obstruction 0
set replaced 0
set layers 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s} $line]} {
    incr layers
  } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    set whole 1
    foreach value [list $x0 $y0 $x1 $y1] limit $bounding {
      if {abs($value - $limit) > 0.0005} {
        set whole 0
      }
    }
    if {$whole} {
      foreach rect $rects {
        lappend result "${indent}RECT  [join [lmap value $rect {um $value}] { }] ;"
      }
      incr replaced
      continue
    }
  }
  lappend result $line
}
if {$replaced == 0 || $replaced != $layers} {
  utl::error FLW 165 "abstract: $replaced of $layers obstruction layers cover the bounding box, all expected"
}
set file [open $lef w]
puts -nonewline $file [join $result \n]
close $file
utl::info FLW 166 "abstract: $replaced obstruction layers of $lef cut to the outline"
