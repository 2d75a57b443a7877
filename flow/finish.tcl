source flow/common.tcl
read_checkpoint reroute
set ::clock_tree_built 1
# The tree stage wrote the constraints with the port budgets resolved. Measuring the arrivals of
# 9,000 registers again would take most of an hour.
read_sdc [stage_file cts $design_name.sdc]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# NET NAMES
# A SPEF reader takes name:N for a node of instance "name", so a net that shares its name with an
# instance loses its parasitics. The macro tree's group and tap nets did in layout_thirteenth's global
# routing stage (STA-1652), so such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# DATABASE AND NETLIST
# The database and the DEF are written before extraction, which drops the router's patches.
write_checkpoint final
write_def [stage_file final $design_name.def]
write_verilog [stage_file final $design_name.v]
write_verilog -include_pwr_gnd [stage_file final ${design_name}_power.v]
write_abstract_lef -bloat_occupied_layers [stage_file final $design_name.lef]

# PARASITICS
# The kit has one set of extraction rules, so every corner reads this one SPEF.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file final $design_name.spef]
read_spef [stage_file final $design_name.spef]

# REPORTS AT THE SLOW CORNER
report_checks -path_delay min_max -group_path_count 20 -format full_clock_expanded > [stage_file final timing.rpt]
report_checks -path_delay min_max -group_path_count 1 -format end
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_file final electrical.rpt]
report_power
report_design_area
