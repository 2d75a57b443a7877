source flow/settings.tcl

# A Tcl snippet in FLOW_OVERRIDE replaces settings, to show a failing case.
if {[info exists ::env(FLOW_OVERRIDE)]} {
  eval $::env(FLOW_OVERRIDE)
}

read_db $build_dir/place/$design_name.odb
set block [ord::get_db_block]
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

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die [$block getDieArea]

# OUTLINE AND UTILIZATION
set ratio [expr {$core_height / $core_width}]
verdict aspect [expr {abs($ratio - $aspect) <= 0.01}] "core $core_width x $core_height um, height over width [format %.3f $ratio], target $aspect"

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan/$design_name.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start [expr {$used / ($core_width * $core_height)}]
verdict utilization [expr {abs($start - $utilization) <= 0.01}] "synthesized cells and macros fill [format %.1f [expr {100 * $start}]]% of the core at the floorplan, target [format %.0f [expr {100 * $utilization}]]%"

# MACROS
set bank_x {}
set bank_y {}
set lane_y {}
set ok 1
set detail {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  if {![$inst isFixed]} {
    set ok 0
    lappend detail "[$inst getName] not fixed"
  }
  regexp {(\d+)\D*$} [$inst getName] -> index
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x128"} {
    set wanted [expr {$index % 2 == 0 ? "MY" : "R0"}]
    dict set bank_x [expr {$index % 4}] [microns [$box xMin]]
    dict set bank_y $index [microns [$box yMin]]
  } else {
    set wanted [expr {$index % 2 == 0 ? "R0" : "MY"}]
    dict set lane_y $index [microns [$box yMin]]
  }
  if {$orient ne $wanted} {
    set ok 0
    lappend detail "[$inst getName] is $orient, wanted $wanted"
  }
}
foreach index {0 1 2 3} {
  if {[dict get $bank_y $index] <= [dict get $bank_y [expr {$index + 4}]]} {
    set ok 0
    lappend detail "bank $index not above bank [expr {$index + 4}]"
  }
}
set array_top [expr {[dict get $bank_y 0] + 84.0}]
foreach index {0 1 2 3 4 5 6 7} {
  if {[dict get $lane_y $index] < $array_top} {
    set ok 0
    lappend detail "entry RAM $index not above the array"
  }
}
verdict macro_orientation $ok [expr {$ok ? "banks in mirrored pairs, entry RAMs in back-to-back pairs above the array" : [join $detail ", "]}]

set channel_a [expr {[dict get $bank_x 1] - [dict get $bank_x 0] - 16.72}]
set channel_b [expr {[dict get $bank_x 3] - [dict get $bank_x 2] - 16.72}]
set strip [expr {[microns [$core xMax]] - [dict get $bank_x 3] - 16.72}]
verdict channels [expr {min($channel_a, $channel_b) >= 10.0 && $strip >= 12.0}] \
  "bank channels [format %.2f $channel_a] and [format %.2f $channel_b] um (at least 10), east strip [format %.2f $strip] um (at least 12)"

# KEEP-OUTS
set halo [expr {round($macro_halo * [$block getDefUnits])}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep $boxes {
    lassign $keep x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside the $macro_halo um halos of [llength $boxes] macros"

set covered 0
foreach keep $boxes {
  lassign $keep x0 y0 x1 y1
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      incr covered
      break
    }
  }
}
verdict halo_blockages [expr {$covered == [llength $boxes]}] "$covered of [llength $boxes] macro halos under a hard placement blockage"

# PIN SIDES
set sides {
  west {st0_* st1_* ld0_* ld1_* sb_empty}
  east {fill_* evict_* own_* snp_*}
  north {ahb_* fabric_clk fabric_rst_n}
  south {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set die_middle_y [expr {[microns [$die yMax]] / 2}]
set die_middle_x [expr {[microns [$die xMax]] / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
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
  if {$edge ne $side} {
    lappend misplaced "$name on '$edge', wanted '$side'"
  } elseif {[regexp {^st[01]_} $name] && $y < $die_middle_y} {
    lappend misplaced "$name in the lower half of the west edge"
  } elseif {[regexp {^ld[01]_} $name] && $y > $die_middle_y} {
    lappend misplaced "$name in the upper half of the west edge"
  } elseif {[string match ahb_* $name] && $x > $die_middle_x} {
    lappend misplaced "$name in the east half of the north edge"
  } elseif {$name eq "core_clk" && abs($x - $die_middle_x) > 5} {
    lappend misplaced "core_clk [format %.1f [expr {$x - $die_middle_x}]] um from the centre of the south edge"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "[llength [$block getBTerms]] ports on their edges"}]

# SCAN CHAINS
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst getFirstInput]
    if {[[$inst getMaster] getName] ne "" && [string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Repair puts buffers into the chains, so a chain is traced through them.
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend found {*}[chain_loads [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

set on_chain {}
set lengths {}
set problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set last ""
  set length 0
  set ends_at_port 0
  while {1} {
    set next ""
    foreach load [chain_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} {
        set next $object
      } elseif {$object eq "scan_out\[$chain\]"} {
        set ends_at_port 1
      }
    }
    if {$next eq "" || [dict exists $on_chain $next]} {
      break
    }
    dict set on_chain $next $chain
    incr length
    set last $next
    dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {!$ends_at_port} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict size $clocks] != 1} {
    lappend problems "chain $chain mixes [dict keys $clocks]"
  }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    lappend problems "chain $chain ends on synchronizer [$last getName]"
  }
  lappend lengths [list $chain [lindex [dict keys $clocks] 0] $length]
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    incr unchained
  }
}
if {$unchained} {
  lappend problems "$unchained scan flops on no chain"
}
verdict scan_chains [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems ", "] : "$scan_chains chains, [dict size $on_chain] flops, each chain in one clock domain"}]

set core_lengths {}
foreach entry $lengths {
  if {[lindex $entry 1] eq "core_clk"} {
    lappend core_lengths [lindex $entry 2]
  }
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
verdict scan_balance [expr {$longest <= 1.10 * $shortest}] "[llength $core_lengths] core chains of $shortest to $longest flops (within 10%)"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layers_ok [expr {$top_signal_layer eq "M7" && [lindex [split $signal_layers -] 1] eq "M7" && [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel] <= $top_level}]
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr above
    }
  }
}
verdict routing_layers [expr {$layers_ok && $above == 0}] "signals $signal_layers, clocks $clock_layers, $above signal shapes above $top_signal_layer"

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
verdict slvt_share [expr {$share <= $max_slvt_share}] "$slvt of $cells cells are SLVT ([format %.1f [expr {100 * $share}]]%, at most [expr {100 * $max_slvt_share}]%)"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
