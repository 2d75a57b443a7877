# Probe: standard-cell area share per bin on a stage database (free area only, macros and halos excluded).
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set bin 20.0
set nx 9
set ny 11
for {set i 0} {$i < $nx} {incr i} { for {set j 0} {$j < $ny} {incr j} { set cell($i,$j) 0.0; set blocked($i,$j) 0.0 } }
# Blocked area is counted on a 1 um raster, so overlapping halos count once.
proc add_box {arr x0 y0 x1 y1} {
  upvar $arr a
  global bin nx ny
  for {set i [expr {int($x0/$bin)}]} {$i <= min($nx-1, int($x1/$bin))} {incr i} {
    for {set j [expr {int($y0/$bin)}]} {$j <= min($ny-1, int($y1/$bin))} {incr j} {
      set ox [expr {max(0.0, min($x1, ($i+1)*$bin) - max($x0, $i*$bin))}]
      set oy [expr {max(0.0, min($y1, ($j+1)*$bin) - max($y0, $j*$bin))}]
      set a($i,$j) [expr {$a($i,$j) + $ox*$oy}]
    }
  }
}
set raster [dict create]
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set b [$inst getBBox]
  set x0 [expr {[$b xMin]/1000.0}]; set y0 [expr {[$b yMin]/1000.0}]
  set x1 [expr {[$b xMax]/1000.0}]; set y1 [expr {[$b yMax]/1000.0}]
  if {[$m isBlock]} {
    for {set x [expr {int(floor($x0-2))}]} {$x < int(ceil($x1+2))} {incr x} {
      for {set y [expr {int(floor($y0-2))}]} {$y < int(ceil($y1+2))} {incr y} {
        dict set raster "$x,$y" 1
      }
    }
  } elseif {![string match TAP* [$m getName]] && ![string match FILL* [$m getName]]} {
    add_box cell $x0 $y0 $x1 $y1
  }
}
foreach key [dict keys $raster] {
  lassign [split $key ,] x y
  set i [expr {int($x/$bin)}]
  set j [expr {int($y/$bin)}]
  if {$i < $nx && $j < $ny && $x >= 0 && $y >= 0} {
    set blocked($i,$j) [expr {$blocked($i,$j) + 1.0}]
  }
}
puts "cell area share of free area per 20 um bin (row = y from top, column = x)"
for {set j [expr {$ny-1}]} {$j >= 0} {incr j -1} {
  set line [format "y %3d " [expr {int($j*$bin)}]]
  for {set i 0} {$i < $nx} {incr i} {
    set free [expr {$bin*$bin - $blocked($i,$j)}]
    if {$free < 40} { append line "   -- " } else { append line [format " %4.0f%%" [expr {100.0*$cell($i,$j)/$free}]] }
  }
  puts $line
}
