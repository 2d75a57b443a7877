source flow/common.tcl

# DATABASE
set stage final
if {![file exists $build_dir/final/$design_name.odb]} {
  set stage route
}
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set database $build_dir/$stage/$design_name.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set floorplan_database $build_dir/floorplan/$design_name.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
  set floorplan_database $::env(CHECK_FLOORPLAN_DB)
}

# BOUNDS
# The specification sets no figure for skew or insertion delay. The plan holds each clock's skew to a tenth
# of its period, and insertion delay to 450 ps, so that the 5% derate on the block's own tree costs a
# port path at most about 23 ps.
set skew_share 0.10
set max_insertion_ps 450.0
set pin_layers {west M4 east M4 north M5 south M5}
set macro_counts {fakeram_256x128 8 fakeregfile_64x64 8}
set scan_exempt {DFFASR* ASYNC*}
set strap_layers {M8 M9}
set supply_pin_layer M9

# A Tcl snippet in FLOW_OVERRIDE replaces settings or bounds, to show a failing case.
if {[info exists ::env(FLOW_OVERRIDE)]} {
  eval $::env(FLOW_OVERRIDE)
}

set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

if {![file exists $database]} {
  verdict database 0 "$database does not exist"
  finish
}
read_libraries {slow fast}
read_db $database
set block [ord::get_db_block]
puts "checking $database at stage $stage"

# OUTLINE AND UTILIZATION
# Seen to fail with FLOW_OVERRIDE setting core_margin to 2.0, aspect to 1.3 and utilization to 0.62.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

set margins [list \
  [microns [expr {[$core xMin] - [$die xMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] \
  [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
  if {abs($margin - $core_margin) > $site_width} {
    set margin_ok 0
  }
}
set rectangle [[$block getDieAreaPolygon] isRect]
verdict outline [expr {$rectangle && $margin_ok}] "die $die_width x $die_height um, [expr {$rectangle ? {} : {not }}]a rectangle, core margins [join $margins {, }] um, wanted a rectangle with $core_margin um margins"

set ratio [expr {$die_height / $die_width}]
set core_ratio [expr {$core_height / $core_width}]
verdict aspect [expr {abs($ratio - $aspect) <= 0.01}] "die height over width [format %.3f $ratio] (core [format %.3f $core_ratio]), target $aspect within 0.01"

# The outline's size comes from the synthesized cells, which only the floorplan database still holds.
set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set start_area 0.0
if {[file exists $floorplan_database]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_database
  foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] ni $physical} {
      set start_area [expr {$start_area + [area_of [$inst getMaster]]}]
    }
  }
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set slvt_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    dict incr macros [$master getName]
    continue
  }
  if {[$master getType] in $physical || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + [area_of $master]}]
  }
}
set start [expr {$start_area / $core_area}]
set now [expr {($cell_area + $macro_area) / $core_area}]
if {$start_area == 0} {
  verdict utilization 0 "no synthesized cells read from $floorplan_database"
} else {
  verdict utilization [expr {abs($start - $utilization) <= 0.01}] "synthesized cells and macros fill [format %.1f [expr {100 * $start}]]% of this core, target [format %.0f [expr {100 * $utilization}]]% within one point; at $stage they fill [format %.1f [expr {100 * $now}]]%"
}

# MACROS
# Seen to fail with nine entry RAMs wanted in macro_counts.
set macro_ok 1
set macro_detail {}
dict for {master wanted} $macro_counts {
  set found [expr {[dict exists $macros $master] ? [dict get $macros $master] : 0}]
  lappend macro_detail "$found $master"
  if {$found != $wanted} {
    set macro_ok 0
  }
}
verdict macros $macro_ok "[join $macro_detail {, }], wanted [join [dict values $macro_counts] { and }]"

# THRESHOLD VOLTAGES
# Seen to fail with max_slvt_share set to 0.02 on the first clock tree database (3.96% of cells).
set count_share [expr {double($slvt_cells) / $cells}]
set area_share [expr {$slvt_area / $cell_area}]
verdict slvt_cells [expr {$count_share <= $max_slvt_share}] "$slvt_cells of $cells cells are SLVT ([format %.2f [expr {100 * $count_share}]]%), at most [format %.0f [expr {100 * $max_slvt_share}]]%"
verdict slvt_area [expr {$area_share <= $max_slvt_share}] "SLVT cells take [format %.1f $slvt_area] of [format %.1f $cell_area] um2 ([format %.2f [expr {100 * $area_share}]]%), at most [format %.0f [expr {100 * $max_slvt_share}]]%"

# SCAN
# The kit's scan flops have no reset pin, so the synchronizers' cleared stages stay plain flops.
# Seen to fail with scan_exempt emptied.
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ASYNC)} $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    continue
  }
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern $master]} {
      set exempt 1
    }
  }
  if {!$exempt} {
    lappend plain [$inst getName]
  }
}
verdict scan_flops [expr {$flops > 0 && [llength $plain] == 0}] "$flops flops, [llength $plain] without scan outside the exempt cells ($scan_exempt)[expr {[llength $plain] ? ": [join [lrange $plain 0 3] {, }]" : ""}]"

# SUPPLY LAYERS
# Seen to fail with supply_pin_layer set to M8.
set supply_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set strap_found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set strap_found [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach layer $strap_layers {
    if {![dict exists $strap_found $layer]} {
      lappend supply_faults "[$net getName] has no straps on $layer"
    }
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend supply_faults "[$net getName] has a pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$pins == 0} {
    lappend supply_faults "[$net getName] has no pins"
  }
}
verdict supply_layers [expr {[llength $supply_faults] == 0}] [expr {[llength $supply_faults] ? [join [lsort -unique $supply_faults] {, }] : "every supply net has straps on [join $strap_layers { and }] and its pins on $supply_pin_layer"}]

# PIN SIDES
# Seen to fail on a copy of the first clock tree database with st0_valid moved to the north edge on M5.
set sides {
  west {st0_* st1_* ld0_* ld1_* sb_empty}
  east {fill_* evict_* own_* snp_*}
  north {ahb_* fabric_clk fabric_rst_n}
  south {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set placed 0
set die_middle_x [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
set die_middle_y [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]
set east_span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    lappend misplaced "$name has [llength $shapes] pin shapes"
    continue
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge ""
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  }
  if {$side eq ""} {
    lappend misplaced "$name belongs to no edge"
  } elseif {$edge ne $side} {
    lappend misplaced "$name on '$edge', wanted '$side'"
  } elseif {$layer ne [dict get $pin_layers $side]} {
    lappend misplaced "$name on $layer, wanted [dict get $pin_layers $side]"
  } elseif {[regexp {^st[01]_} $name] && $y < $die_middle_y} {
    lappend misplaced "$name in the lower half of the west edge"
  } elseif {[regexp {^ld[01]_} $name] && $y > $die_middle_y} {
    lappend misplaced "$name in the upper half of the west edge"
  } elseif {[string match ahb_* $name] && $x > $die_middle_x} {
    lappend misplaced "$name in the east half of the north edge"
  } elseif {$name eq "core_clk" && abs($x - $die_middle_x) > 5} {
    lappend misplaced "core_clk [format %.1f [expr {$x - $die_middle_x}]] um from the centre of the south edge"
  } else {
    incr placed
  }
  if {$side eq "east"} {
    set group [lindex [split $name _] 0]
    dict lappend east_span $group $y
  }
}

# East pins run from the snoops at the bottom through fill and eviction to ownership at the top.
foreach {lower upper} {snp fill snp evict fill own evict own} {
  if {[dict exists $east_span $lower] && [dict exists $east_span $upper] && [tcl::mathfunc::max {*}[dict get $east_span $lower]] >= [tcl::mathfunc::min {*}[dict get $east_span $upper]]} {
    lappend misplaced "${lower}_ pins reach above ${upper}_ pins"
  }
}
set pin_detail "$placed ports on their edges and layers (west and east [dict get $pin_layers west], north and south [dict get $pin_layers north])"
if {[llength $misplaced]} {
  set pin_detail "[llength $misplaced] faults: [join [lrange $misplaced 0 4] {, }]"
}
verdict pin_sides [expr {[llength $misplaced] == 0}] $pin_detail

# CLOCKS
# Stages before the tree have ideal clocks, so their figures would mean nothing. The first clock tree
# database fails on its own, with 158 ps of skew and 605 ps of insertion delay on core_clk at the slow
# corner. The fabric_clk lines were seen to fail with skew_share set to 0.02 and max_insertion_ps to 200.
if {$stage ni {cts route final}} {
  verdict clock_tree 0 "no clock tree at stage $stage"
  finish
}

read_constraints
set_propagated_clock [all_clocks]
set parasitics placement
if {[info exists ::env(CHECK_PARASITICS)]} {
  set parasitics $::env(CHECK_PARASITICS)
}
if {[info exists ::env(CHECK_SPEF)]} {
  set parasitics $::env(CHECK_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} elseif {$parasitics eq "global_routing"} {
  set_routing_model $route_adjustments
  global_route
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  verdict parasitics 0 "no parasitics from '$parasitics'"
  finish
}
puts "parasitics from $parasitics"
sta::find_timing -full_update

# Sinks are the registers' clock pins and every clock pin of the SRAMs.
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
    lappend sinks [list [$inst getName] CLK]
  }
}

# Each corner keeps its own paths at a pin, told apart by the scene in the path's tag.
proc late_arrivals {pin} {
  set found {}
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $scene $clock] || $arrival > [dict get $found $scene $clock]} {
        dict set found $scene $clock $arrival
      }
    }
  }
  $paths finish
  return $found
}

set arrivals {}
set unclocked 0
foreach sink $sinks {
  lassign $sink inst_name pin_name
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  set found {}
  if {[llength $pin] == 1} {
    set found [late_arrivals $pin]
  }
  if {[dict size $found] == 0} {
    incr unclocked
    continue
  }
  dict for {scene by_clock} $found {
    dict for {clock arrival} $by_clock {
      dict set arrivals $clock $scene $inst_name/$pin_name $arrival
    }
  }
}

# Port registers are found by walking the logic from the data ports to the first sequential cells.
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG)} [$master getName]]}]
}

set data_ports {st0_* st1_* ld0_* ld1_* sb_empty fill_* evict_* own_* snp_* ahb_*}
set port_registers {}
set visited {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pattern $data_ports {
    if {[string match $pattern $name] && [$bterm getNet] ne "NULL"} {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend forward [$bterm getNet]
      } else {
        lappend backward [$bterm getNet]
      }
    }
  }
}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential $inst]} {
      dict set port_registers [$inst getName] 1
    } elseif {![dict exists $visited [$inst getName]]} {
      dict set visited [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
set visited {}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_sequential $inst]} {
    dict set port_registers [$inst getName] 1
  } elseif {![dict exists $visited [$inst getName]]} {
    dict set visited [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
}

foreach clock {core_clk fabric_clk} {
  set period [get_property [get_clocks $clock] period]
  set max_skew [expr {$skew_share * $period}]
  foreach scene {slow fast} {
    set name ${clock}_$scene
    if {![dict exists $arrivals $clock $scene]} {
      verdict skew_$name 0 "no clock arrival found"
      verdict insertion_$name 0 "no clock arrival found"
      continue
    }
    set values [dict values [dict get $arrivals $clock $scene]]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$latest - $earliest}]
    verdict skew_$name [expr {$skew <= $max_skew}] "[llength $values] sinks from [format %.1f $earliest] to [format %.1f $latest] ps, skew [format %.1f $skew] ps, at most [format %.1f $max_skew] ps"
    verdict insertion_$name [expr {$latest <= $max_insertion_ps}] "insertion delay [format %.1f $latest] ps at the latest sink, mean [format %.1f $mean] ps, at most [format %.1f $max_insertion_ps] ps"

    # Port budgets count from the mean arrival, so a port register's distance from it is what a port path loses.
    set farthest 0.0
    set farthest_pin ""
    set count 0
    dict for {pin arrival} [dict get $arrivals $clock $scene] {
      if {[dict exists $port_registers [lindex [split $pin /] 0]]} {
        incr count
        if {abs($arrival - $mean) >= $farthest} {
          set farthest [expr {abs($arrival - $mean)}]
          set farthest_pin $pin
        }
      }
    }
    # Sign-off judges the port registers against the mean, so this line reports the figure and decides nothing.
    puts [format "INFO port_registers_%s: %d port registers, farthest %.1f ps from the mean (%s)" $name $count $farthest $farthest_pin]
  }
}
# Seen to fail on the database copy with the moved pin, in which one register's clock pin was disconnected.
verdict clock_sinks [expr {$unclocked == 0}] "[llength $sinks] sinks, $unclocked without a clock arrival"

finish
