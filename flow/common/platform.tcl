# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set layout_technology $platform_dir/KLayout/asap7.lyt

set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_lib $lib_dir/fakeram_256x128.lib

# Synthesis maps to LVT, which comes first so that it gives the flops and
# clock buffers, with SLVT for late paths. The layout moves every cell with
# slack to spare to RVT, which leaks a sixth to a seventh of LVT at SS, and
# keeps LVT and SLVT where a path needs them.
set liberty_ss {}
set liberty_ff {}
set liberty_tt {}
foreach flavour {LVT SLVT RVT} {
  foreach corner {SS FF TT} {
    set files [list \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
    lappend liberty_[string tolower $corner] {*}$files
  }
}

set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# CELL CHOICE
# DFFHQx4 and the other flops without a scan twin are barred, so that every
# register can later become an SDFH. SDF and ICG cells come only from the
# scan swap and the RTL's own gate wrapper.
set dont_use_cells {
  *_ASAP7_75t_R
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFLQN*
  DHL*
  DLL*
  SDF*
  ICG*
}

# RVT cells come only from the flavour recovery, which places each one by
# its slack, since the repairs would give RVT away on the broadcast hops
# and at the tile's ports (run R25). The RVT XOR2 and XNOR2 have fast views
# that lack an arc of their slow views and are never used.
set recovery_barred_cells {XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}

# The RVT delay cells fall under the bar on fractional drives, and the
# layout frees them for hold repair: one of them takes the place of up to
# five buffers on a short path (run R25).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# SITES AND SPECIAL CELLS
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
# Each flavour has its own fillers, because a gap between two SLVT cells must
# keep their implant.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# SCAN CELLS
# ASAP7 has SDFH only with QN, like the DFFHQN that synthesis maps to, so the
# swap keeps the polarity of every register. Drive strengths map one to one.
set scan_swap_map {}
foreach flavour {R L SL} {
  foreach size {1 2 3} {
    dict set scan_swap_map DFFHQNx${size}_ASAP7_75t_$flavour SDFHx${size}_ASAP7_75t_$flavour
  }
}
