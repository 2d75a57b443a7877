source flow/common.tcl
read_checkpoint cts {slow fast}
set_routing_model $route_adjustments
set ::clock_tree_built 1

# TEST-MODE HOLD
# The other stages time the functional mode, where test_mode holds the reset synchronizers in the path and
# the raw resets have no hold requirement. In capture and shift, test_mode bypasses the synchronizers and
# the reset ports reach the registers' reset pins directly, so their release has a removal check. In
# layout_sixth's sign-off that check missed by 316.7 ps from fabric_rst_n, which the flow did not time. This
# stage repairs hold and removal with the capture constraints, which time the same reset paths as shift,
# in a session of its own so that no functional constraint stays loaded. On layout_ninth's tree a probe
# (scripts/probes/test_reset_removal.tcl) found 26 fabric_rst_n endpoints failing removal, worst -177.8 ps
# at SS, and this repair cleared them with 206 buffers.
source constraints/capture.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

proc removal_report {label} {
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

removal_report "before repair"
puts "repair from [clock format [clock seconds] -format %T]"
repair_hold $hold_margin
detailed_placement
check_placement
puts "repair done at [clock format [clock seconds] -format %T]"
estimate_parasitics -placement
removal_report "after repair"
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [stage_file testhold hold.rpt]
report_checks -path_delay min_max -group_path_count 1 -format end
report_design_area

write_checkpoint testhold
