# Scan insertion by database edits. The kit's scan flop (SDFH) has only an
# inverted output, so every stage of a chain inverts.

# Net on a block pin, made if the netlist left the pin unconnected
proc port_net {name} {
  set term [[block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $term connect $net
  }
  return $net
}

# A new instance of another master under the same name, with the same
# connections. swapMaster refuses masters with more pins.
proc replace_master {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $twin setLocation $x $y
    $twin setPlacementStatus $status
  }
  return $twin
}

# Swap every plain flop for its scan twin of the same size and flavour, and
# join the scan enable. Returns the number swapped.
proc swap_scan_flops {enable_port} {
  set enable [port_net $enable_port]
  set db [ord::get_db]
  set count 0
  foreach inst [instances_of DFFHQNx*] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_(.*)$} $name -> size suffix]} {
      error "unexpected flop $name"
    }
    set twin [$db findMaster SDFH${size}_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    set scan_flop [replace_master $inst $twin]
    [$scan_flop findITerm SE] connect $enable
    incr count
  }
  return $count
}

# One chain through every scan flop, by location. The west half of the core is
# swept in horizontal strips from north to south, the east half from south to
# north, each strip in the opposite direction of the one before, so that both
# ends lie at the north edge. The halves meet at the middle of the macro
# column nearest the core's centre, so that no strip sweeps over that column
# and its back-to-back neighbour, where only M6 crosses.
# A flop matching one of the avoid patterns never ends the chain.
proc stitch_scan_chain {in_port out_port strip_height avoid out_buffer} {
  set core [[block] getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre $middle
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($column - $middle) < abs($centre - $middle) || $centre == $middle} {
      set centre $column
    }
  }
  set strip_dbu [dbu $strip_height]
  set flops {}
  foreach inst [instances_of SDFH*] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $centre} {
      set half 0
      set strip [expr {([$core yMax] - $y) / $strip_dbu}]
    } else {
      set half 1
      set strip [expr {($y - [$core yMin]) / $strip_dbu}]
    }
    set key [expr {$strip % 2 ? -$x : $x}]
    lappend flops [list $half $strip $key $inst]
  }
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set chain [lmap flop $flops {lindex $flop 3}]

  # Keep a synchronizer's first stage off the end
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![matches_any [[lindex $chain $i] getName] $avoid]} {
      break
    }
  }
  if {$i != $last} {
    set chain [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $chain [expr {$i + 1}] end] [list [lindex $chain $i]]]
  }

  # Stitch
  set previous [port_net $in_port]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "scan_[$inst getName]"]
      $qn connect $previous
    }
  }

  # The output port gets a buffer of its own, because the last stage already
  # drives its functional net. The tie that held the port in the netlist goes.
  set out [port_net $out_port]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set master [[ord::get_db] findMaster $out_buffer]
  set buffer [odb::dbInst_create [block] $master "scan_out_buffer"]
  set box [[lindex $chain end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  return [llength $chain]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
