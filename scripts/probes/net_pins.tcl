# Probe: the pins of named nets on a stage database, with each pin's cell, master and location (um), and
# whether the net has wires.
# PROBE_DB is the database; PROBE_NETS lists the net names.
source flow/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach name $::env(PROBE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net_pins: no net $name"
  }
  set wire [$net getWire]
  set routed "no wires"
  if {$wire ne "NULL"} {
    set routed "routed"
  }
  puts "$name: [llength [$net getITerms]] pins, $routed"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts [format "  %-50s %-22s %8.2f %8.2f" "[$inst getName]/[[$iterm getMTerm] getName]" \
      [[$inst getMaster] getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
}
