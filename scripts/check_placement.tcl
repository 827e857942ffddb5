# Holds a placed DEF and the flow's settings to the slice's floorplan and scan targets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_TARGETS)
source [file join [file dirname [info script]] .. flow $::env(BLOCK) setup.tcl]

set block [ord::get_db_block]
set failures 0
proc result {name ok value} {
  puts [format "%-6s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
result utilization [expr {$utilization <= $target(max_utilization)}] [format "%.1f %% (at most %.1f)" $utilization $target(max_utilization)]

set unplaced [llength [lmap inst [concat $cells $macros] {if {[$inst isPlaced]} continue; set inst}]]
result placed [expr {$unplaced == 0}] "$unplaced unplaced"

# Macro columns, west to east
set columns [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $target(macro_master)} continue
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_keys [lsort -integer [dict keys $columns]]
result macro_columns [expr {[llength $column_keys] == $target(macro_columns)}] "[llength $column_keys] columns"
set index 0
set previous_right ""
foreach key $column_keys {
  set expected [lindex $target(macro_orient) $index]
  set bottom [um [$core yMax]]
  set right 0
  foreach inst [dict get $columns $key] {
    set orient [$inst getOrient]
    set ok [expr {$orient eq $expected}]
    result "orient [$inst getName]" $ok "$orient (column $index wants $expected)"
    set bottom [expr {min($bottom, [um [[$inst getBBox] yMin]])}]
    set right [um [[$inst getBBox] xMax]]
  }
  set gap [expr {$bottom - [um [$core yMin]]}]
  result "column $index south" [expr {$gap <= $target(edge_tolerance)}] [format "%.3f um from the south core edge" $gap]
  if {$index == 0} {
    set gap [expr {[um $key] - [um [$core xMin]]}]
    result "column 0 west" [expr {$gap <= $target(edge_tolerance)}] [format "%.3f um from the west core edge" $gap]
  }
  if {$index == [llength $column_keys] - 1} {
    set gap [expr {[um [$core xMax]] - $right}]
    result "column $index east" [expr {$gap <= $target(edge_tolerance)}] [format "%.3f um from the east core edge" $gap]
  }
  if {$index == 2} {
    set gap [expr {[um $key] - $previous_right}]
    result "columns 1 and 2" [expr {$gap <= $target(edge_tolerance)}] [format "%.3f um apart" $gap]
  }
  set previous_right $right
  incr index
}

# Keep-outs: no cell within the margin of a macro
set margin [ord::microns_to_dbu $target(macro_keepout)]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set top [expr {[$box yMax] + $margin}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      incr intruders
    }
  }
}
result keepout [expr {$intruders == 0}] "$intruders cells within $target(macro_keepout) um of a macro"

# Pins: signal pins on the spine edge and layers, supply pins on their layer
set edge_coordinate [dict get [dict create top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]] $target(pin_edge)]
set misplaced {}
set wrong_supply {}
foreach term [$block getBTerms] {
  set supply [expr {[$term getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ni $target(supply_pin_layers)} {
          lappend wrong_supply "[$term getName]:$layer"
        }
        continue
      }
      set on_edge [switch $target(pin_edge) {
        top {expr {[$box yMax] == $edge_coordinate}}
        bottom {expr {[$box yMin] == $edge_coordinate}}
        left {expr {[$box xMin] == $edge_coordinate}}
        right {expr {[$box xMax] == $edge_coordinate}}
      }]
      if {!$on_edge || $layer ni $target(pin_layers)} {
        lappend misplaced "[$term getName]:$layer"
      }
    }
  }
}
result signal_pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] off the $target(pin_edge) edge or off $target(pin_layers) [lrange $misplaced 0 4]"
result supply_pins [expr {[llength $wrong_supply] == 0}] "[llength $wrong_supply] off $target(supply_pin_layers) [lrange $wrong_supply 0 4]"

# Routing layers: supply wires and the flow's layer settings
set top_level [layer_index $target(top_layer)]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName]:[$layer getName]"
      }
    }
  }
}
result supply_wires [expr {[llength $high] == 0}] "[llength $high] above $target(top_layer)"
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $range -] low top
  set ok [expr {[layer_index $top] <= $top_level && [layer_index $low] >= [layer_index $target(lowest_signal_layer)]}]
  result $name $ok "$range (within $target(lowest_signal_layer)-$target(top_layer))"
}

# Scan chain: from the scan input through every scan flop to the scan output,
# through buffers and inverters that repair may have added
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match $::target(scan_master) $master] && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$out getNet]]
        }
      }
    }
  }
  return $loads
}
proc reaches_port {net port} {
  foreach term [$net getBTerms] {
    if {[$term getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}
set scan_flops [lmap inst $cells {if {![string match $target(scan_master) [[$inst getMaster] getName]]} continue; set inst}]
set net [[$block findBTerm $target(scan_in)] getNet]
set visited [dict create]
set length 0
set broken ""
set last ""
while {$net ne "NULL" && $net ne ""} {
  set loads [chain_loads $net]
  if {[llength $loads] == 0} {
    break
  }
  if {[llength $loads] > 1} {
    set broken "[$net getName] feeds [llength $loads] scan inputs"
    break
  }
  set inst [lindex $loads 0 1]
  if {[dict exists $visited [$inst getName]]} {
    set broken "loop at [$inst getName]"
    break
  }
  dict set visited [$inst getName] 1
  incr length
  set last $inst
  set net [[$inst findITerm QN] getNet]
}
set ends_at_port [expr {$last ne "" && $net ne "NULL" && [reaches_port $net $target(scan_out)]}]
result scan_chain [expr {$broken eq "" && $ends_at_port && $length == [llength $scan_flops]}] \
  "$length of [llength $scan_flops] scan flops from $target(scan_in)[expr {$ends_at_port ? " to $target(scan_out)" : ", not reaching $target(scan_out)"}] $broken"
set avoided [expr {$last ne "" && [llength [lmap pattern $target(chain_end_avoid) {if {[string match $pattern [$last getName]]} {set pattern} else continue}]] > 0}]
result chain_end [expr {!$avoided}] [expr {$last eq "" ? "no chain" : [$last getName]}]

set unenabled 0
set enable_net [[$block findBTerm $target(scan_enable)] getNet]
set enabled [dict create]
set pending [list $enable_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled [$inst getName] 1
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
foreach inst $scan_flops {
  if {![dict exists $enabled [$inst getName]]} {
    incr unenabled
  }
}
result scan_enable [expr {$unenabled == 0}] "$unenabled scan flops not on $target(scan_enable)"

# Spare cells: share of the instances, and one cluster within reach of every cell
set spares {}
set logic 0
set ties {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match "$target(spare_prefix)*" [$inst getName]]} {
    if {[string match TIE* [$master getName]]} {
      lappend ties [$inst getLocation]
    } else {
      lappend spares $inst
    }
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    incr logic
  }
}
set share [expr {[llength $spares] / double($logic)}]
result spare_share [expr {$share >= $target(spare_share)}] [format "%d spare cells, %.2f %% of %d" [llength $spares] [expr {100 * $share}] $logic]
set reach [ord::microns_to_dbu $target(spare_reach)]
set far 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  set near 0
  foreach tie $ties {
    lassign $tie tx ty
    if {abs($tx - $x) <= $reach && abs($ty - $y) <= $reach && hypot($tx - $x, $ty - $y) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    incr far
  }
}
result spare_reach [expr {$far == 0 && [llength $ties] > 0}] "$far cells farther than $target(spare_reach) um from a spare cluster"

puts "failures: $failures"
exit [expr {$failures > 0}]
