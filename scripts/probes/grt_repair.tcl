# Probe: the global routing stage's repair on a global-routing database: design rules, then setup, then
# hold, each followed by legalization inside an incremental global route as in flow/grt.tcl, with the
# time each took and the slack after it.
# PROBE_DB is a global-routing database; PROBE_SDC the constraints that its tree stage wrote;
# PROBE_STEPS lists the steps to run, of drv, setup, hold and hold_spef. hold_spef keeps the global route's
# parasitics of every existing net (written out and read back) but prices the nets that the repair makes
# or changes by placement, so that no hold buffer calls the global router.
source flow/common.tcl
read_libraries {slow fast}
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
set_routing_model $route_adjustments
estimate_parasitics -global_routing

proc summary {label} {
  sta::with_output_to_variable setup {report_worst_slack -max}
  sta::with_output_to_variable hold {report_worst_slack -min}
  sta::with_output_to_variable tns {report_tns}
  puts "$label at [clock format [clock seconds] -format %T]: [string trim $setup], [string trim $tns], hold [string trim $hold]"
}
summary "before repair"
foreach step $::env(PROBE_STEPS) {
  switch $step {
    drv { repair_design }
    setup { repair_timing -setup -repair_tns 20 -max_iterations 100 }
    hold { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3 }
    hold_spef {
      set spef [file join $::env(PROBE_OUT) grt.spef]
      estimate_parasitics -global_routing -spef_file $spef
      estimate_parasitics -placement
      # The estimate writes one file per corner, named after it.
      foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
      }
      summary "global-route parasitics read back"
      puts "hold repair from [clock format [clock seconds] -format %T]"
      repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 3
      puts "hold repair done at [clock format [clock seconds] -format %T]"
      summary "after hold repair, placement parasitics on changed nets"
    }
    default { error "unknown step $step" }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  summary "after $step"
}
report_check_types -max_slew -max_capacitance
