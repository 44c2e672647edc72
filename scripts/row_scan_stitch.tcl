# Row top scan stitch by location, after global placement.
# The scan flops are cut into one band a chain, bottom to top, in equal shares. Each chain runs
# east along the upper half of its band and back west along the lower half, so that both ends
# lie near the west edge, where scan_in[i] and scan_out[i] stand. Every SDFH stores the
# complement of SI on QN, so each stage inverts.

set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster $port_buffer]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# A port buffer at the pin, for detailed placement to legalise
proc add_buffer {name input output port} {
  global buffer
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set inst [odb::dbInst_create [ord::get_db_block] $buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# A synchronizer's first stage may feed only its second, so no chain ends on one.
proc first_stage {inst} {
  string match "*.u_sync_*.stage1*" [$inst getName]
}

# The APB registers take pclk in functional mode, asynchronous to clk, so no chain begins
# on one: its scan input would be a path from a clk-timed port into pclk.
set apb_clock [[[[$block findInst u_clock_mux_apb.u_and_or] findITerm Y] getNet] getName]
proc apb_register {inst} {
  global apb_clock
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [$net getName] eq $apb_clock}
}

# The scan data ports are qualified by test_mode, as the RTL does for the tiles' chains, so
# that no functional-mode path starts at scan_in or ends at scan_out. The gates take
# test_mode behind its port buffer.
set qualifier [$db findMaster $scan_qualifier]
set test_mode_port [[$block findBTerm test_mode] getNet]
set test_mode ""
foreach pin [$test_mode_port getITerms] {
  if {[[[$pin getInst] getMaster] getName] eq $port_buffer && [$pin isInputSignal]} {
    set test_mode [[[$pin getInst] findITerm Y] getNet]
    break
  }
}
# Synthesis can leave test_mode driving only an inverter, which the port buffers then skip:
# every load moves behind a new port buffer.
if {$test_mode eq ""} {
  set test_mode [odb::dbNet_create $block test_mode_buffered]
  foreach pin [$test_mode_port getITerms] {
    $pin disconnect
    $pin connect $test_mode
  }
  add_buffer test_mode_buffer $test_mode_port $test_mode test_mode
}

proc add_qualifier {name input output port} {
  global qualifier test_mode
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set inst [odb::dbInst_create [ord::get_db_block] $qualifier $name]
  [$inst findITerm A] connect $input
  [$inst findITerm B] connect $test_mode
  [$inst findITerm Y] connect $output
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Each tile chain's head register in the row top is a scan flop too; it takes the chain's
# scan_in on D and on SI alike and joins no chain of the row top.
set heads 0
set flops {}
foreach inst [$block getInsts] {
  if {![string match "${scan_twin}_*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match "g_scan_head*" [$inst getName]]} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      error "chain head [$inst getName] has no scan_in on D"
    }
    [$inst findITerm SI] connect $data
    incr heads
    continue
  }
  lappend flops [list $inst {*}[centre $inst]]
}
if {$heads != 136} {
  error "expected 136 chain heads, one a tile chain, found $heads"
}
set count [llength $flops]
if {$count > $scan_chains * $scan_chain_limit} {
  error "$count flops need more than $scan_chains chains of $scan_chain_limit"
}
set flops [lsort -integer -index 2 $flops]

set description [open $results/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end
  set half [expr {[llength $band] / 2}]
  set upper [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set order [lmap entry [concat $upper $lower] { lindex $entry 0 }]
  # turn the chain until it neither ends on a synchronizer's first stage nor begins on an
  # APB register
  set turns 0
  while {[first_stage [lindex $order end]] || [apb_register [lindex $order 0]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    if {[incr turns] > [llength $order]} {
      error "chain $chain has no order that meets the end rules"
    }
  }

  # scan_in through a port buffer and its qualifier to the first flop
  set buffered [odb::dbNet_create $block "scan_in_$chain\_buffered"]
  add_buffer "scan_in_buffer_$chain" [port_net "scan_in\[$chain\]"] $buffered "scan_in\[$chain\]"
  set head [odb::dbNet_create $block "scan_in_$chain\_qualified"]
  add_qualifier "scan_in_qualifier_$chain" $buffered $head "scan_in\[$chain\]"
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  # the tie cell of scan_out gives way to a port buffer from the last flop
  set tail [port_net "scan_out\[$chain\]"]
  foreach pin [$tail getITerms] {
    if {[$pin isOutputSignal]} {
      odb::dbInst_destroy [$pin getInst]
    }
  }
  set qualified [odb::dbNet_create $block "scan_out_$chain\_qualified"]
  add_qualifier "scan_out_qualifier_$chain" $previous $qualified "scan_out\[$chain\]"
  add_buffer "scan_out_buffer_$chain" $qualified $tail "scan_out\[$chain\]"

  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] group 0 scan_clk0 [llength $order] flops, each inverting"
  foreach flop $order {
    puts $description "  [string map {\\ {}} [$flop getName]]"
  }
}
close $description
puts "scan stitch: $heads chain heads; $count flops in $scan_chains chains of [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}]"
