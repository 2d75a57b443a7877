# Probe: where the core_clk tree's latency goes, SS, placement parasitics. For each clock gate and for
# the ungated register tree: the delay buffers and tree buffers above it, the latest arrival at its
# clock input, and the median and latest arrival at a sample of its registers.
# PROBE_DB is the database, PROBE_SDC the tree stage's constraints with the port budgets resolved.
source flow/common.tcl
read_libraries
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

proc arrival {name} {
  sta::with_output_to_variable text [list report_arrival $name]
  set latest ""
  foreach {match late} [regexp -all -inline {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  return $latest
}

# Buffers between the clock port and a net, counted by kind
proc ancestry {net} {
  set delays 0
  set buffers 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      incr delays
    } else {
      incr buffers
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return [list $delays $buffers]
}

# Registers below a net, through buffers only
proc sinks_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set found [concat $found [sinks_below [[$inst findITerm Y] getNet]]]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found "[$inst getName]/CLK"
    }
  }
  return $found
}

proc summary {label top_net gate_pin} {
  lassign [ancestry $top_net] delays buffers
  set gate_arrival [expr {$gate_pin eq "" ? "" : [arrival $gate_pin]}]
  set sinks [sinks_below $top_net]
  set step [expr {max(1, [llength $sinks] / 25)}]
  set values {}
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set value [arrival [lindex $sinks $index]]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  if {[llength $values] == 0} {
    puts [format "%-40s no register" $label]
    return
  }
  puts [format "%-40s delays %2d buffers %2d gate %7s sinks %4d median %6.1f latest %6.1f" $label $delays $buffers \
    $gate_arrival [llength $sinks] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL" || $gated_net eq "NULL"} {
    continue
  }
  if {[catch {summary [$inst getName] $gated_net "[$inst getName]/CLK"} message]} {
    puts "[$inst getName]: $::errorInfo"
  }
}
set regs_root [$block findInst clkbuf_regs_0_core_clk]
if {$regs_root ne "NULL"} {
  summary ungated [[$regs_root findITerm Y] getNet] ""
}
