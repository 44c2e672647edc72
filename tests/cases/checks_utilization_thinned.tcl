# Bad input for the utilization check: the scan-swapped tile with every fifth cell taken out

source flow/common.tcl
source scripts/check_kit.tcl

read_check_kit SS
read_db $results/scan.odb
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && [incr index] % 5 == 0} {
    odb::dbInst_destroy $inst
  }
}

file mkdir $::env(CASE_RESULTS)
write_db $::env(CASE_RESULTS)/scan.odb
