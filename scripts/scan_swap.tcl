# Scan flop swap: each DFFHQNx1 becomes its scan twin SDFHx1 of the same flavour.
# Both store the complement of D on QN, so D, CLK and QN keep their nets. SE goes
# to scan_en, and SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^${scan_flop}_(.+)\$" $master -> flavour]} {
    continue
  }
  set twin [$db findMaster ${scan_twin}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF|^DHL|^DLL}]]
puts "scan swap: $swapped flops swapped, $left other flops or latches left"
if {$left} {
  error "flops or latches without a scan twin remain"
}
