# Probe: further detailed-routing passes on a routed database (before fill), to see whether the router
# goes on from its wires or starts again. PROBE_DB is read, PROBE_PASSES passes run, PROBE_OUT is written.
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(PROBE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "nets with wires: $routed"
puts "detailed route from [clock format [clock seconds] -format %T]"
detailed_route -output_drc $::env(PROBE_OUT).drc.rpt -droute_end_iter [expr {$::env(PROBE_PASSES) - 1}] -verbose 1
puts "detailed route done at [clock format [clock seconds] -format %T]"
write_db $::env(PROBE_OUT).odb
