source flow/common.tcl
read_checkpoint grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_antennas

# DETAILED ROUTE
# FLOW_DROUTE_ITERATIONS bounds the router's passes, for a first layout that is still congested.
set droute_iterations 64
if {[info exists ::env(FLOW_DROUTE_ITERATIONS)]} {
  set droute_iterations $::env(FLOW_DROUTE_ITERATIONS)
}
puts "detailed route from [clock format [clock seconds] -format %T]"
detailed_route -output_drc [stage_file route drc.rpt] \
  -droute_end_iter $droute_iterations \
  -verbose 1
puts "detailed route done at [clock format [clock seconds] -format %T]"
# The routed database is kept before fill. The first fill of layout_second failed and took three
# hours of routing with it.
write_db [stage_file route ${design_name}_routed.odb]
check_antennas -report_file [stage_file route antenna.rpt]

# FILL
# Each flavour needs fillers of its own implant, and decap cells placed after routing can short to
# the wires, so only the fillers of the list go in, in every flavour.
set fill_masters {}
foreach cell $fill_cells {
  if {[string match DECAP* $cell]} {
    continue
  }
  foreach tag $vt_tags {
    lappend fill_masters [regsub {_[A-Z]+$} $cell "_$tag"]
  }
}
filler_placement $fill_masters
global_connect
check_placement

write_checkpoint route
