# Metal-only changes on a finished layout: spare cells, rewiring and rerouting

set ::eco_taken {}
set ::eco_nets {}
set ::eco_repeaters {}

# Instance whose name matches a regular expression, exactly one
proc find_instance {pattern} {
  set found [lmap inst [[block] getInsts] {expr {[regexp $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Centre of an instance pin's cell, or of a port's shape
proc pin_centre {pin} {
  if {[$pin getTypeName] eq "dbBTerm"} {
    set box [$pin getBBox]
  } else {
    set box [[$pin getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean position of a set of instances, in database units
proc centre_of {instances} {
  set sum_x 0
  set sum_y 0
  foreach inst $instances {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $instances]}] [expr {$sum_y / [llength $instances]}]]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE_TIELOW"} {
      return 1
    }
  }
  return 0
}

# A spare is free while every data input sits on a tie-low net and, for a
# gate, the output is open. A spare flop's output always drives its scan link.
proc spare_free {inst} {
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      if {![tie_driven [$iterm getNet]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && !$sequential && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Driver of a clock net traced back through buffers and inverters to a port or
# a clock gate, whose name is returned
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "clock of [$net getName] not found within 64 stages"
}

# The free spare of a kind nearest to a point, taken for good. Kind is the
# master's name up to the library suffix (INVx1, SDFHx1). A flop can be held
# to the clock of a working register.
proc take_spare {kind point {clock_of ""}} {
  lassign $point x y
  set wanted ""
  if {$clock_of ne ""} {
    set wanted [clock_source [[$clock_of findITerm CLK] getNet]]
  }
  set best ""
  foreach inst [[block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![string match ${kind}_* [[$inst getMaster] getName]]} continue
    if {$inst in $::eco_taken || ![spare_free $inst]} continue
    if {$wanted ne "" && [clock_source [[$inst findITerm CLK] getNet]] ne $wanted} continue
    lassign [centre_of [list $inst]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $inst
    }
  }
  if {$best eq ""} {
    error "no free spare $kind left"
  }
  lappend ::eco_taken $chosen
  $chosen setDoNotTouch 0
  puts [format "spare %s (%s) at %.2f um from (%.2f, %.2f)" [$chosen getName] $kind \
    [microns $best] [microns $x] [microns $y]]
  return $chosen
}

# Pin moved onto a net. Both nets lose their dont_touch for the edit and are
# rerouted. The database ignores edits under dont_touch without a word, so the
# result is read back.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch_net $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    touch_net $net
    $iterm connect $net
  }
  if {[$iterm getNet] ne $net} {
    error "[$inst getName]/$pin did not move to [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}

proc touch_net {net} {
  $net setDoNotTouch 0
  if {$net ni $::eco_nets} {
    lappend ::eco_nets $net
  }
}

proc new_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create [block] $name]
}

# Pins that read a net in the synthesized netlist, as {instance pin} pairs.
# Floorplanning gives every tied input a tie cell of its own, so in the layout
# some readers of a provision's tie sit on ties of their own, and only the
# synthesized netlist still tells which.
proc synthesized_readers {file net} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set readers {}
  foreach statement [split $text ";"] {
    if {[string first $net $statement] < 0} continue
    if {![regexp {^\s*(\S+)\s+(\\\S+ |\S+)\s*\(} $statement -> master inst]} continue
    foreach {match pin connected} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $statement] {
      if {[string trimleft [string trim $connected] \\] eq $net} {
        lappend readers [list [string trimleft [string trim $inst] \\] $pin]
      }
    }
  }
  return $readers
}

# Every synthesized reader of a provision's tie net joins that net again, so
# that all of them see the new driver. A reader that the layout moved to a tie
# of its own leaves that tie unconnected in place. Returns the pins moved.
proc gather_readers {net file} {
  set moved 0
  foreach reader [synthesized_readers $file [$net getName]] {
    lassign $reader name pin
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "synthesized reader $name of [$net getName] is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {![$iterm isInputSignal] || [$iterm getNet] eq $net} continue
    if {![tie_driven [$iterm getNet]]} {
      error "[$inst getName]/$pin read [$net getName] in synthesis and now reads [[$iterm getNet] getName]"
    }
    set tie [lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
    $inst setDoNotTouch 0
    join_pin $inst $pin $net
    puts "[$inst getName]/$pin back on [$net getName], [$tie getName] left unconnected"
    incr moved
  }
  return $moved
}

# Nets reached from a root through buffers and inverters, each with its
# polarity against the root (0 same, 1 inverted)
proc net_tree {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    set next [output_net $inst]
    if {$next eq "NULL"} continue
    lappend found {*}[net_tree $next [expr {[string match INV* $master] ? !$inverted : $inverted}]]
  }
  return $found
}

# A buffer or inverter whose tree reaches only scan inputs is part of a scan
# link, since hold repair in shift mode buffers some links
proc scan_link_only {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [output_net $inst]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  set reached 0
  foreach entry [net_tree $output] {
    set net [lindex $entry 0]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set reader [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$reader getMaster] getName]]} continue
      if {![[$reader getMaster] isSequential] || [[$iterm getMTerm] getName] ne "SI"} {
        return 0
      }
      incr reached
    }
  }
  return [expr {$reached > 0}]
}

# Net of a given polarity in a root's buffer tree with a pin nearest to a point
proc nearest_tap {root inverted point} {
  lassign $point x y
  set best ""
  foreach entry [net_tree $root] {
    lassign $entry net polarity
    if {$polarity != $inverted} continue
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $net
      }
    }
    foreach term [$net getBTerms] {
      lassign [pin_centre $term] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $net
      }
    }
  }
  if {$best eq ""} {
    error "no tap of polarity $inverted under [$root getName]"
  }
  puts [format "tap %s of %s at %.2f um" [$chosen getName] [$root getName] [microns $best]]
  return $chosen
}

# A net carried towards a far point through spare buffers, one about every
# step microns, each the free one nearest to its share of the straight line.
# Returns the net at the far end.
proc repeat_towards {net from to step name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(floor($length / [dbu $step]))}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set point [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]]
    set buffer [take_spare BUFx2 $point]
    set next [new_net ${name}_$index]
    join_pin $buffer A $net
    join_pin $buffer Y $next
    lappend ::eco_repeaters $buffer
    set net $next
  }
  return $net
}

# A net delayed by a chain of spare buffers near a point. Returns the last net.
proc delay_chain {net point count name} {
  for {set index 1} {$index <= $count} {incr index} {
    set buffer [take_spare BUFx2 $point]
    set next [new_net ${name}_$index]
    join_pin $buffer A $net
    join_pin $buffer Y $next
    lappend ::eco_repeaters $buffer
    set net $next
  }
  return $net
}

# Wires of every touched net go, and the routers rebuild them. The tie nets
# that only lost pins are rerouted too, so that no stub is left.
proc reroute_touched {bottom top drc_report} {
  foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [llength $::eco_nets]"
  foreach net $::eco_nets {
    puts "  [$net getName]"
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report
}

# Paths through the changed cells, for the log
proc report_changed_paths {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        report_checks -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -path_delay max -digits 1
      }
    }
  }
}
