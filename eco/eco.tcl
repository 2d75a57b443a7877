source flow/common.tcl
read_libraries
read_db $::env(ECO_BASE)
set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir
set log [open $eco_dir/patch.txt w]
fconfigure $log -buffering line

# Synthesis names a register after one of the wires that it drives. The patch makes drain_write
# equal to the drain's write_pending, so the same flop takes the top-level name there.
set base_register_of {drain_write u_drain.write_pending}

# CELL FUNCTIONS
# Every net is simulated as a word of patterns, one bit a pattern, so a function of the kit's
# Liberty becomes a Tcl expression on words.
proc cell_function {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set text [[get_lib_pins */$master/$pin] function]
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
    set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$&}]]
    set body [regsub -all {\m1\M} $body (-1)]
    proc fn_$master$pin $inputs "expr {$body}"
    set functions($key) [list fn_$master$pin $inputs]
  }
  return $functions($key)
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
}

# The database escapes the brackets of instance names, and the netlist does not.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc register_name {inst_name} {
  return [regsub {\$.*$} [plain_name $inst_name] ""]
}

# SOURCE PATTERNS
# Half of the patterns draw every bus from four shared values, with bit positions taken modulo
# the 34 bits of a line, so that line compares between registers, such as a snoop against every
# entry, hit often enough to be told apart from a constant.
set width 2048
set mask [expr {(1 << $width) - 1}]
expr {srand([expr {[info exists ::env(ECO_SEED)] ? $::env(ECO_SEED) : 20251}])}

proc random_word {} {
  global width mask
  set word 0
  for {set bit 0} {$bit < $width} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * 1073741824)}]
  }
  return [expr {$word & $mask}]
}

set pooled [random_word]

# DIRECTED PATTERNS
# Random patterns almost never give an entry a snoop of its own line in the cycle of a grant for it,
# which is where the snoop's old and new functions part. The upper half of the patterns is split
# into slices, and in the slice of each entry those registers are set to meet.
set entries 42
set slice_width 24
proc force {key slice bits} {
  lappend ::forced($key) $slice [expr {$bits & $slice}]
}
for {set row 0} {$row < $entries} {incr row} {
  set slice [expr {((1 << $slice_width) - 1) << (1024 + $row * $slice_width)}]
  foreach key [list snoop_valid entry_valid\[$row\] u_ownership.grant_valid] {
    force $key $slice $mask
  }
  set generation [random_word]
  force u_ownership.generation $slice $generation
  force u_ownership.grant_generation $slice $generation
  for {set bit 0} {$bit < 6} {incr bit} {
    force u_ownership.grant_entry\[$bit\] $slice [expr {(($row >> $bit) & 1) ? $mask : 0}]
  }
  for {set bit 0} {$bit < 34} {incr bit} {
    set line [random_word]
    force snoop_line\[$bit\] $slice $line
    force entry_line\[[expr {$row * 34 + $bit}]\] $slice $line
  }
}

# The random patterns come in three parts, with a one in a half, an eighth and seven eighths of
# them, so that wide ANDs and ORs of registers (a counter at its end) also switch.
set sparse [expr {((1 << 341) - 1) << 341}]
set dense [expr {((1 << 342) - 1) << 682}]

proc source_value {key} {
  global sources pool pooled mask sparse dense
  if {[info exists sources($key)]} {
    return $sources($key)
  }
  lassign [list [random_word] [random_word] [random_word]] first second third
  set value [expr {($first & ~$sparse & ~$dense) | ($first & $second & $third & $sparse) | (($first | $second | $third) & $dense)}]
  if {[regexp {^(.*)\[(\d+)\]$} $key -> bus index]} {
    if {![info exists pool(select,$bus)]} {
      set pool(select,$bus) [list [random_word] [random_word]]
    }
    lassign $pool(select,$bus) first second
    set position [expr {$index % 34}]
    set shared 0
    foreach group {0 1 2 3} {
      if {![info exists pool($group,$position)]} {
        set pool($group,$position) [random_word]
      }
      set chosen [expr {(($group & 1) ? $first : ~$first) & (($group & 2) ? $second : ~$second)}]
      set shared [expr {$shared | ($chosen & $pool($group,$position))}]
    }
    set value [expr {(($shared & $pooled) | ($value & ~$pooled)) & $mask}]
  }
  if {[info exists ::forced($key)]} {
    foreach {slice bits} $::forced($key) {
      set value [expr {($value & ~$slice) | ($bits & $slice)}]
    }
  }
  set sources($key) $value
  return $value
}

proc sequential_output {register pin} {
  set state [source_value $register]
  if {[string match QN* $pin]} {
    return [expr {~$state & $::mask}]
  }
  return $state
}

# BASE NETLIST
proc base_value {net} {
  global base_values
  if {[info exists base_values($net)]} {
    return $base_values($net)
  }
  set value 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set value [source_value [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set value [source_value [plain_name [$inst getName]]/$pin]
    } elseif {[is_sequential $master]} {
      set value [sequential_output [register_name [$inst getName]] $pin]
    } else {
      lassign [cell_function $master $pin] function inputs
      set arguments {}
      foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        lappend arguments [expr {$input_net eq "NULL" ? 0 : [base_value $input_net]}]
      }
      set value [expr {[$function {*}$arguments] & $::mask}]
    }
  }
  set base_values($net) $value
  return $value
}

# ECO NETLIST
# The synthesized netlist is read as text. Yosys writes one pin a line, and a bus of a macro pin
# as a list from its highest bit.
set eco_masters [dict create]
set channel [open [stage_file synth $design_name.v]]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low port]} {
    if {$high eq ""} {
      set eco_port($port) $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        set eco_port($port\[$bit\]) $direction
      }
    }
  } elseif {[regexp {^\s*(\w+)\s+\\?(\S+)\s+\($} $line -> master inst]} {
    dict set eco_masters $inst $master
  } elseif {[regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin connection]} {
    set nets {}
    foreach item [split [string trim $connection "{} "] ,] {
      lappend nets [string trimleft [string trim $item] \\]
    }
    if {[llength $nets] == 1} {
      set pins [list $pin]
    } else {
      set pins {}
      for {set bit [expr {[llength $nets] - 1}]} {$bit >= 0} {incr bit -1} {
        lappend pins $pin\[$bit\]
      }
    }
    foreach pin_name $pins net $nets {
      dict set eco_pins($inst) $pin_name $net
    }
  }
}
close $channel

# Drivers of the ECO nets, from the Liberty directions
dict for {inst master} $eco_masters {
  dict for {pin net} $eco_pins($inst) {
    set mterm [[$db findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "ECO cell $inst: $master has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set eco_driver($net) [list $inst $pin]
    }
  }
}
puts $log "ECO netlist: [dict size $eco_masters] cells"

proc eco_register {inst} {
  set name [register_name $inst]
  if {[dict exists $::base_register_of $name]} {
    return [dict get $::base_register_of $name]
  }
  return $name
}

proc eco_value {net} {
  global eco_values eco_driver eco_masters eco_pins eco_port
  if {[info exists eco_values($net)]} {
    return $eco_values($net)
  }
  set value 0
  if {[info exists eco_port($net)] && $eco_port($net) eq "input"} {
    set value [source_value $net]
  } elseif {[info exists eco_driver($net)]} {
    lassign $eco_driver($net) inst pin
    set master [dict get $eco_masters $inst]
    if {[[$::db findMaster $master] isBlock]} {
      set value [source_value $inst/$pin]
    } elseif {[is_sequential $master]} {
      set value [sequential_output [eco_register $inst] $pin]
    } else {
      lassign [cell_function $master $pin] function inputs
      set arguments {}
      foreach input $inputs {
        lappend arguments [eco_value [dict get $eco_pins($inst) $input]]
      }
      set value [expr {[$function {*}$arguments] & $::mask}]
    }
  }
  set eco_values($net) $value
  return $value
}

# SIGNATURES OF THE BASE
# Nets that are constant under every pattern are left out, since a rare event (a long compare)
# looks constant too and must not stand in for another net.
proc base_signatures {} {
  global block mask base_values base_nets_of
  array unset base_values
  array unset base_nets_of
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set value [base_value $net]
    if {$value == 0 || $value == $mask} {
      continue
    }

    # A register's or a port's own net comes first, since a gate's net may agree with it on every
    # pattern and still differ.
    set driver [$net getFirstOutput]
    set source [expr {[llength [$net getBTerms]] > 0}]
    if {$driver ne "NULL"} {
      set master [[$driver getInst] getMaster]
      set source [expr {[$master isBlock] || [is_sequential [$master getName]]}]
    }
    if {$source} {
      set base_nets_of($value) [linsert [expr {[info exists base_nets_of($value)] ? $base_nets_of($value) : {}}] 0 $net]
    } else {
      lappend base_nets_of($value) $net
    }
  }
}

base_signatures
puts $log "base: [array size base_nets_of] signatures"

# SINKS
# A sink is a flop's data pin, a clock gate's enable, a macro input or an output port. Flops,
# clock gates and macros are matched by instance name, registers by the names that synthesis
# gives them.
set base_flop_of [dict create]
set base_block_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set base_block_of [plain_name [$inst getName]] $inst
  } elseif {[is_sequential [$master getName]]} {
    dict set base_flop_of [register_name [$inst getName]] $inst
  }
}

proc changed_sinks {} {
  global eco_masters eco_pins base_flop_of base_block_of db
  set changed {}
  dict for {inst master} $eco_masters {
    if {[[$db findMaster $master] isBlock]} {
      set base_inst [dict get $base_block_of $inst]
      dict for {pin net} $eco_pins($inst) {
        set iterm [$base_inst findITerm $pin]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [string match *clk* $pin]} {
          continue
        }
        if {[eco_value $net] != [base_value [$iterm getNet]]} {
          lappend changed [list $iterm $net]
        }
      }
      continue
    }
    set register [eco_register $inst]
    if {![is_sequential $master] || ![dict exists $base_flop_of $register]} {
      continue
    }
    set data_pin [expr {[string match ICG* $master] ? "ENA" : "D"}]
    set iterm [[dict get $base_flop_of $register] findITerm $data_pin]
    if {[eco_value [dict get $eco_pins($inst) $data_pin]] != [base_value [$iterm getNet]]} {
      lappend changed [list $iterm [dict get $eco_pins($inst) $data_pin]]
    }
  }
  return $changed
}

set added {}
dict for {inst master} $eco_masters {
  if {[is_sequential $master] && ![dict exists $base_flop_of [eco_register $inst]]} {
    lappend added $inst
  }
}
puts $log "sinks that differ before the patch: [llength [changed_sinks]]"

# The scan outputs are tied low in the netlist and joined to the chains in the layout.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  if {[eco_value [$bterm getName]] != [base_value [$bterm getNet]]} {
    error "output [$bterm getName] changes function, and the patch does not rewire ports"
  }
}
set eco_registers [dict create]
dict for {inst master} $eco_masters {
  if {[is_sequential $master]} {
    dict set eco_registers [eco_register $inst] 1
  }
}
dict for {register inst} $base_flop_of {
  if {![dict exists $eco_registers $register]} {
    error "register $register of the base is not in the ECO netlist"
  }
}
# NEW CELLS
set new_nets 0
set new_index 0
set new_cells {}
set old_nets {}
set touched_nets {}
set inverter INVx1_ASAP7_75t_L

proc new_net {} {
  global block new_nets
  incr new_nets
  return [odb::dbNet_create $block eco_net_$new_nets]
}

proc new_cell {master name} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  return $inst
}

proc gate {master output args} {
  set cell [new_cell $master eco_[incr ::new_index]]
  foreach {pin net} $args {
    [$cell findITerm $pin] connect $net
  }
  set net [new_net]
  [$cell findITerm $output] connect $net
  lappend ::touched_nets [$net getName]
  return $net
}

# The output of the strongest buffer on a net, where it has one, which carries the same signal and
# drives more strongly than a flop. A buffer of an output port is left to its port.
proc buffer_of {net} {
  set best $net
  set best_drive 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {[llength [$output getBTerms]] == 0 && [drive [$master getName]] > $best_drive} {
      set best $output
      set best_drive [drive [$master getName]]
    }
  }
  return $best
}

# A register's net gives way to its buffer
proc past_register {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_sequential [[[$driver getInst] getMaster] getName]]} {
    return [buffer_of $net]
  }
  return $net
}

proc first_net_of {value} {
  return [past_register [lindex $::base_nets_of($value) 0]]
}

# A net of the base with the given signature, or an inverter on its complement
proc net_of_value {value} {
  global base_nets_of mask inverter
  if {[info exists base_nets_of($value)]} {
    return [first_net_of $value]
  }
  set inverse [expr {~$value & $mask}]
  if {[info exists base_nets_of($inverse)]} {
    set net [gate $inverter Y A [first_net_of $inverse]]
    set base_nets_of($value) [list $net]
    return $net
  }
  error "no net of the base carries the wanted signal"
}

# Cells of the combinational cone that drives a net
proc input_cone {net} {
  set cone [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $cone $inst] || [$master isBlock] || [is_sequential [$master getName]]} {
      continue
    }
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cone
}

# Drivers for moved loads, weakest first. About 3 fF of load a unit of drive keeps the slow-corner
# slew near that of the base's own repair.
set drive_rate 3.0
set buffers {
  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L
}
set inverters {
  INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L INVx6_ASAP7_75t_L
  INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L
}
set wire_capacitance 0.173                    ;# fF/um, the platform's signal wire

proc drive {master} {
  if {![regexp {x(\d+)f?_ASAP7} $master -> strength]} {
    return 1
  }
  return $strength
}

# The weakest of the masters that takes the load, or else the strongest
proc sized {masters load} {
  foreach master $masters {
    if {$load <= $::drive_rate * [drive $master]} {
      return $master
    }
  }
  return $master
}

proc pin_capacitance {iterm} {
  global pin_capacitances
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_capacitances($key)]} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    set pin_capacitances($key) [get_property [$cell find_liberty_port [[$iterm getMTerm] getName]] capacitance]
  }
  return $pin_capacitances($key)
}

# Pin capacitance of the loads and the half perimeter of their box with the driver
proc load_capacitance {loads x y} {
  set capacitance 0.0
  lassign [list $x $x $y $y] left right bottom top
  foreach iterm $loads {
    set capacitance [expr {$capacitance + [pin_capacitance $iterm]}]
    lassign [[$iterm getInst] getLocation] load_x load_y
    set left [expr {min($left, $load_x)}]
    set right [expr {max($right, $load_x)}]
    set bottom [expr {min($bottom, $load_y)}]
    set top [expr {max($top, $load_y)}]
  }
  set length [expr {double($right - $left + $top - $bottom) / [$::block getDbUnitsPerMicron]}]
  return [expr {$capacitance + $::wire_capacitance * $length}]
}

# The loads of the old signal and of its complement move to the new signal. Only the roots of the
# base's repeater trees are rewired, each to a driver of its own that is sized for its load and put
# where the old driver stood. The repeaters keep their trees and follow. A buffer or inverter that
# feeds the source counts as a root, since its tree would otherwise keep the old signal. A load inside
# the source's own cone keeps the old signal, because moving it would close a loop. The check of the
# sinks below then finds any difference.
proc substitute {old_value new_value source} {
  global base_nets_of mask old_nets touched_nets new_cells new_drivers log buffers inverters drive_rate
  set cone [input_cone $source]
  set complement [expr {~$old_value & $mask}]
  set signal_nets [dict create]
  foreach value [list $old_value $complement] {
    if {[info exists base_nets_of($value)]} {
      foreach net $base_nets_of($value) {
        dict set signal_nets $net [expr {$value == $complement}]
      }
    }
  }
  set source_inverted [expr {[base_value $source] != $new_value}]
  set source_driver [[$source getFirstOutput] getInst]

  # Roots are found before any load moves.
  set roots {}
  dict for {net inverted} $signal_nets {
    set inst [[$net getFirstOutput] getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![dict exists $cone $inst]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [dict exists $signal_nets $input]} {
        continue
      }
    }
    lappend roots $net $inverted $inst
  }

  set moved 0
  set kept 0
  foreach {net inverted inst} $roots {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] in $new_cells} {
        continue
      }
      if {[dict exists $cone [$iterm getInst]]} {
        incr kept
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }

    lassign [$inst getLocation] x y
    set load [load_capacitance $loads $x $y]
    set same_polarity [expr {$inverted == $source_inverted}]

    # A gate made for the new signal drives a small load of its own polarity itself.
    set source_drive [drive [[$source_driver getMaster] getName]]
    if {$same_polarity && $source_driver in $new_cells && $load <= $drive_rate * $source_drive} {
      set target $source
    } else {
      set target [gate [sized [expr {$same_polarity ? $buffers : $inverters}] $load] Y A $source]
      set cell [[$target getFirstOutput] getInst]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    if {!$inverted} {
      lappend new_drivers($new_value) $target
    }
    set target_cell [[$target getFirstOutput] getInst]
    puts $log [format "  %s (%s) to %s (%s): %d pins, %.1f fF" [$net getName] [[$inst getMaster] getName] \
      [$target getName] [[$target_cell getMaster] getName] [llength $loads] $load]

    lappend old_nets [$net getName]
    lappend touched_nets [$net getName] [$target getName]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  if {$kept} {
    puts $log "  $kept loads in the new signal's own cone kept"
  }
  return $moved
}

proc register_value {name} {
  return [source_value $name]
}

proc lines_equal {first second} {
  set equal $::mask
  for {set bit 0} {$bit < 34} {incr bit} {
    set equal [expr {$equal & ~([register_value $first\[$bit\]] ^ [register_value $second\[$bit\]])}]
  }
  return [expr {$equal & $::mask}]
}

# Global routing follows the edits from here, unless only the netlist is wanted.
if {![info exists ::env(ECO_STAGE)] || $::env(ECO_STAGE) ne "logic"} {
  set_routing_model $route_adjustments
  puts "incremental global route from [clock format [clock seconds] -format %T]"
  global_route -start_incremental
  puts "incremental global route ready at [clock format [clock seconds] -format %T]"
}

# RECTIFICATION
# The drain's write no longer depends on a snoop, and a snoop leaves the claimed head alone. Both
# signals fan out widely (the write selects the bank data of eight macros), so the patch replaces
# them at the roots of their repeater trees, and the cone copy below only covers what is left. Their
# old functions are formed from the registers' patterns.
set write_pending [register_value u_drain.write_pending]
set snoop_valid [register_value snoop_valid]
set claimed_snooped [expr {$snoop_valid & [lines_equal snoop_line u_drain.claimed_line]}]
set write_old [expr {$write_pending & ~$claimed_snooped & $mask}]

# The new write comes from the register through its first buffer. The kit's flops give QN only, so
# that net carries write_pending inverted, and a driver of write_pending itself feeds the snoop masks.
set write_source [buffer_of [[[dict get $base_flop_of u_drain.write_pending] findITerm QN] getNet]]
puts $log "drain write: [substitute $write_old $write_pending $write_source] loads moved"
if {[info exists new_drivers($write_pending)]} {
  set write_new [lindex $new_drivers($write_pending) 0]
} else {
  set write_new [gate INVx2_ASAP7_75t_L Y A $write_source]
}

# The claim is the enable of the claimed line's clock gate. That net is taken, and put first for the
# cone copy, since a net that only agrees with it on every pattern may still differ.
set claim_net [[[$block findInst u_drain.u_claim_gate.u_cell] findITerm ENA] getNet]
set claim [base_value $claim_net]
set base_nets_of($claim) [linsert [lsearch -all -inline -not $base_nets_of($claim) $claim_net] 0 $claim_net]

# The claim already sets the drain's critical paths, so the NOR2 stands at the claim's driver, and
# the buffer that it gets below carries the long wire to the snoop masks.
set idle [gate NOR2x1_ASAP7_75t_L Y A $claim_net B $write_new]
set idle_cell [[$idle getFirstOutput] getInst]
$idle_cell setLocation {*}[[[$claim_net getFirstOutput] getInst] getLocation]
$idle_cell setPlacementStatus PLACED

if {[llength [lsearch -all [dict keys $base_flop_of] {head_select\[*\]}]] != $entries} {
  error "the base does not have $entries entries"
}
set generation_equal [expr {~([register_value u_ownership.grant_generation] ^ [register_value u_ownership.generation])}]
set moved 0
for {set row 0} {$row < $entries} {incr row} {
  set line_equal $mask
  for {set bit 0} {$bit < 34} {incr bit} {
    set entry_bit [register_value entry_line\[[expr {$row * 34 + $bit}]\]]
    set line_equal [expr {$line_equal & ~($entry_bit ^ [register_value snoop_line\[$bit\]])}]
  }
  set valid [register_value entry_valid\[$row\]]
  set state_low [register_value entry_state\[[expr {2 * $row}]\]]
  set state_high [register_value entry_state\[[expr {2 * $row + 1}]\]]
  set entry_equal $mask
  for {set bit 0} {$bit < 6} {incr bit} {
    set grant_bit [register_value u_ownership.grant_entry\[$bit\]]
    set entry_equal [expr {$entry_equal & ((($row >> $bit) & 1) ? $grant_bit : ~$grant_bit)}]
  }
  set grant [expr {[register_value u_ownership.grant_valid] & $generation_equal & $entry_equal & $valid & ~$state_high & $state_low}]
  set snoop_old [expr {$snoop_valid & $valid & $line_equal & ($state_high | $grant) & $mask}]
  set not_head [net_of_value [expr {~[register_value head_select\[$row\]] & $mask}]]
  set snoop_new [gate OA21x2_ASAP7_75t_L Y A1 $not_head A2 $idle B [net_of_value $snoop_old]]
  incr moved [substitute $snoop_old [base_value $snoop_new] $snoop_new]
}
puts $log "snoops of $entries entries: $moved loads moved"

# SINKS AFTER RECTIFICATION
base_signatures
set base_nets_of($claim) [linsert [lsearch -all -inline -not $base_nets_of($claim) $claim_net] 0 $claim_net]
set changed [changed_sinks]
puts $log "sinks that still differ: [llength $changed]"
foreach entry $changed {
  lassign $entry iterm net
  puts $log "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# NEW REGISTERS
# Each new flop is built as the scan twin of its synthesized flop, under its register's name.
set new_flops {}
foreach inst $added {
  set master [dict get $eco_masters $inst]
  set flop [new_cell [dict get $scan_twins $master] [string map {[ \\[ ] \\]} $inst]]
  set output [new_net]
  [$flop findITerm QN] connect $output
  set built([dict get $eco_pins($inst) QN]) $output
  dict set base_flop_of [eco_register $inst] $flop
  lappend new_flops [list $flop $inst]
}

# FAN-IN CONES
# A cone is copied gate by gate from the ECO netlist and cut wherever the base has a net of the
# same signature. An inverted match costs an inverter, and buffers are not copied.
proc base_net_for {eco_net} {
  global built base_nets_of eco_driver eco_masters eco_pins eco_port mask block inverter
  if {[info exists built($eco_net)]} {
    return $built($eco_net)
  }
  set value [eco_value $eco_net]
  set inverse [expr {~$value & $mask}]

  # A net of the same name and signature comes first. Another net that agrees on every pattern may
  # still differ (on the base of layout_twelfth a NOR of core_reset_n with a rare term stood first
  # for core_reset_n, and the drain's write_pending took it).
  set same [$block findNet $eco_net]
  if {$same ne "NULL" && [base_value $same] == $value} {
    set built($eco_net) [past_register $same]
    return $built($eco_net)
  }
  if {$value != 0 && $value != $mask && [info exists base_nets_of($value)]} {
    set built($eco_net) [first_net_of $value]
    return $built($eco_net)
  }
  if {![info exists eco_driver($eco_net)]} {
    set bterm [$block findBTerm $eco_net]
    if {$bterm eq "NULL"} {
      error "ECO net $eco_net has no driver"
    }
    set built($eco_net) [$bterm getNet]
    return $built($eco_net)
  }
  lassign $eco_driver($eco_net) inst pin
  set master [dict get $eco_masters $inst]
  if {[is_sequential $master] || [[$::db findMaster $master] isBlock]} {
    error "ECO net $eco_net from $inst/$pin has no match in the base"
  }
  if {$value != 0 && $value != $mask && [info exists base_nets_of($inverse)]} {
    set built($eco_net) [gate $inverter Y A [first_net_of $inverse]]
    return $built($eco_net)
  }
  if {[string match BUF* $master]} {
    set built($eco_net) [base_net_for [dict get $eco_pins($inst) A]]
    return $built($eco_net)
  }

  # The copy's outputs are made first, so that a multi-output cell is copied once.
  set cell [new_cell $master eco_[incr ::new_index]]
  puts $::log "  copy $inst ($master) as [$cell getName]"
  set inputs {}
  dict for {cell_pin net} $eco_pins($inst) {
    set mterm [[$cell getMaster] findMTerm $cell_pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set built($net) [new_net]
      [$cell findITerm $cell_pin] connect $built($net)
    } else {
      lappend inputs $cell_pin $net
    }
  }
  foreach {cell_pin net} $inputs {
    [$cell findITerm $cell_pin] connect [base_net_for $net]
  }
  return $built($eco_net)
}

foreach entry $changed {
  lassign $entry iterm eco_net
  set net [base_net_for $eco_net]
  lappend old_nets [[$iterm getNet] getName]
  lappend touched_nets [[$iterm getNet] getName] [$net getName]
  $iterm disconnect
  $iterm connect $net
}
foreach entry $new_flops {
  lassign $entry flop inst
  set net [base_net_for [dict get $eco_pins($inst) D]]
  [$flop findITerm D] connect $net
  lappend touched_nets [$net getName]
}
puts $log "cells added by the cones: [expr {[llength $new_cells] - [llength $new_flops]}]"

# SWEEP
# Gates left without a load are removed, back along their inputs. Flops, clock cells and macros
# stay, and so does every net that a port or another cell still reads.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept {}
set worklist [lsort -unique $old_nets]
while {[llength $worklist] > 0} {
  set net [$block findNet [lindex $worklist end]]
  set worklist [lrange $worklist 0 end-1]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [is_sequential [$master getName]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    } else {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set live 0
  foreach output $outputs {
    if {[has_load $output]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  lappend swept "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    if {$input ni $worklist} {
      lappend worklist $input
    }
  }
}
puts $log "swept: [llength $swept]"
foreach line $swept {
  puts $log "  $line"
}

# POSITIONS OF THE NEW CELLS
# A new cell starts at the mean of the centres of its nets, each net taken at the mean of its placed
# cells. Cells whose nets are all new follow in later passes. The drivers of the substitution already
# stand where the drivers that they replace stood.
proc net_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc cell_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set centre [net_centre $net]
    if {$centre ne ""} {
      lassign $centre x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
for {set pass 0} {$pass < 4 && [llength $unplaced] > 0} {incr pass} {
  set positions {}
  foreach inst $unplaced {
    lappend positions $inst [cell_centre $inst]
  }
  set unplaced {}
  foreach {inst centre} $positions {
    if {$centre eq ""} {
      lappend unplaced $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells have no placed neighbour"
}

# SIZES OF THE NEW GATES
# A copied gate keeps its synthesized size, and the snoop masks share one NOR2, so each new gate is
# made stronger where the load that it sees from its position asks for it. A load beyond twice what
# the strongest size of the gate takes gets a buffer halfway to the centre of the loads, which also
# splits a long wire.
proc sizes_of {master} {
  global db master_sizes
  if {![regexp {^(\w+?)x\d+f?(_ASAP7_75t_\w+)$} $master -> function flavour]} {
    return [list $master]
  }
  if {![info exists master_sizes($function$flavour)]} {
    set found {}
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp "^${function}x(\\d+)f?$flavour\$" [$candidate getName] -> strength]} {
          lappend found [list $strength [$candidate getName]]
        }
      }
    }
    set master_sizes($function$flavour) {}
    foreach entry [lsort -integer -index 0 $found] {
      lappend master_sizes($function$flavour) [lindex $entry 1]
    }
  }
  return $master_sizes($function$flavour)
}

set resized 0
set buffered 0
foreach inst $new_cells {
  if {[is_sequential [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads $pin
      }
    }
    set load [load_capacitance $loads $x $y]
    set master [[$inst getMaster] getName]
    if {$load <= $drive_rate * [drive $master]} {
      continue
    }
    set stronger [sized [sizes_of $master] $load]
    if {[drive $stronger] > [drive $master]} {
      $inst swapMaster [$db findMaster $stronger]
      incr resized
    }
    if {$load <= 2 * $drive_rate * [drive $stronger]} {
      continue
    }

    lassign [list $x $y] sum_x sum_y
    foreach load_iterm $loads {
      lassign [[$load_iterm getInst] getLocation] load_x load_y
      incr sum_x [expr {$load_x / [llength $loads]}]
      incr sum_y [expr {$load_y / [llength $loads]}]
    }
    set centre_x [expr {$sum_x / 2}]
    set centre_y [expr {$sum_y / 2}]
    set buffer [new_cell [sized $buffers [load_capacitance $loads $centre_x $centre_y]] eco_[incr new_index]]
    set output [new_net]
    foreach load_iterm $loads {
      $load_iterm disconnect
      $load_iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    lappend touched_nets [$net getName] [$output getName]
    puts $log "  [$net getName] ([$inst getName] $stronger): [llength $loads] pins behind [$buffer getName] ([[$buffer getMaster] getName])"
    incr buffered
  }
}

# New loads on a base net take a buffer at its driver where their pins and wire come to more than
# three units of drive, so that the base's own paths through the net see one small pin.
set new_loads [dict create]
foreach inst $new_cells {
  if {[is_sequential [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [$driver getInst] ni $new_cells} {
      dict lappend new_loads [$net getName] $iterm
    }
  }
}
set shielded 0
dict for {name loads} $new_loads {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set load [load_capacitance $loads $x $y]
  if {$load <= 3 * $drive_rate} {
    continue
  }
  set buffer [new_cell [sized $buffers $load] eco_[incr new_index]]
  set output [new_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched_nets $name [$output getName]
  puts $log [format "  %s (%s): %d new pins, %.1f fF, behind %s (%s)" $name [[$driver getMaster] getName] \
    [llength $loads] $load [$buffer getName] [[$buffer getMaster] getName]]
  incr shielded
}
puts $log "new gates made stronger: $resized, buffered: $buffered, base nets that buffer their new loads: $shielded"

# CELLS OVER MACROS
# A cell whose neighbours lie on both sides of a macro lands on the macro, where no row is free, so it
# moves to the nearer side, outside the halo.
set halo [expr {int($macro_halo * [$block getDbUnitsPerMicron])}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$x - $left < $right - $x} {
      $inst setLocation [expr {$left - $width}] $y
    } else {
      $inst setLocation $right $y
    }
  }
}

# CLOCK LEAVES AND SCAN CHAINS
# A new flop takes the clock net of the nearest flop that the same port or clock gate drives, and
# follows that flop in its scan chain.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root port:[$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root gate:[$inst getName]
    } elseif {[regexp {^(BUF|CLKBUF|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    }
  }
  set clock_roots($net) $root
  return $root
}

proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The next scan input or scan output after a net, through hold buffers
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {scan_out\[(\d+)\]} [$bterm getName] -> chain]} {
      return [list port $chain]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [scan_next [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc chain_of {flop} {
  for {set step 0} {$step < 5000} {incr step} {
    lassign [scan_next [[$flop findITerm QN] getNet]] kind next
    if {$kind eq "port"} {
      return $next
    }
    if {$kind eq ""} {
      error "scan chain after [$flop getName] ends away from a scan output"
    }
    set flop $next
  }
  error "scan chain after [$flop getName] does not end"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_cells} {
    lappend scan_flops $inst
  }
}

set chain_growth [dict create]
foreach entry $new_flops {
  lassign $entry flop inst
  set clock_net [dict get $eco_pins($inst) CLK]
  if {[info exists eco_port($clock_net)]} {
    set wanted port:$clock_net
  } else {
    set wanted gate:[lindex $eco_driver($clock_net) 0]
  }
  lassign [$flop getLocation] x y
  set best ""
  foreach candidate $scan_flops {
    set candidate_net [[$candidate findITerm CLK] getNet]
    if {[clock_root $candidate_net] ne $wanted || [scan_successor [[$candidate findITerm QN] getNet]] eq ""} {
      continue
    }
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop of $wanted to take [$flop getName] into its clock leaf and scan chain"
  }
  set successor [scan_successor [[$best findITerm QN] getNet]]
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$best findITerm QN] getNet]
  set chain [chain_of $flop]
  dict incr chain_growth $chain
  foreach pin {CLK SE QN} {
    lappend touched_nets [[[$best findITerm $pin] getNet] getName]
  }
  puts $log "[$flop getName]: clock [[[$best findITerm CLK] getNet] getName], chain $chain after [$best getName], before [$successor getName]"
}

set channel [open $::env(ECO_CHAINS)]
set chains [read $channel]
close $channel
set channel [open [stage_file final chains.txt] w]
foreach line [split [string trim $chains] \n] {
  lassign $line chain length first last
  if {[dict exists $chain_growth $chain]} {
    set length [expr {$length + [dict get $chain_growth $chain]}]
  }
  puts $channel [list $chain $length $first $last]
}
close $channel
puts $log "cells added: [llength $new_cells], removed: [llength $swept]"

# CHECK BY SIMULATION
# The patched base must now give every sink of the ECO netlist, the new flops' data included, on
# every pattern. This is no proof, which the sign-off equivalence check gives.
base_signatures
set differing [llength [changed_sinks]]
foreach entry $new_flops {
  lassign $entry flop inst
  if {[eco_value [dict get $eco_pins($inst) D]] != [base_value [[$flop findITerm D] getNet]]} {
    incr differing
  }
}
puts $log "sinks that differ after the patch: $differing"
if {$differing > 0} {
  error "$differing sinks still differ from the ECO netlist"
}

# A run with ECO_STAGE=logic stops here with the patched netlist, for the equivalence check.
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) eq "logic"} {
  write_db [stage_file final $design_name.odb]
  write_verilog [stage_file final $design_name.v]
  close $log
  exit
}

# FILL AROUND THE NEW CELLS
# Fillers are taken out only near the new cells. Those that the new cells leave free go back
# under their own names, so that the base's fill stays as it was.
set micron [$block getDbUnitsPerMicron]
set reach [expr {8 * $micron}]
set bucket [expr {20 * $micron}]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  for {set column [expr {($x - $reach) / $bucket}]} {$column <= ($x + $reach) / $bucket} {incr column} {
    for {set row [expr {($y - $reach) / $bucket}]} {$row <= ($y + $reach) / $bucket} {incr row} {
      lappend windows($column,$row) [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
  }
}
set taken_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
  if {![info exists windows($key)]} {
    continue
  }
  foreach window $windows($key) {
    lassign $window left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend taken_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts $log "fillers taken out: [llength $taken_fillers]"

# PLACEMENT
# Every cell of the base is locked, so that only the new cells are legalized. The base keeps the gaps
# that its padding left, and padded new cells found no site between locked ones, so they go unpadded.
set_placement_padding -global -left 0 -right 0
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# FILL
# The legaliser sees fillers as free space, so filler_placement would lay new fillers over the returned
# ones. Fillers that a new cell does not cover go back under their own names, and the sites left
# between a new cell and a covered filler's edges get single-site fillers of the same implant.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set returned 0
set added_fillers 0
foreach filler $taken_fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  set covered {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $covered] == 0} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr returned
    continue
  }
  set single [$db findMaster [regsub {^[A-Za-z0-9]+_} $master FILLERxp5_]]
  for {set site $x} {$site < $x + $width} {incr site $site_width} {
    set free 1
    foreach span $covered {
      if {$site + $site_width > [lindex $span 0] && $site < [lindex $span 1]} {
        set free 0
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $single ECO_FILLER_$added_fillers]
      $inst setOrient $orient
      $inst setLocation $site $y
      $inst setPlacementStatus PLACED
      incr added_fillers
    }
  }
}
global_connect
check_placement
puts $log "fillers returned: $returned, single-site fillers added: $added_fillers"
foreach inst $new_cells {
  puts $log "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}

# ROUTING
# Every net that gained or lost a pin is routed again globally.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $log "nets rerouted: $rerouted"
global_route -end_incremental -allow_congestion
write_db $eco_dir/${design_name}_global.odb

# Every signal wire goes and the router starts from the guides, as the base's own route did. On a
# routed base the router stopped on DRT-1231 at pins that the patch never touched (the scan input of a
# base flop on layout_fourth, runs/eco_trial.rst, and an entry RAM data pin when the base of
# layout_twelfth was routed again, runs/layout_twelfth.rst).
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts $log "wires removed before detailed routing: $stripped"

# The base's count of passes, unless the ECO sets its own
set droute_iterations 64
if {[info exists ::env(ECO_DROUTE_ITERATIONS)]} {
  set droute_iterations $::env(ECO_DROUTE_ITERATIONS)
} elseif {[info exists ::env(FLOW_DROUTE_ITERATIONS)]} {
  set droute_iterations $::env(FLOW_DROUTE_ITERATIONS)
}
puts "detailed route from [clock format [clock seconds] -format %T]"
detailed_route -output_drc $eco_dir/drc.rpt -droute_end_iter $droute_iterations -verbose 1
puts "detailed route done at [clock format [clock seconds] -format %T]"

# OUTPUTS
write_db [stage_file final $design_name.odb]
write_def [stage_file final $design_name.def]
write_verilog [stage_file final $design_name.v]
close $log
