# Bad input for the target check: one scan flop taken off its chain

source flow/common.tcl
read_kit
read_db $results/$::env(STAGE).odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "${scan_twin}_*" [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
source scripts/check_targets.tcl
