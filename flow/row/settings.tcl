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
set signal_layers M2-M7
set clock_layers M4-M7
set south_pin_layers {M3 M5 M7}
set west_pin_layers {M4 M6}

# scan
set scan_enable_register u_scan_enable.scan_en_q

# power grid: M1 and M2 rails and M5 and M6 straps as in the tile, then M7 to M9 over the whole row
set m7_strap {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7}
set m8_strap {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7}
set bump_pitch 45.0
set bump_offset 22.5
set bump_pad 16.0
set m9_width 1.6
set m9_spacing 2.4
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# M8 and M9 have no resistance in the kit's RC settings; these are the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set place_density 0.60
