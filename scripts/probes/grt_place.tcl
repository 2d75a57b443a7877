# Probe: global route of a placed database before the clock tree, with the flow's track reserves.
# Clock nets are left out (made special), since before the tree each is one net to every sink.
# PROBE_ITERATIONS sets the rip-up passes; PROBE_OUT names the congestion report.
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set clock_pins {CLK clk rclk wclk GCLK}
set skipped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  foreach it [$net getITerms] {
    if {[[$it getMTerm] getName] in $clock_pins} {
      $net setSpecial
      incr skipped
      break
    }
  }
}
puts "clock nets left out: $skipped"
set_routing_model $route_adjustments
set iterations 3
if {[info exists ::env(PROBE_ITERATIONS)]} { set iterations $::env(PROBE_ITERATIONS) }
global_route -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $::env(PROBE_OUT) -verbose
