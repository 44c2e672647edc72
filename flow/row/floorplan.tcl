# Row floorplan: the tiles in a line from west to east, the strips around them, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $results/synth.v
link_design $top
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $tile_master]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc db_units {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
  expr {(($value + $step - 1) / $step) * $step}
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  expr {$a / $x * $b}
}

# grid of the tiles
# A tile sits on the placement grid and on the tracks of the layers of its signal pins,
# so that every pin of every tile lies on a track of the row.
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_width [$found getWidth]
    set row_height [$found getHeight]
  }
}
set x_step $site_width
set y_step $row_height
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set x_step [lcm $x_step [$layer getPitchX]]
      } else {
        set y_step [lcm $y_step [$layer getPitchY]]
      }
    }
  }
}

# sizes
set tiles [tiles]
set count [llength $tiles]
set tile_width [$master getWidth]
set tile_height [$master getHeight]
set margin [db_units $core_margin]
set tile_x [snap_up [db_units $west_end] $x_step]
set tile_y [snap_up [db_units $south_strip] $y_step]
set tile_pitch [snap_up [expr {$tile_width + [db_units $channel]}] $x_step]
set channel_width [expr {$tile_pitch - $tile_width}]
if {$channel_width > [db_units $channel_limit]} {
  error "channels of [microns $channel_width] um are wider than $channel_limit um"
}
set tiles_end [expr {$tile_x + ($count - 1) * $tile_pitch + $tile_width}]
set die_width [expr {2 * $margin + [snap_up [expr {$tiles_end + [db_units $east_end] - 2 * $margin}] $site_width]}]
set die_height [expr {2 * $margin + [snap_up [expr {$tile_y + $tile_height + [db_units $north_strip] - 2 * $margin}] $row_height]}]
set north_width [expr {$die_height - $tile_y - $tile_height}]
puts [format "row floorplan: die %.3f x %.3f um, tiles %.3f um square at a pitch of %.3f um from x %.3f y %.3f, channels %.3f um, north strip %.3f um" \
  [microns $die_width] [microns $die_height] [microns $tile_width] [microns $tile_pitch] [microns $tile_x] [microns $tile_y] [microns $channel_width] [microns $north_width]]

initialize_floorplan -site $site \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# tiles
set index 0
foreach tile $tiles {
  $tile setOrient R0
  $tile setLocation [expr {$tile_x + $index * $tile_pitch}] $tile_y
  $tile setPlacementStatus FIRM
  incr index
}

# rows and taps
# Rows stop a halo short of the tiles, which keeps cells off their pins. The tap cell
# also serves as end cap, so the short rows of the channels are tapped at both ends.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# pins
suppress_message PPL 70

# a bus's ports, bit 0 first
proc bits {bus} {
  set names [lmap port [get_ports -quiet $bus*] { get_full_name $port }]
  if {![llength $names]} {
    error "no port $bus"
  }
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> i
    regexp {\[(\d+)\]$} $b -> j
    expr {$i - $j}
  }}} $names
}

# Straps of the grid that run out to the core's edge beside the pins, by layer, and where they start
set strap_layers [dict create \
  M5 [list $m5_strap $margin] \
  M6 [list $m6_strap $margin] \
  M7 [list $m7_strap $margin]]

# Whether a pin at this place along the edge would face a strap of its layer. The grid's
# offsets go to the straps' centre lines, and the second net follows at width plus spacing.
proc faces_strap {layer at} {
  global strap_layers
  if {![dict exists $strap_layers $layer]} {
    return 0
  }
  lassign [dict get $strap_layers $layer] strap start
  set width [db_units [dict get $strap -width]]
  set second [expr {$width + [db_units [dict get $strap -spacing]]}]
  set pitch [db_units [dict get $strap -pitch]]
  set reach [expr {$width / 2 + [db_units 0.3]}]
  set phase [expr {($at - $start - [db_units [dict get $strap -offset]]) % $pitch}]
  foreach centre [list 0 $second $pitch] {
    if {abs($phase - $centre) < $reach} {
      return 1
    }
  }
  return 0
}

# Spreads the pins evenly between two places along one edge, in the order given, on the
# layers in turn. A pin that would face a strap of its layer takes the next free layer.
proc place_edge {edge names layers start end} {
  set tech [[ord::get_db] getTech]
  set step [expr {double($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set at [expr {round($start + ($index + 0.5) * $step)}]
    set turn [expr {$index % [llength $layers]}]
    set layer ""
    foreach next [concat [lrange $layers $turn end] [lrange $layers 0 [expr {$turn - 1}]]] {
      if {![faces_strap $next $at]} {
        set layer $next
        break
      }
    }
    if {$layer eq ""} {
      error "$name faces a strap on every layer of the $edge edge"
    }
    set width [microns [[$tech findLayer $layer] getWidth]]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list [microns $at] 0] -pin_size [list $width 0.096] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 [microns $at]] -pin_size [list 0.096 $width] -force_to_die_boundary
    }
    incr index
  }
}

# south edge in the spine owner's order
proc channel_group {offset tiles} {
  set names {}
  for {set tile 0} {$tile < $tiles} {incr tile} {
    foreach bus [list chan_tx${tile}_${offset}_flit chan_tx${tile}_${offset}_credit chan_rx${tile}_${offset}_flit chan_rx${tile}_${offset}_credit] {
      lappend names {*}[bits $bus]
    }
  }
  return $names
}

set south {}
foreach offset {1 2 3 4} {
  lappend south {*}[channel_group $offset $count]
}
lappend south clk rst_n {*}[bits row_id]
for {set tile 0} {$tile < $count} {incr tile} {
  foreach bus [list link_rx${tile}_flit link_rx${tile}_credit link_tx${tile}_flit link_tx${tile}_credit] {
    lappend south {*}[bits $bus]
  }
}
foreach offset {5 6 7} {
  lappend south {*}[channel_group $offset $count]
}

# West edge, from south to north: the row top's chains near its flops in the south strip,
# APB toward the register file, the test controls, then the tiles' chains toward the north strip.
set chains [llength [bits scan_in]]
set west {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west pclk presetn
foreach bus {apb_paddr apb_psel apb_penable apb_pwrite apb_pprot apb_pstrb apb_pwdata apb_prdata apb_pready apb_pslverr} {
  lappend west {*}[bits $bus]
}
lappend west test_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3
for {set chain $scan_chains} {$chain < $chains} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}

place_edge south $south $south_pin_layers $tile_x $tiles_end
place_edge west $west $west_pin_layers $margin [expr {$die_height - $margin}]

# Puts a cell in the row of a place, just west of it and clear of the cells there, and fixes it.
proc fix_cell {inst x y} {
  global margin site_width row_height
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set row [expr {($y - $margin) / $row_height}]
  set y [expr {$margin + $row * $row_height}]
  set x [expr {$margin + (($x - $margin - [$master getWidth]) / $site_width) * $site_width}]
  set taken {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isPlaced] && [lindex [$other getLocation] 1] == $y} {
      set box [$other getBBox]
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      if {[lindex $span 0] < $x + [$master getWidth] && [lindex $span 1] > $x} {
        set x [expr {$x - $site_width}]
        set moved 1
      }
    }
  }
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock muxes
# Each tile's mux sits in the channel west of the tile's clock pin, the core's above the clk
# pin in the middle of the south edge, and the APB's beside pclk on the west edge.
set index 0
foreach tile $tiles {
  set shape [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry]
  set y [expr {[lindex [$tile getLocation] 1] + ([[lindex $shape 0] yMin] + [[lindex $shape 0] yMax]) / 2}]
  set x [expr {[lindex [$tile getLocation] 0] - [db_units $tile_halo]}]
  set mux [$block findInst u_clock_mux_tile$index.u_and_or]
  fix_cell $mux $x $y
  fix_cell [$block findInst u_clock_mux_tile$index.u_invert] [lindex [$mux getLocation] 0] $y
  incr index
}
foreach {name pin} {core clk apb pclk} {
  lassign [pin_centre $pin] x y
  if {$pin eq "clk"} {
    set y [expr {$margin + [db_units 1.0]}]
  } else {
    set x [expr {$margin + [db_units 2.0]}]
  }
  set mux [$block findInst u_clock_mux_$name.u_and_or]
  fix_cell $mux [expr {$x + [[$mux getMaster] getWidth] / 2}] $y
  fix_cell [$block findInst u_clock_mux_$name.u_invert] [lindex [$mux getLocation] 0] $y
}

# Keeps the cells whose names match the patterns, and are in no region yet, inside a box
proc fence {name patterns box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set cell [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        $group addInst $inst
        break
      }
    }
  }
  if {![llength [$group getInsts]]} {
    error "$name: no cell matches $patterns"
  }
  return [llength [$group getInsts]]
}

# tile feeds
# Each tile's feed keeps to the channel west of the tile, level with the reset and
# configuration pins on the tile's west edge. Tile 0's takes a strip of the west end as wide.
set feed_top 0
foreach mterm [$master getMTerms] {
  if {[regexp {^(rst_n|row_id|cfg_)} [$mterm getName]]} {
    foreach shape [[lindex [$mterm getMPins] 0] getGeometry] {
      set feed_top [expr {max($feed_top, [$shape yMax])}]
    }
  }
}
set feed_width [expr {$channel_width - 2 * [db_units $tile_halo]}]
set index 0
foreach tile $tiles {
  lassign [$tile getLocation] x y
  set east [expr {$x - [db_units $tile_halo]}]
  set cells [fence tile_feed$index $tile_feed_unit$index.* [list [expr {$east - $feed_width}] $y $east [expr {$y + $feed_top}]]]
  puts "tile feed $index: $cells cells in the channel west of the tile"
  incr index
}

# channel mouths
# The channels above the feeds and clock muxes are left to the wires between the strips,
# since repair buffers crowded into the mouths below the middle stages. Their taps go too.
set mouth_bottom [expr {$margin + [snap_up [expr {$tile_y + $feed_top + [db_units $mouth_gap] - $margin}] $row_height]}]
set mouth_taps 0
foreach tile $tiles {
  lassign [$tile getLocation] x y
  set east [expr {$x - [db_units $tile_halo]}]
  set mouth [list [expr {$east - $feed_width}] $mouth_bottom $east [expr {$y + $tile_height}]]
  odb::dbBlockage_create $block {*}$mouth
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [lindex $mouth 0] && [$box xMax] <= [lindex $mouth 2] && [$box yMin] >= [lindex $mouth 1] && [$box yMax] <= [lindex $mouth 3]} {
      odb::dbInst_destroy $inst
      incr mouth_taps
    }
  }
}
puts "channel mouths: $mouth_taps taps taken out"

# row-bus and credit stages
# They keep to the north strip over the middle of the tiles, so that no tile is more than
# half a row away from them.
set middle [expr {($tile_x + $tiles_end) / 2}]
set half [expr {[db_units $middle_width] / 2}]
set north [expr {$tile_y + $tile_height + [db_units $tile_halo]}]
set cells [fence middle_stages [lmap unit $middle_units { string cat $unit .* }] [list [expr {$middle - $half}] $north [expr {$middle + $half}] [expr {$die_height - $margin}]]]
puts "row-bus and credit stages: $cells cells over the middle"

# channel stages
# The stages that drive the spine's pins keep to a band of the south strip in front of their
# channel's pins, since the far row takes most of their cycle. The stages that the pins drive
# are left free to settle between pin and tile.
lassign $channel_stage_band band_low band_high
set channel_cells 0
for {set tile 0} {$tile < $count} {incr tile} {
  foreach offset {1 2 3 4 5 6 7} {
    set xs {}
    foreach bus [list chan_tx${tile}_${offset}_flit chan_tx${tile}_${offset}_credit chan_rx${tile}_${offset}_flit chan_rx${tile}_${offset}_credit] {
      foreach name [bits $bus] {
        lappend xs [lindex [pin_centre $name] 0]
      }
    }
    set xs [lsort -integer $xs]
    set patterns [list u_chan_tx${tile}_$offset.fields_q* u_chan_tx${tile}_$offset.valid_q* u_chan_rx${tile}_$offset.credit_q*]
    incr channel_cells [fence channel${tile}_$offset $patterns \
      [list [lindex $xs 0] [expr {$margin + [db_units $band_low]}] [lindex $xs end] [expr {$margin + [db_units $band_high]}]]]
  }
}
puts "channel stages: $channel_cells cells in front of their pins"

# tile weights
# A tile's weights would reach a far tile's feed from the west end across 700 um, so they
# stand in the north strip halfway between the west end and the feed, and the VC limits,
# which every feed takes, with the last tile's. The register file reads each tile's registers
# into a register of its own beside them, and collects those at the west end.
set west_east [expr {$tile_x - [db_units $tile_halo] - $feed_width}]
set weights_half [expr {[db_units $weights_width] / 2}]
set index 0
foreach tile $tiles {
  set feed [expr {[lindex [$tile getLocation] 0] - [db_units $tile_halo] - $feed_width / 2}]
  set centre [expr {($west_east + $feed) / 2}]
  if {$centre - $weights_half > $west_east} {
    set patterns [list [format {u_regfile.g_tile\[%d\].g_weight*} $index]]
    # the tile's read register, bits 32 i to 32 i + 31 of tile_read
    for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
      lappend patterns [format {u_regfile.tile_read\[%d\]*} $bit]
    }
    if {$index == [llength $tiles] - 1} {
      lappend patterns u_regfile.row_limit* u_regfile.col_limit* u_regfile.u_gate_row_limit.* u_regfile.u_gate_col_limit.*
    }
    set cells [fence weights$index $patterns [list [expr {$centre - $weights_half}] $north [expr {$centre + $weights_half}] [expr {$die_height - $margin}]]]
    puts "tile $index weights: $cells cells at [format %.1f [microns $centre]] um"
  }
  incr index
}

# reset pipeline and link counts
# The reset pipeline stands over the rst_n pin in the middle of the south edge, half a row
# from its farthest flops. The link flits are counted through registers halfway between the
# link pins and the counters in the west end. Both keep just above the channel stages.
proc above_band {x size} {
  global margin band_high
  lassign $size width height
  set bottom [expr {$margin + [db_units $band_high]}]
  list [expr {$x - [db_units $width] / 2}] $bottom [expr {$x + [db_units $width] / 2}] [expr {$bottom + [db_units $height]}]
}
set cells [fence reset u_reset.* [above_band [lindex [pin_centre rst_n] 0] $reset_box]]
puts "reset pipeline: $cells cells over the rst_n pin"
set links [lsort -integer [lmap name [bits link_rx0_flit] { lindex [pin_centre $name] 0 }]]
set x [expr {([lindex $links 0] + $west_east) / 2}]
set cells [fence link_counts {rx_flit* tx_flit*} [above_band $x $count_box]]
puts "link count registers: $cells cells at [format %.1f [microns $x]] um"

# west end
# The APB front end and the rest of the register file keep to the west end, beside their pins.
set cells [fence west_end [lmap unit $west_end_units { string cat $unit .* }] [list $margin $margin $west_east [expr {$die_height - $margin}]]]
puts "west end: $cells cells of $west_end_units"

source scripts/check_row_floorplan.tcl
save_stage floorplan
