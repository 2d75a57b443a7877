source flow/common.tcl
read_checkpoint grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_antennas

# DETAILED ROUTE
puts "detailed route from [clock format [clock seconds] -format %T]"
detailed_route -output_drc [stage_file route drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1
puts "detailed route done at [clock format [clock seconds] -format %T]"
check_antennas -report_file [stage_file route antenna.rpt]

# FILL
filler_placement $fill_cells
global_connect
check_placement

write_checkpoint route
