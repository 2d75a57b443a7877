# Probe: median latest clock arrival at register groups, SS, placement parasitics.
source flow/common.tcl
read_libraries
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
proc arrival {name} {
  sta::with_output_to_variable text [list report_arrival $name]
  set latest ""
  foreach {m late} [regexp -all -inline {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text] {
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  return $latest
}
set block [ord::get_db_block]
foreach pattern {entry_mask* entry_line* u_ingest.* u_load0.* u_load1.* head_select* own_req_line* entry_state*} {
  set values {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
    if {[incr count] % 5} continue
    set a [arrival "[$inst getName]/CLK"]
    if {$a ne ""} { lappend values $a }
  }
  set values [lsort -real $values]
  set n [llength $values]
  if {$n == 0} { puts "$pattern none"; continue }
  puts [format "%-16s %4d sampled  10%% %6.1f  median %6.1f  90%% %6.1f ps" $pattern $n [lindex $values [expr {$n/10}]] [lindex $values [expr {$n/2}]] [lindex $values [expr {$n*9/10}]]]
}
