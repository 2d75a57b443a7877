source flow/common.tcl
read_checkpoint floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 1.000
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider V6 and V8 spacing than the default via arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# DATA BANKS
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

# ENTRY RAMS
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid lanes -layer M5 -width $m5_width -spacing $m5_spacing -pitch $regfile_m5_pitch -offset 0.600
# layout_ninth dropped 5.46% on VDD at lane 5 with one M7 pair per lane from the core grid, so the lanes get
# M7 pairs of their own, which take their current from M6 to M8 within the lane.
add_pdn_stripe -grid lanes -layer M7 -width $m7_width -spacing $m7_spacing -pitch $regfile_m7_pitch -offset 0.800
add_pdn_connect -grid lanes -layers {M4 M5}
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_checkpoint pdn
