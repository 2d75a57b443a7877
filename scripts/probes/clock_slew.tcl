# Probe: clock-pin slew at TT on a stage database, placement parasitics.
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat [cell_libraries TT $::vt_tags] $macro_libs] { read_liberty $lib }
read_db $::env(PROBE_DB)
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set over 0
set total 0
set worst 0
set by_driver [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master] && ![string match ICG* $master]} continue
  set pin [get_pins [$inst getName]/CLK]
  set slew [get_property $pin slew_max]
  incr total
  if {$slew > $worst} { set worst $slew; set worst_pin [$inst getName] }
  if {$slew > 60.0} {
    incr over
    set net [[$inst findITerm CLK] getNet]
    set drv [$net getFirstOutput]
    set dname [expr {$drv eq "NULL" ? "port" : "[[$drv getInst] getName] [[[$drv getInst] getMaster] getName] fanout [llength [$net getITerms]]"}]
    dict incr by_driver $dname
  }
}
puts [format "clock pins %d, over 60 ps %d, worst %.1f ps at %s" $total $over $worst $worst_pin]
set rows {}
dict for {d n} $by_driver { lappend rows [list $n $d] }
foreach r [lrange [lsort -integer -decreasing -index 0 $rows] 0 29] { puts "  $r" }
