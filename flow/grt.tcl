source flow/common.tcl
# The test-mode hold stage follows the tree and adds only buffers.
read_checkpoint testhold {slow fast}
set ::clock_tree_built 1
# The tree stage wrote the constraints with the port budgets resolved. Measuring the arrivals of
# 9,000 registers again would take most of an hour.
read_sdc [stage_file cts $design_name.sdc]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer

# CLOCK NET RULES
# The tree's nets leave the clock tree stage with double spacing. Global routing then spent its passes
# lifting that rule from a few nets at a time, so the nets take the default rule from the start.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "default rule on $cleared clock nets"

# GLOBAL ROUTE
set_routing_model $route_adjustments
# The first run overflowed where the macros' pins stand inside gcells that the macros block, and the
# rip-up passes ran for an hour, so the router stops after ten and detailed routing takes the rest.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file [stage_file grt congestion.rpt] -verbose
estimate_parasitics -global_routing
report_checks -path_delay min_max -group_path_count 1 -format end
report_tns

# REPAIR AFTER GLOBAL ROUTE
# FLOW_ROUTE_REPAIR=0 leaves all repair after global routing out.
# Routed around congestion, some long nets come out far longer than placement priced them: on the row
# trial a BUFx3 drove 60 fF of routed wire with a 718 ps slew, and the worst setup path lost 238 ps on
# that one net. Slew and capacitance repair on the routed wires took that trial's database from -303 to
# -149 ps in under two minutes.
# The repair itself runs outside an incremental global route, as the OpenROAD flow scripts arrange it,
# and only the legalization after it inside one, so that the router reroutes the moved and new nets
# once. In layout_eighth, design-rule repair run inside an incremental global route did not finish its
# first iteration in two hours at fourteen threads, and the setup repair of a probe run that way on the
# trial's database stopped with an edge usage of 65535 (GRT-0229).
proc legalize_rerouted {report} {
  global_route -start_incremental
  detailed_placement
  check_placement
  global_route -end_incremental -allow_congestion -congestion_report_file [stage_file grt $report]
  estimate_parasitics -global_routing
}
if {![info exists ::env(FLOW_ROUTE_REPAIR)] || $::env(FLOW_ROUTE_REPAIR)} {
  puts "design rule repair from [clock format [clock seconds] -format %T]"
  repair_design
  legalize_rerouted congestion_drv.rpt
  puts "design rule repair done at [clock format [clock seconds] -format %T]"
  report_check_types -max_slew -max_capacitance
  report_tns

  # Bounded, since the row trial's setup repair outside an incremental global route at one thread had
  # not finished its first iteration in an hour.
  puts "repair from [clock format [clock seconds] -format %T]"
  repair_timing -setup -repair_tns 20 -max_iterations 100
  puts "setup repair done at [clock format [clock seconds] -format %T]"
  legalize_rerouted congestion_repaired.rpt
  puts "repair done at [clock format [clock seconds] -format %T]"
  report_worst_slack -min

  # HOLD
  # Routing stretches some clock branches that cross the array, and layout_ninth's sign-off missed hold
  # by up to 188 ps behind load pipe 1's stage-4 tree, as its global route had foretold (-143.6 ps).
  # With the global route's parasitics, each hold buffer reroutes its nets and updates timing before
  # the next endpoint (a stack sample showed FastRoute under updateParasitics inside repairEndHold), and
  # on layout_ninth that repair had not finished its first report interval of 931 endpoints in 21
  # minutes. So the global route's parasitics of every net are written out and read back over placement
  # estimates: the nets that the repair makes or changes are priced by placement, the rest keep their
  # global routes. On layout_ninth's global-route database this repaired 962 endpoints with 2,036
  # buffers in 6 minutes (scripts/probes/grt_repair.tcl, step hold_spef). On layout_tenth's it found
  # 1,368 endpoints (TNS -36.3 ns), took them to -99.4 ps with 4,156 buffers (5% of the cells) and then
  # stopped the stage with RSZ-0060 at the buffer bound. The hold buffer is now HB4xp67, with about
  # twice the delay of BUFx2, so the repair runs unless FLOW_ROUTE_HOLD=0, and a bound reached no
  # longer stops the stage.
  if {![info exists ::env(FLOW_ROUTE_HOLD)] || $::env(FLOW_ROUTE_HOLD)} {
    puts "hold repair from [clock format [clock seconds] -format %T]"
    set spef [stage_file grt global.spef]
    estimate_parasitics -global_routing -spef_file $spef
    estimate_parasitics -placement
    # The estimate writes one file per corner, named after it.
    foreach corner {slow fast} {
      read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
    if {[catch {repair_hold $hold_margin -max_buffer_percent 5} message]} {
      puts "hold repair stopped: $message"
    }
    # In layout_eleventh the legalization inside an incremental global route after this repair stopped
    # the stage with a segmentation fault in GlobalRouter::addDirtyNet, called from the detailed
    # placer, so the hold buffers are legalized alone and the whole design is routed again.
    detailed_placement
    check_placement
    global_route -allow_congestion -congestion_iterations 10 -congestion_report_file [stage_file grt congestion_hold.rpt]
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
      file delete [file rootname $spef]_$corner.spef
    }
    puts "hold repair done at [clock format [clock seconds] -format %T]"

    # DESIGN RULES AFTER THE SECOND ROUTE
    # The second route stretches nets that no repair has seen, and layout_twelfth's sign-off counted
    # 662 pins over the slew limit at SS (417 in layout_eleventh).
    puts "design rule repair from [clock format [clock seconds] -format %T]"
    repair_design
    legalize_rerouted congestion_final.rpt
    puts "design rule repair done at [clock format [clock seconds] -format %T]"
    report_check_types -max_slew -max_capacitance
  }
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [stage_file grt setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [stage_file grt hold.rpt]
report_checks -path_delay min_max -group_path_count 1 -format end
report_tns
write_checkpoint grt
