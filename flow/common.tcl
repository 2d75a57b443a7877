source flow/settings.tcl
set_thread_count $threads

# The fast corner joins from the clock tree on, for hold repair.
proc read_libraries {{corners {slow}}} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [concat [cell_libraries SS $::vt_tags] $macro_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS fast FF} $corner]
    foreach lib [concat [cell_libraries $kit_corner $::vt_tags] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# HOLD REPAIR
# The platform bars the kit's hold buffers with the other weak cells, so hold repair took BUFx2, about
# 18 ps at the fast corner. The tree stage of layout_tenth inserted 7,746 of them, 1,756 in the north-west
# corner, where two thirds of its routing violations stood. Hold repair alone may use HB4xp67, which
# gives twice the delay for its area, and the cells are barred again for every later repair.
proc repair_hold {margin args} {
  set hold_cells [get_lib_cells */HB4xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  catch {repair_timing -hold -hold_margin $margin {*}$args} message options
  set_dont_use $hold_cells
  return -options $options $message
}

proc stage_file {stage name} {
  global build_dir
  file mkdir $build_dir/$stage
  return $build_dir/$stage/$name
}

proc read_checkpoint {stage {corners {slow}}} {
  read_libraries $corners
  read_db [stage_file $stage $::design_name.odb]
}

# The flow leaves the scan enable free, so that repair buffers its net and shift paths get hold repair.
# The sign-off modes hold it by case analysis.
proc read_constraints {} {
  source constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

# The placer and the router reserve tracks on each layer, and every legaliser pads the cells. The first
# layout's router found far more conflicts on M2 and M3 than global routing had foreseen with a flat 10%
# reserve, so the router keeps more of the lower layers back for pin access.
proc set_routing_model {adjustments} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layers adjustment} $adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set_placement_padding -global -left $::place_padding -right $::place_padding
}

proc write_checkpoint {stage} {
  write_db [stage_file $stage $::design_name.odb]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_index $found]
}

# Instances of one macro are told apart by the last number in their names.
proc compare_index {a b} {
  regexp {(\d+)\D*$} [$a getName] -> index_a
  regexp {(\d+)\D*$} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}
