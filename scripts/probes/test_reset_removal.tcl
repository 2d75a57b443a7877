# Probe: removal from fabric_rst_n and core_rst_n in capture mode, where test_mode bypasses the reset
# synchronizers, on a database from the tree stage on, with placement parasitics at SS and FF.
# PROBE_DB is the database. PROBE_REPAIR=1 then runs hold repair in capture mode and reports again,
# with the number of buffers it inserted.
source flow/common.tcl
read_libraries {slow fast}
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
source constraints/capture.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

proc removal_summary {label} {
  foreach port {fabric_rst_n core_rst_n} {
    foreach corner {slow fast} {
      set paths [find_timing_paths -path_delay min -from [get_ports $port] -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      set failing 0
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
          incr failing
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts "$label: $port at $corner: [llength $paths] endpoints, $failing failing, worst $worst"
    }
  }
}

removal_summary "before repair"
report_checks -path_delay min -from [get_ports fabric_rst_n] -corner slow -format full_clock_expanded

if {[info exists ::env(PROBE_REPAIR)] && $::env(PROBE_REPAIR)} {
  set before [llength [get_cells -hierarchical *]]
  puts "repair from [clock format [clock seconds] -format %T]"
  repair_timing -hold -hold_margin $hold_margin
  puts "repair done at [clock format [clock seconds] -format %T]"
  puts "cells added: [expr {[llength [get_cells -hierarchical *]] - $before}]"
  removal_summary "after repair"
  report_checks -path_delay min -from [get_ports fabric_rst_n] -corner slow -format full_clock_expanded
  report_worst_slack -min
  report_worst_slack -max
}
