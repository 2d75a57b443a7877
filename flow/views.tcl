source flow/common.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]

# ONE CORNER
# Each view comes from a session with its corner alone. With several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [cell_libraries $kit_corner $vt_tags] $macro_libs] {
  read_liberty $lib
}
read_db [stage_file final $design_name.odb]
read_spef [stage_file final $design_name.spef]
set ::clock_tree_built 1

if {$mode eq "model"} {
  # TIMING MODEL
  # The model is written without the driving cells, which it would otherwise count into every arc.
  set source [open [stage_file cts $design_name.sdc]]
  set text [read $source]
  close $source
  set filtered [open [stage_file views model_$corner.sdc] w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" $line]} {
      puts $filtered $line
    }
  }
  close $filtered
  read_sdc [stage_file views model_$corner.sdc]
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design_name}_$corner [stage_file final ${design_name}_$corner.lib]
} else {
  # MODE CONSTRAINTS
  set_propagated_clock [all_clocks]
  source constraints/$mode.sdc
  write_sdc -no_timestamp [stage_file final ${design_name}_$mode.sdc]
}
