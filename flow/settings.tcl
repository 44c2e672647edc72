# Flow settings by stage, read by the synthesis script and every layout stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flavours {R L}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Synthesis maps to RVT and LVT. Layout repair may take SLVT cells too, whose share
# of the instances the specification bounds.
set layout_flavours {R L SL}
set cell_lefs [lmap flavour $layout_flavours { file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]

# Only the slow corner is read. RVT comes first, since the first library sets the units.
proc slow_corner_libs {flavours} {
  global lib_dir
  set libs {}
  foreach flavour $flavours {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
  }
  return $libs
}
set slow_libs [slow_corner_libs $flavours]
set layout_libs [slow_corner_libs $layout_flavours]

# Flops must map to DFFHQNx1, whose scan twin is SDFHx1, so every other flop,
# latch and scan cell is barred. The x1p and xp cells crowd M1 and M2.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*
  SDF*
}

# synthesis
set synth_effort medium

# floorplan
set core_utilization 0.52
# The tile keeps the outline of its first release, 334 rows of 1,670 sites (92.34 um square),
# around which the row's channels and pin order are laid out. The cell area at the
# utilization above gives it within a few sites.
set tile_core_rows 334
set tile_core_sites 1670
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_flop DFFHQNx1_ASAP7_75t
set scan_twin SDFHx1_ASAP7_75t
set scan_chain_limit 400

# power grid
set rail_width 0.018
set row_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
# The kit's clock wire estimate is 51 ohm a micron, and the tree routes on M4 to M6 at about 19.
set clock_wire_layer M5
set tree_stages {cts routed final}
# LVT clock buffers: RVT ones gave the row 600 ps of insertion at SS, which every derate
# and the hold repair at the row's ports scale with.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_tree_options {}

# hold repair
# The kit's delay cells give about 2.6 times a BUFx2's delay for 1.4 times its area. The dont_use
# pattern of the xp cells bars them, so the layout frees the RVT ones again.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 3

# routing
# Each flavour gets its own fillers, since the placer fills each implant apart.
set filler_cells {}
foreach flavour $layout_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
