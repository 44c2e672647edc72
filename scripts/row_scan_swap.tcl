# Row top scan flop swap: each DFFHQNx1 becomes its scan twin SDFHx1 of the same flavour,
# but the scan_en register, which stays a plain flop. Both cells store the complement of D
# on QN, so D, CLK, QN and the placement group stay. SE goes to the registered scan enable
# that also feeds the tiles, and SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[[lindex [tiles] 0] findITerm scan_en] getNet]
puts "scan swap: enable net [$scan_enable getName]"

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^${scan_flop}_(.+)\$" $master -> flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_enable_register* $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster ${scan_twin}_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [lsearch -all -inline -regexp [lmap inst [$block getInsts] { list [[$inst getMaster] getName] [$inst getName] }] {^(DFF|DHL|DLL)}]
puts "scan swap: $swapped flops swapped, kept as plain flops: $kept"
if {[llength $kept] != 1 || [llength $left] != 1} {
  error "expected the scan_en register alone to stay a plain flop, found: $left"
}
