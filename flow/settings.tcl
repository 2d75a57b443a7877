# COMMON
set design_name l1d_store
set design_json design.json
if {[info exists ::env(FLOW_DESIGN)]} {
  set design_json $::env(FLOW_DESIGN)
}
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set threads 8
if {[info exists ::env(NUM_THREADS)]} {
  set threads $::env(NUM_THREADS)
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Vt flavours by library tag
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc cell_libraries {corner tags} {
  global lib_dir vt_names
  set files {}
  foreach tag $tags {
    set vt [dict get $vt_names $tag]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# The platform bars the weak cells and the scan cells. DFFHQx4 and DFFLQx4 have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# SYNTHESIS
set synth_corner SS
# Synthesis maps to LVT only, and repair may swap cells to SLVT within the 25% share.
set synth_vt_tags {L}
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_period_ps 1071
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set utilization 0.56
set aspect 1.2
set core_margin 1.35
set bank_channel 10.0
set east_strip 12.0
set macro_halo 2.0
set bank_row_gap 4.32                    ;# between the two rows of banks, two macro grid steps
set macro_grid_x 0.432
set macro_grid_y 2.160
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PDN
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 5.400
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.400
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch 10.800
set top_width 1.600
set top_spacing 3.400
set top_pitch 10.000
set regfile_m5_pitch 2.700
set regfile_m7_pitch 5.400
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# SCAN
set scan_chains 16
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set scan_place_density 0.60
set sync_first_stage *stage1_q*

# PLACE
set place_density 0.60
set place_padding 1                     ;# sites on each side of every cell
# The router's reserves made the placer inflate the west half's cells by half, which pushed twice as many
# nets across the entry RAM columns, so the placer keeps the platform's flat reserve.
set place_adjustments {M2-M7 0.25}
set max_slvt_share 0.25

# CTS
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set clock_layer M5
set hold_margin 10

# ROUTE
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set route_adjustments {M2 0.50 M3 0.35 M4-M7 0.20}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
