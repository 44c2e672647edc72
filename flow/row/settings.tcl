# Row settings by stage, on top of the tile's kit and stage settings

source [file join [file dirname [info script]] .. settings.tcl]

# tile views
set tile_master xbar_tile
set tile_lef $::env(VIEWS)/xbar_tile.lef
set tile_lib $::env(VIEWS)/xbar_tile_SS.lib

# floorplan, in um; tiles, strips and channels snap up to the tracks of the tile's pins
set west_end 30.0
set east_end 2.16
set south_strip 60.0
set north_strip 28.0
set channel 10.0
set channel_limit 12.0
set tile_halo 1.08
set west_end_units {u_apb u_regfile}
set tile_feed_unit u_tile_feed
set middle_units {u_row_bus u_credit_stage}
set middle_width 40.0
set weights_width 10.0
set channel_stage_band {4.0 20.0}
set reset_box {10.0 10.0}
set count_box {10.0 10.0}
set mouth_gap 3.0
set signal_layers M2-M7
set clock_layers M5-M7
set south_pin_layers {M3 M5 M7}
set west_pin_layers {M4 M6}

# scan
set scan_chains 16
set scan_sizes {SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*}
set scan_enable_register u_scan_enable.scan_en_q
set scan_qualifier AND2x2_ASAP7_75t_R

# power grid: M1 and M2 rails and M5 and M6 straps as in the tile, then M7 to M9 over the whole row.
# The M5 straps keep the tile's width and pitch, 1.2 um further west, so that each channel between
# tiles (7.9 um of rows) holds two pairs: with one pair, the rails ran 5.2 um to their east end,
# where the third pass read 1.50% of drop (VDD) at the mouth of the channel between tiles 3 and 4.
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.5}
set m7_strap {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7}
set m8_strap {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7}
set bump_pitch 45.0
set bump_offset 22.5
set bump_pad 16.0
# feed points along each strap under a pad, from the bump's centre, in um
set bump_pad_points {-6.0 -3.0 0.0 3.0 6.0}
set m9_width 1.6
set m9_spacing 2.4
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# M8 and M9 have no resistance in the kit's RC settings; these are the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement estimates take the row's signal wires at 24 ohm and 0.24 fF a micron, as the global
# routes and the extraction rules gave its long wires. With the kit's 32 ohm and 0.17 fF the
# placement read 80 to 150 ps better than the routes. Units are the kit's, kohm and fF.
set wire_resistance 0.024
set wire_capacitance 0.24

# placement
set place_density 0.60

# hold repair at global route
# The route stage pads each end that misses hold to this margin and keeps nothing in hand at
# ends that already meet it (the tools' hook gives the repair's option for that). On the 1.2
# row the default padding of ends that met the margin of 3 ps took 7,289 hold cells (576.9 um2)
# at global route; padding only the misses, to 5 ps, took 4,580 (398.9 um2) on the same
# database with setup as before (-62 against -67 ps). A margin of 10 ps cost the routed row
# 9 ps of setup and left a hold cell over the slew limit at a tile pin. The routed stage's
# rounds repair what is left at hold_margin on extracted wires.
set route_hold_margin 5
set route_hold_repair_args {}

# ECO
# Sign-off picks each port's reference register a corner at a time, the layout at both at once,
# and read the channel inputs' hold up to 5 ps tighter than the route stage's repair (seventh pass).
set eco_hold_margin 5

# The specification bounds the SLVT share of the row top's cells at 28%. Repair left 32.5%
# (second LVT pass), so the ECO takes the cells with the most slack back to LVT, to 26%.
set slvt_share 0.26
