source flow/common.tcl
read_checkpoint place {slow fast}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wires at the mean of all layers, and the tree is routed on M5.
set_wire_rc -clock -layer $clock_layer

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net now and join a register leaf afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -repair_clock_nets

# MACRO CLOCK BUFFERS
# Each macro clock pin gets a buffer of its own beside the pin, driven from the net that feeds the nearest
# leaf buffer of the ungated register tree. Hung on a leaf net, the pins of the entry RAMs saw the clock
# 150 ps after their registers through long wires, and hold repair then filled their input paths.
proc from_clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

set leaves {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || ![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set drives_flops 0
  foreach iterm [[$output getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [from_clock_port [[$inst findITerm A] getNet]]} {
    lappend leaves $inst
  }
}
puts "[llength $leaves] leaf buffers of core_clk for [llength $macro_clock_pins] macro clock pins"

set macro_clock_buffer_offset [ord::microns_to_dbu 4.0]
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    $buffer setLocation [expr {$x - $macro_clock_buffer_offset}] $y
  } else {
    $buffer setLocation [expr {$x + $macro_clock_buffer_offset}] $y
  }
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean arrival at the registers once the tree exists.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
puts "constraints from [clock format [clock seconds] -format %T]"
read_constraints
puts "constraints read at [clock format [clock seconds] -format %T]"
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# REPAIR
repair_clock_nets
detailed_placement
estimate_parasitics -placement
puts "repair from [clock format [clock seconds] -format %T]"
repair_timing -setup -repair_tns 20 -max_iterations 300
repair_timing -hold -hold_margin $hold_margin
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
