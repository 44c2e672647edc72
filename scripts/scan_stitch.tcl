# Scan stitch by location, after global placement.
# The flops are cut into one band a chain, bottom to top, in equal shares. Each chain
# runs east along the upper half of its band and back west along the lower half, so
# that both ends lie near the west edge, where scan_in[i] and scan_out[i] stand.
# Every SDFH stores the complement of SI on QN, so each stage inverts.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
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

# A port buffer placed at the pin, for detailed placement to legalise.
proc add_buffer {name input output at} {
  global buffer
  set inst [odb::dbInst_create [ord::get_db_block] $buffer $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$at
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [$box xMin] [$box yMin]
}

# flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match "${scan_twin}_*" [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set count [llength $flops]

# one chain for each scan_in port
set scan_chains 0
foreach port [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$port getName]]} {
    incr scan_chains
  }
}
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

  # scan_in through a port buffer to the first flop
  set head [odb::dbNet_create $block "scan_in_$chain\_buffered"]
  add_buffer "scan_in_buffer_$chain" [port_net "scan_in\[$chain\]"] $head [pin_place "scan_in\[$chain\]"]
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
  add_buffer "scan_out_buffer_$chain" $previous $tail [pin_place "scan_out\[$chain\]"]

  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order] flops, each inverting"
  foreach flop $order {
    puts $description "  [string map {\\ {}} [$flop getName]]"
  }
}
close $description
puts "scan stitch: $count flops in $scan_chains chains of [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}]"
