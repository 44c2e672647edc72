# Bad input for the skew check: a clock tree on the placed tile, then one register clocked
# through a chain of buffers behind its leaf

source flow/common.tcl

open_stage placed
estimate_parasitics -placement
clock_tree_synthesis

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set register [sta::sta_to_db_pin [lindex [all_registers -edge_triggered -clock_pins] 0]]
set leaf [$register getNet]
lassign [[$register getInst] getLocation] x y
$register disconnect
set net $leaf
for {set index 0} {$index < 16} {incr index} {
  set cell [odb::dbInst_create $block $buffer late_leaf_buffer$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_leaf_net$index]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
}
$register connect $net
puts "late leaf: [[$register getInst] getName] behind 16 buffers"

file mkdir $::env(CASE_RESULTS)
write_db $::env(CASE_RESULTS)/final.odb
