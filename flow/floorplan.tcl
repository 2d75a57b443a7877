source flow/common.tcl

# NETLIST
read_libraries
read_verilog $build_dir/synth/$design_name.v
link_design $design_name
set block [ord::get_db_block]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "cell area $cell_area um2, macro area $macro_area um2"
puts "core $core_width x $core_height um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# DATA ARRAY
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set banks [macros_of fakeram_256x128]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
# The array stands on the south edge, on the first macro grid line inside the core, its halo reaching into
# the core margin, so that the entry RAMs can form one row above it along the north edge. Over a bank only
# M6 runs west to east, so the two rows of banks stand apart by a gap in which M2, M4 and M6 cross the
# array (layout_ninth's global route overflowed on M6 over chunk 3).
set array_bottom [expr {ceil($core_bottom / $macro_grid_y - 1e-9) * $macro_grid_y}]

# Chunk 1 and chunk 2 stand back to back, so each mirrored pair faces its own channel.
set chunk_x(3) [snap_down [expr {$core_right - $east_strip - $bank_width}] $macro_grid_x]
set chunk_x(2) [snap_down [expr {$chunk_x(3) - $bank_channel - $bank_width}] $macro_grid_x]
set chunk_x(1) [expr {$chunk_x(2) - $bank_width}]
set chunk_x(0) [snap_down [expr {$chunk_x(1) - $bank_channel - $bank_width}] $macro_grid_x]
set chunk_orient {0 MY 1 R0 2 MY 3 R0}

foreach bank $banks {
  regexp {(\d+)\D*$} [$bank getName] -> index
  set chunk [expr {$index % 4}]
  set way0 [expr {$index / 4}]
  set y [expr {$way0 == 0 ? $array_bottom + $bank_height + $bank_row_gap : $array_bottom}]
  place_macro -macro_name [$bank getName] -location [list $chunk_x($chunk) $y] \
    -orientation [dict get $chunk_orient $chunk]
}

# ENTRY RAMS
# One row along the north edge, over the array, in four back-to-back pairs: lane 2k faces west (R0) and
# lane 2k+1 east (MY), and the pairs spread over the array's width with equal channels between them, so
# that every lane's pins face a channel and lanes 2c and 2c+1 stand over chunk c's side of the array. The
# west part of the core then holds no macro, and its logic reaches the array without crossing one.
set lanes [macros_of fakeregfile_64x64]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set core_top [expr {$core_bottom + $core_height}]
# The row's halo reaches into the core margin, which leaves the strip between the row and the array as wide
# as before the gap between the bank rows.
set row_y [snap_down [expr {$core_top - $lane_height}] $macro_grid_y]
set row_west $chunk_x(0)
set row_east [expr {$chunk_x(3) + $bank_width}]
set row_channel [expr {($row_east - $row_west - 8 * $lane_width) / 3}]
puts "entry RAM row at y $row_y um, channels of [format %.2f $row_channel] um"

foreach lane $lanes {
  regexp {(\d+)\D*$} [$lane getName] -> index
  set pair [expr {$index / 2}]
  set x [snap_down [expr {$row_west + $pair * (2 * $lane_width + $row_channel)}] $macro_grid_x]
  if {$index % 2 == 0} {
    place_macro -macro_name [$lane getName] -location [list $x $row_y] -orientation R0
  } else {
    place_macro -macro_name [$lane getName] -location [list [expr {$x + $lane_width}] $row_y] -orientation MY
  }
}

# ROWS, HALOS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# KEEP-OUTS
# Rows are cut inside the halos, but the global placer only sees blockages, so each halo gets one too.
set dbu [$block getDefUnits]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# PINS
proc place_edge {edge patterns start end} {
  set block [ord::get_db_block]
  set pins {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group $bterm
      }
    }
    foreach bterm [lsort -command compare_bit $group] {
      lappend pins [$bterm getName]
    }
  }
  set count [llength $pins]
  set layer M5
  set size {0.024 0.240}
  if {$edge in {west east}} {
    set layer M4
    set size {0.240 0.024}
  }
  set pitch 0.048
  set offset 0.012
  set step [expr {max(1, floor(($end - $start) / $count / $pitch)) * $pitch}]
  set die [$block getDieArea]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set position [expr {$start + ($end - $start - $step * ($count - 1)) / 2}]
  set position [expr {floor(($position - $offset) / $pitch) * $pitch + $offset}]
  # A pin is placed by its centre, so it stands half its length inside the edge to stay within the die.
  set inset 0.120
  foreach name $pins {
    switch $edge {
      west { set location [list $inset $position] }
      east { set location [list [expr {$die_right - $inset}] $position] }
      north { set location [list $position [expr {$die_top - $inset}]] }
      south { set location [list $position $inset] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  puts "$edge edge: $count pins from $start to $end um, every $step um"
}

# Bits of one bus follow each other in index order.
proc compare_bit {a b} {
  set name_a [$a getName]
  set name_b [$b getName]
  set index_a 0
  set index_b 0
  regexp {^(.*)\[(\d+)\]$} $name_a -> name_a index_a
  regexp {^(.*)\[(\d+)\]$} $name_b -> name_b index_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {$index_a - $index_b}]
}

set middle_y [expr {$die_height / 2}]
set array_middle [expr {$array_bottom + $bank_height + $bank_row_gap / 2}]
place_edge west {st0_* st1_* sb_empty} $middle_y [expr {$die_height - 4}]
place_edge west {ld0_* ld1_*} 4 $middle_y
place_edge east {own_*} [expr {$array_middle + $bank_height * 0.75}] [expr {$die_height - 4}]
place_edge east {fill_* evict_*} [expr {$array_middle - $bank_height * 0.75}] [expr {$array_middle + $bank_height * 0.75}]
place_edge east {snp_*} 4 [expr {$array_middle - $bank_height * 0.75}]
# The AHB pins stay west of the entry RAM row, whose M5 and M7 they would otherwise cross.
place_edge north {fabric_clk fabric_rst_n ahb_*} 4 [expr {min($die_width / 2, $row_west - 4)}]
place_edge south {scan_in* scan_out*} 4 [expr {$die_width / 2 - 6}]
place_edge south {core_clk} [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]
place_edge south {core_rst_n test_mode scan_en} [expr {$die_width / 2 + 6}] [expr {$die_width / 2 + 24}]

# REPORT
report_design_area
write_checkpoint floorplan
