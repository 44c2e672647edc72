# laypnr: its routability estimate of the placed design, crowded places to a report and figures to the run log
tee -variable summary [list check_routability -report_file $results/placed_congestion.rpt]
set crowded [expr {[regexp {(\d+)% of the die asks for over 100%} $summary -> share] ? $share : 0}]
set over [expr {[regexp {adds up to (\d+) tracks} $summary -> tracks] ? $tracks : 0}]
set congestion [format " crowded %d%% over 100%%, %d tracks over 115%%" $crowded $over]
