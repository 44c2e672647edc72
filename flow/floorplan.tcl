# Floorplan: die from the netlist's cell area, rows, tracks, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $results/synth.v
link_design $top
read_timing

# core size
# Flops count at the area of their scan twin, which they become after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp "^${scan_flop}_(.+)\$" [$master getName] -> flavour]} {
    set master [[ord::get_db] findMaster ${scan_twin}_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
set side [expr {sqrt($cell_area / $core_utilization)}]
puts [format "cell area %.1f um2, %d rows of %d sites at the core utilization" \
  $cell_area [expr {int(ceil($side / $row_height))}] [expr {int(ceil($side / $site_width))}]]
set rows $tile_core_rows
set sites $tile_core_sites
puts [format "core %d rows of %d sites, %.2f x %.2f um, utilization %.3f" \
  $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {$cell_area / ($sites * $site_width * $rows * $row_height)}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
suppress_message PPL 70

# a bus's ports, bit 0 first
proc bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> i
    regexp {\[(\d+)\]$} $b -> j
    expr {$i - $j}
  }}} $names
}

# Spreads the pins evenly along one edge, in the order given; place_pin snaps each to a track.
proc place_edge {edge layer names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {double([$die xMin]) / $dbu}]
  set y0 [expr {double([$die yMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]
  set y1 [expr {double([$die yMax]) / $dbu}]
  if {$edge in {north south}} {
    set step [expr {($x1 - $x0) / ([llength $names] + 1)}]
  } else {
    set step [expr {($y1 - $y0) / ([llength $names] + 1)}]
  }
  set index 0
  foreach name $names {
    incr index
    switch $edge {
      north { set at [list [expr {$x0 + $index * $step}] $y1]; set size {0.024 0.096} }
      south { set at [list [expr {$x0 + $index * $step}] $y0]; set size {0.024 0.096} }
      west { set at [list $x0 [expr {$y0 + $index * $step}]]; set size {0.096 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $at -pin_size $size -force_to_die_boundary
  }
}

# Row bus and row-buffer credits face the row's middle.
set north {}
foreach bus {rowbus_tx rowbus_rx rbcredit_tx rbcredit_rx} {
  lappend north {*}[bits $bus*]
}

# Column channels by offset, then the link, toward the spine.
set flit_width [llength [get_ports link_tx_flit*]]
set credit_width [llength [get_ports link_tx_credit*]]
set offsets [expr {[llength [get_ports chan_tx_flit*]] / $flit_width}]
set south {}
for {set slice 0} {$slice < $offsets} {incr slice} {
  foreach {bus width} [list chan_tx_flit $flit_width chan_tx_credit $credit_width chan_rx_flit $flit_width chan_rx_credit $credit_width] {
    lappend south {*}[lrange [bits $bus*] [expr {$slice * $width}] [expr {($slice + 1) * $width - 1}]]
  }
}
foreach bus {link_tx_flit link_tx_credit link_rx_flit link_rx_credit} {
  lappend south {*}[bits $bus*]
}

# Clock, reset, strap, configuration and scan come from the row top.
set west [list rst_n {*}[bits row_id*]]
foreach bus {cfg_row_limit cfg_col_limit cfg_sub_weight cfg_out_weight} {
  lappend west {*}[bits $bus*]
}
lappend west clk scan_en {*}[bits scan_in*] {*}[bits scan_out*]

place_edge north $pin_layer_vertical $north
place_edge south $pin_layer_vertical $south
place_edge west $pin_layer_horizontal $west

source scripts/check_floorplan.tcl
save_stage floorplan
