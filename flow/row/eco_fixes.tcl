# Last fixes of the ECO, for the ends that the sign-off run of the ECO's database still found
# short after the repair rounds, which read port budgets from a reference register that can
# differ from sign-off's (Stord-XBAR timing exceptions, Layout). Each fix is named by the register pin
# that it serves, so that a rebuild that changes the repair's own cell names keeps it; a pin
# that matches nothing stops the stage. Each entry gives sign-off's slack on both sides.

# Setup misses: the hold buffer that drives the pin is taken out, where hold keeps the rest.
set eco_fix_removed_buffers {}

# Hold misses: a buffer before the pin, of a cell that leaves setup at SS in hand. The list
# belongs to one layout. The 39 channel inputs that release 1.0's sign-off read short lie on
# paths that the 1.2 layout routes differently, where the same buffers cost up to 32 ps of
# setup. The sign-off run of the 1.2 row's ECO database without fixes (commit 446cbff) read
# hold at SS in shift and capture 1.4 ps short at one channel input, whose setup at SS in func
# is 154 ps. With the route stage's hold repair padding only the misses, the sign-off run of
# the ECO database with that fix read hold at FF in shift and capture 0.1 ps short at a second
# channel input (chan_rx5_1_flit[8]), whose setup at SS in func the layout reads at 39 ps
# with its 30 ps of extra input budget (Stord-XBAR timing exceptions, Layout), and the layout's hold
# there at 9.8 ps. An LVT BUFx2 adds about 30 ps at SS with its wire.
set eco_fix_hold_buffers {
  {u_chan_rx7_1.fields_q[5]$_DFF_P_/D} BUFx2_ASAP7_75t_L
  {u_chan_rx5_1.fields_q[8]$_DFF_P_/D} BUFx2_ASAP7_75t_L
}

# Repair names each hold buffer that it adds hold<N>.
proc eco_fix_hold_driver {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^hold\d+$} [$inst getName]]} {
        return $inst
      }
    }
  }
  return "NULL"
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
  if {![llength $eco_fix_removed_buffers] && ![llength $eco_fix_hold_buffers]} {
    puts "ECO fixes: none listed"
    return
  }

  # every pin first, so that a changed build stops before any edit
  set removed {}
  foreach pin $eco_fix_removed_buffers {
    if {![llength [get_pins -quiet $pin]]} {
      error "ECO fix: no pin $pin"
    }
    set inst [eco_fix_hold_driver $pin]
    if {$inst eq "NULL"} {
      error "ECO fix: no hold buffer drives $pin"
    }
    lappend removed [$inst getName]
  }
  foreach {pin cell} $eco_fix_hold_buffers {
    if {![llength [get_pins -quiet $pin]]} {
      error "ECO fix: no pin $pin"
    }
  }

  global_route -start_incremental
  set touched {}
  # nets by name, since removing a buffer deletes one of its two nets
  foreach name $removed {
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
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_eco$count -net_name hold_eco_net$count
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
  puts "ECO fixes: [llength $removed] hold buffers taken out ($removed), $count hold buffers added"
}
