# Probe: median latest clock arrival at register groups, SS, placement parasitics.
# PROBE_DB is the database. PROBE_SDC, where set, names constraints with the port budgets resolved (the
# tree stage's copy), read instead of the project's, which measure the mean arrival again. PROBE_GROUPS,
# where set, lists the name patterns of the groups, PROBE_PINS clock pins to report one by one, and
# PROBE_MIN_THROUGH ports whose worst minimum-delay path is reported with its clock paths.
source flow/common.tcl
read_libraries
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
if {[info exists ::env(PROBE_SDC)]} {
  read_sdc $::env(PROBE_SDC)
  source $platform_dir/setRC.tcl
} else {
  read_constraints
}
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
set groups {entry_mask* entry_line* u_ingest.* u_load0.* u_load1.* head_select* own_req_line* entry_state*}
if {[info exists ::env(PROBE_GROUPS)]} {
  set groups $::env(PROBE_GROUPS)
}
if {[info exists ::env(PROBE_PINS)]} {
  foreach pin $::env(PROBE_PINS) {
    set value [arrival $pin]
    if {$value eq ""} {
      puts [format "%-50s no core_clk arrival" $pin]
    } else {
      puts [format "%-50s %6.1f ps" $pin $value]
    }
  }
}
if {[info exists ::env(PROBE_MIN_THROUGH)]} {
  foreach port $::env(PROBE_MIN_THROUGH) {
    report_checks -path_delay min -through [get_ports $port] -format full_clock_expanded -digits 1
  }
}
foreach pattern $groups {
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
