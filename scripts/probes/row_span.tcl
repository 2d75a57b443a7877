# Probe: bounding box of each entry row's registers (the loads of its clock gate) on a stage database.
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
  if {![string match {u_entries.g_row*u_row_gate.u_cell} [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set xs {}; set ys {}
  set mask_ys {}; set other_ys {}
  foreach it [$net getITerms] {
    set i [$it getInst]
    if {$i eq $inst} continue
    lassign [$i getLocation] x y
    set y [expr {$y / 1000.0}]; set x [expr {$x / 1000.0}]
    lappend xs $x; lappend ys $y
    if {[string match *mask* [$i getName]]} { lappend mask_ys $y } else { lappend other_ys $y }
  }
  set xs [lsort -real $xs]; set ys [lsort -real $ys]
  set mm [lsort -real $mask_ys]; set oo [lsort -real $other_ys]
  set med_m [lindex $mm [expr {[llength $mm]/2}]]
  set med_o [lindex $oo [expr {[llength $oo]/2}]]
  lappend spans [format "%-40s n %3d x %6.1f-%6.1f y %6.1f-%6.1f  median y mask %6.1f (%d) other %6.1f (%d)" [$inst getName] [llength $xs] [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] $med_m [llength $mm] $med_o [llength $oo]]
}
foreach s [lrange [lsort $spans] 0 50] { puts $s }
