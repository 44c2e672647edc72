# Scan chains of a stitched database, traced from each scan_in port, one element a line

read_db $::env(DB)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# cells by master name
proc scan_cell {master} {
  regexp {^SDF} [$master getName]
}

proc latch_cell {master} {
  regexp {^(DLL|DHL)} [$master getName]
}

proc storage_cell {master} {
  regexp {^(DFF|SDF|DLL|DHL)} [$master getName]
}

# A buffer or inverter has one signal input and one output.
proc repeater {master} {
  set inputs 0
  set outputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$term getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![storage_cell $master] && ![$master isBlock]}
}

proc inverting {master} {
  regexp {^(INV|CKINV|NAND|NOR)} [$master getName]
}

# A two-input gate whose other input comes from test_mode alone qualifies the scan data
# at the row's scan ports, and the chain passes it.
proc qualifier {inst pin} {
  set master [$inst getMaster]
  if {[storage_cell $master] || [$master isBlock]} {
    return 0
  }
  set others {}
  set outputs 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$term isOutputSignal]} {
      incr outputs
    } elseif {[$term isInputSignal] && $term ne $pin} {
      lappend others $term
    }
  }
  if {$outputs != 1 || [llength $others] != 1} {
    return 0
  }
  expr {[ports_behind [[lindex $others 0] getNet]] eq "test_mode"}
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# Ports that reach a net backward through logic, stopping at storage and blocks, and
# through a clock gate's clock pin alone. In test mode a register's clock is the scan
# clock among them.
set port_memo [dict create]
proc ports_behind {net {depth 0}} {
  global port_memo
  if {$net eq "NULL" || $depth > 64} {
    return {}
  }
  set key [$net getId]
  if {[dict exists $port_memo $key]} {
    return [dict get $port_memo $key]
  }
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend found [$port getName]
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![storage_cell $master] && ![$master isBlock]} {
      set inputs [lsearch -all -inline -not [$inst getITerms] $driver]
      set clocks [lmap pin $inputs { expr {[[$pin getMTerm] getSigType] eq "CLOCK" ? $pin : [continue]} }]
      if {[llength $clocks]} {
        set inputs $clocks
      }
      foreach pin $inputs {
        if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
          lappend found {*}[ports_behind [$pin getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set port_memo $key $found
  return $found
}

proc clock_of {pin} {
  set ports [ports_behind [$pin getNet]]
  set scan [lsearch -all -inline -glob $ports scan_clk*]
  if {[llength $scan] == 1} {
    set clock [lindex $scan 0]
    return [list [string range $clock end end] $clock]
  }
  set functional [lsearch -all -inline -not -regexp $ports {^(scan_|test_mode)}]
  if {[llength $scan] == 0 && [llength $functional] == 1} {
    return [list - [lindex $functional 0]]
  }
  return [list ? [join $ports +]]
}

# The next chain element behind a net, through buffers and inverters. Each result is
# {kind object inversions}: an SI pin, a lockup latch's D pin, a block's scan_in pin or a
# scan_out port. Functional loads are passed over.
proc chain_loads {net {inversions 0} {depth 0}} {
  set loads {}
  if {$depth > 32} {
    return $loads
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$port getName]]} {
      lappend loads [list port $port $inversions]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name [[$pin getMTerm] getName]
    if {[scan_cell $master] && $name eq "SI"} {
      lappend loads [list flop $pin $inversions]
    } elseif {[latch_cell $master] && $name eq "D"} {
      set onward [chain_loads [[output_pin $inst] getNet] 0 [expr {$depth + 1}]]
      if {[llength $onward]} {
        lappend loads [list lockup $pin $inversions]
      }
    } elseif {[$master isBlock] && [string match {scan_in\[*} $name]} {
      lappend loads [list block $pin $inversions]
    } elseif {[repeater $master] || [qualifier $inst $pin]} {
      set out [[output_pin $inst] getNet]
      if {$out ne "NULL"} {
        set step [expr {$inversions + [inverting $master]}]
        lappend loads {*}[chain_loads $out $step [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

set report [open $::env(OUT) w]
puts $report "chain,scan_in,scan_out,position,kind,instance,cell,group,clock,inverts,note"

proc row {chain scan_in scan_out position kind instance cell group clock inverts note} {
  global report
  puts $report [join [list $chain $scan_in $scan_out $position $kind [plain $instance] $cell $group $clock $inverts $note] ,]
}

set inputs {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    lappend inputs [list $index $port]
  }
}

set chained [dict create]
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry chain port
  set scan_in [$port getName]
  set net [$port getNet]
  set elements {}
  set scan_out ""
  set fault ""
  set steps 0
  while {$scan_out eq "" && $fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open net"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      set fault "ends at net [plain [$net getName]]"
      break
    }
    if {[llength $loads] > 1} {
      set fault "forks at net [plain [$net getName]]"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    if {$inversions % 2} {
      lappend elements [list inverter "" "" - - 1 "$inversions inverters"]
    }
    if {[incr steps] > 100000} {
      set fault "loops"
      break
    }
    switch $kind {
      port {
        set scan_out [$object getName]
      }
      flop {
        set inst [$object getInst]
        if {[dict exists $chained [$inst getName]]} {
          set fault "loops at [plain [$inst getName]]"
          break
        }
        dict set chained [$inst getName] 1
        set master [$inst getMaster]
        set out [output_pin $inst]
        set inverts [expr {[[$out getMTerm] getName] eq "QN"}]
        lassign [clock_of [$inst findITerm CLK]] group clock
        lappend elements [list flop $inst [$master getName] $group $clock $inverts ""]
        set net [$out getNet]
      }
      lockup {
        set inst [$object getInst]
        dict set chained [$inst getName] 1
        lassign [clock_of [$inst findITerm CLK]] group clock
        lappend elements [list lockup $inst [[$inst getMaster] getName] $group $clock 0 ""]
        set net [[output_pin $inst] getNet]
      }
      block {
        set inst [$object getInst]
        set name [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $name -> index
        lassign [clock_of [$inst findITerm clk]] group clock
        lappend elements [list block $inst [[$inst getMaster] getName] $group $clock - $name]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  if {$fault ne ""} {
    set scan_out "-"
  }
  set position 0
  foreach element $elements {
    lassign $element kind inst cell group clock inverts note
    set name [expr {$inst eq "" ? "" : [$inst getName]}]
    row $chain $scan_in $scan_out $position $kind $name $cell $group $clock $inverts $note
    incr position
  }
  if {$fault ne ""} {
    row $chain $scan_in - $position broken "" "" - - - $fault
  }
}

# registers and latches on no chain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[storage_cell $master] && ![dict exists $chained [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    lassign [clock_of $clock_pin] group clock
    row "" "" "" "" non-scan [$inst getName] [$master getName] $group $clock - ""
  }
}
close $report
puts "chain report: [llength $inputs] chains, [dict size $chained] elements on them"
