# Pin check after the power grid: no signal pin faces a strap of its own layer that runs out
# to the core's edge beside it, so that the router can leave every pin on its layer.

set block [ord::get_db_block]
set core [$block getCoreArea]

# straps that reach the south and west edges of the core
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getDirection] eq "VERTICAL" && [$wire yMin] <= [$core yMin]} {
        dict lappend straps [$layer getName] [list [$wire xMin] [$wire xMax] $net]
      } elseif {[$layer getDirection] eq "HORIZONTAL" && [$wire xMin] <= [$core xMin]} {
        dict lappend straps [$layer getName] [list [$wire yMin] [$wire yMax] $net]
      }
    }
  }
}

# signal pins on the same layers
set faces 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {![dict exists $straps [$layer getName]]} {
    continue
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set low [$box xMin]
    set high [$box xMax]
  } else {
    set low [$box yMin]
    set high [$box yMax]
  }
  foreach strap [dict get $straps [$layer getName]] {
    lassign $strap strap_low strap_high net
    if {max($strap_low - $high, $low - $strap_high) < [$layer getSpacing]} {
      incr faces
      puts "  [$port getName] on [$layer getName] faces a $net strap"
      break
    }
  }
}
puts "pin check: $faces pins face straps of their own layer"
if {$faces} {
  error "pin check failed"
}
