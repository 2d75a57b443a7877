# Probe: setup endpoints of core_clk grouped by register prefix, at SS with placement parasitics.
source flow/common.tcl
read_libraries
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
sta::with_output_to_variable text {report_checks -path_delay max -group_path_count 6000 -endpoint_path_count 1 -format end -path_group core_clk}

set groups [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> endpoint slack]} {
    regsub {\$.*$} $endpoint "" key
    regsub {/[^/]*$} $key "" key
    regsub -all {\[\d+\]} $key {[*]} key
    if {![dict exists $groups $key]} { dict set groups $key {0 0.0 0.0} }
    lassign [dict get $groups $key] n tns worst
    dict set groups $key [list [incr n] [expr {$tns + $slack}] [expr {min($worst, $slack)}]]
  }
}
set rows {}
dict for {k v} $groups { lappend rows [list $k {*}$v] }
foreach r [lrange [lsort -real -index 2 $rows] 0 24] { puts [format "%-50s %5d %10.1f %8.1f" {*}$r] }
