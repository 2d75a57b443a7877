source flow/common.tcl
read_checkpoint cts {slow fast}
set ::clock_tree_built 1
# The tree stage wrote the constraints with the port budgets resolved. Measuring the arrivals of
# 9,000 registers again would take most of an hour.
read_sdc [stage_file cts $design_name.sdc]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# The first run overflowed where the macros' pins stand inside gcells that the macros block, and the
# rip-up passes ran for an hour, so the router stops after ten and detailed routing takes the rest.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file [stage_file route congestion.rpt] -verbose
estimate_parasitics -global_routing
report_checks -path_delay min_max -group_path_count 1 -format end
report_tns

# REPAIR AFTER GLOBAL ROUTE
puts "repair from [clock format [clock seconds] -format %T]"
repair_timing -setup -repair_tns 100 -max_iterations 500
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file [stage_file route congestion_repaired.rpt]
estimate_parasitics -global_routing
puts "repair done at [clock format [clock seconds] -format %T]"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [stage_file route grt_setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [stage_file route grt_hold.rpt]
report_checks -path_delay min_max -group_path_count 1 -format end
report_tns
write_checkpoint grt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_antennas

# DETAILED ROUTE
puts "detailed route from [clock format [clock seconds] -format %T]"
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer \
  -output_drc [stage_file route drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1
puts "detailed route done at [clock format [clock seconds] -format %T]"
check_antennas -report_file [stage_file route antenna.rpt]

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_checkpoint route
