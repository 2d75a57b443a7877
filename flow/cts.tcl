source flow/common.tcl
read_checkpoint place {slow fast}
read_constraints
set_routing_model $route_adjustments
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

# REGISTER TREE DELAY
# The tree builder delays the ungated register tree to match the gated branches with a chain of delay
# buffers at its root. In cts_third the chain overshot, and the ungated registers saw the clock 60 ps after
# the median gated one, which gated-to-ungated hold paths paid for. Buffers come off the end of the chain
# until the two medians are within half a buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest arrival of the rising core_clk edge at a pin at the slow corner, in ps
proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  sta::with_output_to_variable text [list report_arrival -scene slow $name]
  set latest ""
  foreach {match late} [regexp -all -inline {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {$latest eq ""} {
    error "no core_clk arrival at $name: $text"
  }
  return $latest
}

# Each register's clock net leads up to the port either through a clock gate or not
proc gated_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc median_arrivals {sample_step} {
  set arrivals {0 {} 1 {}}
  set kind_of_net [dict create]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [incr count] % $sample_step} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {![dict exists $kind_of_net $net]} {
      dict set kind_of_net $net [gated_clock $net]
    }
    set gated [dict get $kind_of_net $net]
    if {$gated eq ""} {
      continue
    }
    if {[catch {pin_arrival $clock_pin} arrival]} {
      continue
    }
    dict lappend arrivals $gated $arrival
  }
  set medians {}
  foreach gated {0 1} {
    set values [lsort -real [dict get $arrivals $gated]]
    if {[llength $values] == 0} {
      error "no arrivals measured for gated = $gated"
    }
    lappend medians [lindex $values [expr {[llength $values] / 2}]]
  }
  return $medians
}

set register_root [$block findInst clkbuf_regs_0_core_clk]
set delay_chain {}
if {$register_root ne "NULL"} {
  set driver [[[$register_root findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
    lappend delay_chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}
lassign [median_arrivals 7] ungated_median gated_median
puts [format "median clock arrival: ungated %.1f ps, gated %.1f ps, %d delay buffers" \
  $ungated_median $gated_median [llength $delay_chain]]
if {[llength $delay_chain] > 0} {
  set chain_delay [expr {[pin_arrival [$register_root findITerm A]] \
    - [pin_arrival [[lindex $delay_chain end] findITerm A]]}]
  set buffer_delay [expr {$chain_delay / [llength $delay_chain]}]
  set excess [expr {round(($ungated_median - $gated_median) / $buffer_delay)}]
  set excess [expr {max(0, min($excess, [llength $delay_chain]))}]
  foreach buffer [lrange $delay_chain 0 [expr {$excess - 1}]] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
  lassign [median_arrivals 7] ungated_median gated_median
  puts [format "removed %d of %d delay buffers (%.1f ps each): ungated %.1f ps, gated %.1f ps" \
    $excess [llength $delay_chain] $buffer_delay $ungated_median $gated_median]
}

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
# Placement parasitics price a long clock branch well short of its routed length. A macro buffer's
# first tap is the input net of the nearest leaf whose driver stands within macro_tap_reach of the
# macro pin, measured along the axes; the nearest leaf of all stands in where no such leaf exists. In
# layout_eighth, where the nearest leaf alone decided, the lanes east of lane 0 all hung on one level-3
# net, and global routing put lanes 5 to 7 97 ps later than placement had.
set macro_tap_reach [ord::microns_to_dbu 50.0]
proc leaf_feed_distance {leaf x y} {
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}
set macro_leaf [dict create]
set near_feeds 0
set index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
    if {$distance < $best_distance && [leaf_feed_distance $leaf $x $y] <= $macro_tap_reach} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $nearest
  } else {
    incr near_feeds
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  dict set macro_leaf $buffer $best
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
puts "macro clock buffers fed from a leaf input within reach: $near_feeds of [llength $macro_clock_pins]"
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by location before the tree, so neighbours often hang on different leaves and
# every such link needed hold buffers. Each chain keeps its flops, and its flops are regrouped by leaf,
# leaves in order of their first flop in the old chain. A synchronizer's second stage stays behind its first.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return "NULL"
}

# The output port's own buffers move to the new chain end. A buffer that also drives logic stays on its
# flop, or that logic would read another register (the equivalence check caught this in layout_second).
proc scan_tail_sink {port} {
  set sink $port
  set net [$port getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

set relinked 0
set chain_report [open [stage_file cts chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set flops {}
  while {[set flop [scan_successor $net]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail_sink [scan_tail_sink $port_out]

  set units {}
  set unit_of_leaf [dict create]
  set leaves {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set unit [list $flop]
    if {[string match $sync_first_stage [$flop getName]]} {
      incr index
      lappend unit [lindex $flops $index]
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $unit_of_leaf $leaf]} {
      lappend leaves $leaf
      dict set unit_of_leaf $leaf {}
    }
    dict lappend unit_of_leaf $leaf $unit
  }
  set order {}
  foreach leaf $leaves {
    foreach unit [dict get $unit_of_leaf $leaf] {
      lappend order {*}$unit
    }
  }

  set tail_net $net
  set net [[[lindex $flops 0] findITerm SI] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $net} {
      $scan_input disconnect
      $scan_input connect $net
      incr relinked
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$net ne $tail_net} {
    $tail_sink disconnect
    $tail_sink connect $net
  }
  puts $chain_report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $chain_report
puts "scan inputs relinked: $relinked"

# Buffers left driving nothing after the relink
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "unloaded buffers removed: $removed"

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean arrival at the registers once the tree exists.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
puts "constraints from [clock format [clock seconds] -format %T]"
read_constraints
puts "constraints read at [clock format [clock seconds] -format %T]"
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# CLOCK NET REPAIR
# Buffering long clock wires moves arrivals, so it comes before the macro taps are chosen.
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK TAPS
# Fed from a leaf's input net, the banks saw the clock 107 to 136 ps after the fill registers that feed
# them, and hold repair filled those paths at the macro pins. Each macro buffer moves up the tree to the
# tap that brings its pin closest to macro_lead ahead of the registers on its leaf. Flop to macro paths
# give up that much setup, and macro to macro paths lose nothing.
set macro_lead 25.0
# Placement parasitics price a high tap's long branch well short of its routed length. On the row trial
# all fifteen buffers but one climbed to one level-1 net 95 um by 117 um wide; global routing then put the
# east banks' clock pins 141 ps later than placement had, 165 ps behind their registers, and hold at
# the bank inputs missed by 175 ps. A tap is taken only if its driver stands within macro_tap_reach of
# the buffer, measured along the axes.
set retapped 0
dict for {buffer leaf} $macro_leaf {
  set macro_pin [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set macro_pin $iterm
    }
  }
  set register_pin ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set register_pin $iterm
      break
    }
  }
  set tap [[$buffer findITerm A] getNet]
  set tap_driver [$tap getFirstOutput]
  set through [expr {[pin_arrival $macro_pin] - [pin_arrival $tap_driver]}]
  set target [expr {[pin_arrival $register_pin] - $macro_lead}]
  set best $tap
  set best_error [expr {abs([pin_arrival $tap_driver] + $through - $target)}]
  set net $tap
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    set upper_driver [$net getFirstOutput]
    if {$upper_driver eq "NULL"} {
      break
    }
    lassign [[$upper_driver getInst] getLocation] driver_x driver_y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y) > $macro_tap_reach} {
      break
    }
    set error [expr {abs([pin_arrival $upper_driver] + $through - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne $tap} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    incr retapped
  }
}
puts "macro clock buffers moved up the tree: $retapped of [dict size $macro_leaf]"
dict for {buffer leaf} $macro_leaf {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  puts "[$buffer getName] tapped from [[$driver getInst] getName]"
}
estimate_parasitics -placement

# REPAIR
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
