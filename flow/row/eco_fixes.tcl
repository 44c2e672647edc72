# Last fixes of the ECO, by name, for the ends that the sign-off run of the ECO's database
# (commit eb9b34a, run of 23:58) still found short, after the repair rounds, which read port
# budgets from a reference register that differs from sign-off's (doc/constraints.rst, Layout).
# The names are those of the deterministic build at 8 threads; a name that is missing stops
# the stage. Each entry gives sign-off's slack on both sides of the end.

# Setup at SS in func: a hold buffer out of the path, where hold at FF keeps the rest.
#   u_chan_tx1_4.credit_q[1]: setup -7.0 ps, hold at FF +33.0 ps (func, shift, capture)
#   u_chan_tx6_4.credit_q[1]: setup -3.8 ps, hold at FF +18.2 ps
set eco_fix_removed_buffers {hold83100 hold82980}

# Hold at FF in shift and capture: a buffer before the register's data pin, of a threshold
# flavour that leaves setup at SS in hand.
#   APB inputs: hold -2.5 to -0.1 ps, setup at SS over 600 ps in every mode
#   u_chan_rx5_1.fields_q[1]: hold -0.7 ps, setup at SS in func +42.4 ps
#   u_chan_rx0_7.fields_q[10]: hold -1.4 ps, setup at SS in func +28.8 ps, so a low-Vt buffer
set eco_fix_hold_buffers {
  {u_apb.request_wdata[13]$_DFFE_PP_/D} BUFx2_ASAP7_75t_R
  {u_apb.request_addr[8]$_DFFE_PP_/D} BUFx2_ASAP7_75t_R
  {u_apb.request_addr[10]$_DFFE_PP_/D} BUFx2_ASAP7_75t_R
  {u_apb.request_addr[11]$_DFFE_PP_/D} BUFx2_ASAP7_75t_R
  {u_apb.request_addr[4]$_DFFE_PP_/D} BUFx2_ASAP7_75t_R
  {u_apb.request_addr[7]$_DFFE_PP_/D} BUFx2_ASAP7_75t_R
  {u_apb.elapsed[1]$_SDFFE_PP0P_/D} BUFx2_ASAP7_75t_R
  {u_apb.request_strb[0]$_DFFE_PP_/D} BUFx2_ASAP7_75t_R
  {u_apb.request_wdata[14]$_DFFE_PP_/D} BUFx2_ASAP7_75t_R
  {u_chan_rx5_1.fields_q[1]$_DFF_P_/D} BUFx2_ASAP7_75t_R
  {u_chan_rx0_7.fields_q[10]$_DFF_P_/D} BUFx2_ASAP7_75t_L
}

# The run of the database above (commit ec4ad07, run of 00:11) met setup everywhere and read
# hold at FF in shift and capture under 5 ps at 39 more APB data pins, one of them -0.5 ps
# (u_apb.request_wdata[22]), where the repair rounds saw their margin in hand. Each gets a
# buffer; their setup at SS is over 600 ps in every mode.
foreach pin {
  {u_apb.request_wdata[22]$_DFFE_PP_/D}
  {u_apb.request_wdata[7]$_DFFE_PP_/D}
  {u_apb.request_addr[9]$_DFFE_PP_/D}
  {u_apb.request_wdata[5]$_DFFE_PP_/D}
  {u_apb.request_wdata[20]$_DFFE_PP_/D}
  {u_apb.request_wdata[25]$_DFFE_PP_/D}
  {u_apb.state[0]$_SDFFE_PP0P_/D}
  {u_apb.request_wdata[2]$_DFFE_PP_/D}
  {u_apb.request_wdata[4]$_DFFE_PP_/D}
  {u_apb.request_wdata[21]$_DFFE_PP_/D}
  {u_apb.request_wdata[15]$_DFFE_PP_/D}
  {u_apb.request_addr[6]$_DFFE_PP_/D}
  {u_apb.request_addr[5]$_DFFE_PP_/D}
  {u_apb.request_wdata[17]$_DFFE_PP_/D}
  {u_apb.request_wdata[23]$_DFFE_PP_/D}
  {u_apb.request_wdata[28]$_DFFE_PP_/D}
  {u_apb.request_wdata[0]$_DFFE_PP_/D}
  {u_apb.request_wdata[12]$_DFFE_PP_/D}
  {u_apb.request_wdata[6]$_DFFE_PP_/D}
  {u_apb.request_addr[2]$_DFFE_PP_/D}
  {u_apb.request_strb[2]$_DFFE_PP_/D}
  {u_apb.request_wdata[30]$_DFFE_PP_/D}
  {u_apb.request_wdata[27]$_DFFE_PP_/D}
  {u_apb.request_wdata[3]$_DFFE_PP_/D}
  {u_apb.request_write$_DFFE_PP_/D}
  {u_apb.request_wdata[1]$_DFFE_PP_/D}
  {u_apb.request_wdata[10]$_DFFE_PP_/D}
  {u_apb.request_addr[3]$_DFFE_PP_/D}
  {u_apb.request_wdata[18]$_DFFE_PP_/D}
  {u_apb.request$_SDFFE_PP0P_/D}
  {u_apb.request_wdata[11]$_DFFE_PP_/D}
  {u_apb.request_strb[1]$_DFFE_PP_/D}
  {u_apb.request_wdata[16]$_DFFE_PP_/D}
  {u_apb.request_wdata[29]$_DFFE_PP_/D}
  {u_apb.request_wdata[24]$_DFFE_PP_/D}
  {u_apb.request_wdata[9]$_DFFE_PP_/D}
  {u_apb.request_wdata[19]$_DFFE_PP_/D}
  {u_apb.state[1]$_SDFFE_PP0P_/D}
  {u_apb.request_wdata[26]$_DFFE_PP_/D}
} {
  lappend eco_fix_hold_buffers $pin BUFx2_ASAP7_75t_R
}

proc eco_fix_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc apply_eco_fixes {} {
  global eco_fix_removed_buffers eco_fix_hold_buffers results
  set block [ord::get_db_block]

  # every name first, so that a changed build stops before any edit
  foreach name $eco_fix_removed_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "ECO fix: no buffer $name"
    }
  }
  foreach {pin cell} $eco_fix_hold_buffers {
    if {![llength [get_pins -quiet $pin]]} {
      error "ECO fix: no pin $pin"
    }
  }

  global_route -start_incremental
  set touched {}
  # nets by name, since removing a buffer deletes one of its two nets
  foreach name $eco_fix_removed_buffers {
    set inst [$block findInst $name]
    foreach net [eco_fix_nets_of $inst] {
      lappend touched [$net getName]
    }
    remove_buffers [get_cells $name]
  }
  set count 0
  foreach {pin cell} $eco_fix_hold_buffers {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    lappend touched [$net getName]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold_net
    lappend touched [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName]
    incr count
  }
  detailed_placement
  global_connect
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/eco_drc_fixes.rpt
  puts "ECO fixes: [llength $eco_fix_removed_buffers] buffers taken out, $count hold buffers added"
}
