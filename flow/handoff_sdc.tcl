# Constraints of one mode as the timer reads them at one corner, with the mean clock
# arrivals of the final database and its extracted parasitics

source [file join [file dirname [info script]] handoff_kit.tcl]

read_spef $::env(SPEF)

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $out/${top}_$::env(MODE)_$corner.sdc
