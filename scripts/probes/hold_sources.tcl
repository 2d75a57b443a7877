# Probe: where the hold buffers in a window of a stage database take their data from. Each buffer is
# followed back through buffers to the first driver that is not one: a port, a flop (by name without its
# index) or another gate. PROBE_DB is the database; PROBE_WINDOW the window in um (x0 y0 x1 y1). The
# count of hold buffers in each 20 um bin of the core comes first.
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(PROBE_DB)
lassign $::env(PROBE_WINDOW) wx0 wy0 wx1 wy1
set block [ord::get_db_block]
array set kinds {}
set total 0
set micron [$block getDbUnitsPerMicron]
array set bins {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set key "[expr {int($x / (20 * $micron))}],[expr {int($y / (20 * $micron))}]"
    if {![info exists bins($key)]} { set bins($key) 0 }
    incr bins($key)
  }
}
puts "hold buffers per 20 um bin, rows from the top, columns from x = 0"
for {set j 10} {$j >= 0} {incr j -1} {
  set row [format "%3d " [expr {$j * 20}]]
  for {set i 0} {$i < 9} {incr i} {
    append row [format "%6d" [expr {[info exists bins($i,$j)] ? $bins($i,$j) : 0}]]
  }
  puts $row
}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $wx0 * $micron || $x > $wx1 * $micron || $y < $wy0 * $micron || $y > $wy1 * $micron} continue
  incr total
  set cur $inst
  set kind ""
  for {set step 0} {$step < 40} {incr step} {
    set in [$cur findITerm A]
    if {$in eq "NULL"} { set kind "driver [[$cur getMaster] getName]"; break }
    set net [$in getNet]
    if {[llength [$net getBTerms]] > 0} { set kind "port"; break }
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
    if {$drv eq ""} { set kind "no driver"; break }
    set m [[$drv getMaster] getName]
    if {[string match BUF* $m] || [string match HB* $m]} { set cur $drv; continue }
    if {[string match *DFF* $m] || [string match SDF* $m]} { set kind "flop [regsub {\[.*} [$drv getName] {}]"; break }
    set kind "gate"; break
  }
  if {![info exists kinds($kind)]} { set kinds($kind) 0 }
  incr kinds($kind)
}
puts "hold buffers in the window $::env(PROBE_WINDOW): $total"
foreach k [lsort [array names kinds]] { puts "  $kinds($k) $k" }
