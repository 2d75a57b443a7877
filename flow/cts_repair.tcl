source flow/common.tcl
# REPAIR AFTER THE TREE
# Run by flow/cts.tcl in a session of its own, on the tree that it wrote.
read_libraries {slow fast}
read_db [stage_file cts tree.odb]
set ::clock_tree_built 1
read_sdc [stage_file cts tree.sdc]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_model $route_adjustments
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# The relinked scan inputs load flops' outputs that the placement's repair never saw, and in layout_second
# they broke the slew limit by up to 1.15 ns, so the design rules are repaired again first.
puts "repair from [clock format [clock seconds] -format %T]"
repair_design
repair_timing -setup -repair_tns 20 -max_iterations 300
repair_hold $hold_margin
detailed_placement
check_placement
puts "repair done at [clock format [clock seconds] -format %T]"

# REPORTS
estimate_parasitics -placement
report_clock_skew > [stage_file cts skew.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [stage_file cts setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [stage_file cts hold.rpt]
report_checks -path_delay min_max -group_path_count 1 -format end
report_tns
report_design_area

write_checkpoint cts

# CONSTRAINTS FOR LATER STAGES
# The port budgets now name reference registers near the mean arrival. Later stages read this copy,
# because measuring the arrivals of 9,000 registers again takes most of an hour.
write_sdc -no_timestamp [stage_file cts $design_name.sdc]
