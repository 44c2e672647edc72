# Power grid: the tile's rails and straps in the row top's own area, M7 to M9 over the whole
# row, joined to the tiles' M6 pins and fed from bumps on M9

source [file join [file dirname [info script]] common.tcl]

open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# bumps
# VDD and VSS alternate in both directions on the bump pitch, from the die's lower left corner.
set bumps {}
for {set column 0} {$bump_offset + $column * $bump_pitch < [$die xMax] / double($dbu)} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch < [$die yMax] / double($dbu)} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$bump_offset + $column * $bump_pitch}] [expr {$bump_offset + $row * $bump_pitch}]]
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap

# Under each column of bumps lie two pairs of M9 straps, VDD and VSS in turn, so that every
# bump lands on two straps of its own net whichever net it carries. Offsets go to the centre lines.
set m9_step [expr {$m9_width + $m9_spacing}]
set first [expr {$bump_offset - 1.5 * $m9_step - [$core xMin] / double($dbu)}]
foreach shift [list 0 [expr {2 * $m9_step}]] {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -offset [expr {$first + $shift}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules want the V6 and V8 cuts further apart than the grid's default arrays place them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The tiles' M6 pins meet the row's M7 straps.
define_pdn_grid -macro -name tiles -cells $tile_master -grid_over_boundary -halo $tile_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

source scripts/check_pin_straps.tcl

# Feed points for sign-off: each M9 strap of a bump's net under its pad, at points spread
# along the pad's length, since the pad lands on the strap over its whole 16 um.
set pad_half [expr {$bump_pad / 2.0}]
set points {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net x y
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set left [expr {[$wire xMin] / double($dbu)}]
      set right [expr {[$wire xMax] / double($dbu)}]
      if {$right > $x - $pad_half && $left < $x + $pad_half && [$wire yMin] <= $y * $dbu && [$wire yMax] >= $y * $dbu} {
        foreach along $bump_pad_points {
          dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $along}]]
        }
      }
    }
  }
}
set file [open $results/bumps.toml w]
puts $file "# [llength $bumps] bumps on a $bump_pitch um pitch, [llength $bump_pad_points] feed points on each strap under a pad"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $file
puts "bumps: [llength $bumps], feed points VDD [llength [dict get $points VDD]], VSS [llength [dict get $points VSS]]"

save_stage pdn
