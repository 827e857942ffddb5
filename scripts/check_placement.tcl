# Holds a placed DEF and the flow's settings to the level's floorplan and scan targets

source [file join [file dirname [info script]] .. flow $::env(BLOCK) setup.tcl]
source $::env(CHECK_TARGETS)

# Abstracts, unless the level's setup has read them
if {[[ord::get_db] getTech] eq "NULL"} {
  read_libraries -lef
}
read_def $::env(CHECK_DEF)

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
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core, or over the die where the
# targets say so (a DEF gives the core only as the extent of the rows)
set outline [expr {[info exists target(utilization_area)] && $target(utilization_area) eq "die" ? $die : $core}]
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
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$outline dx]] * [um [$outline dy]])}]
if {[info exists target(max_utilization)]} {
  result utilization [expr {$utilization <= $target(max_utilization)}] [format "%.1f %% (at most %.1f)" $utilization $target(max_utilization)]
} else {
  puts [format "%-6s %-28s %.1f %%" INFO utilization $utilization]
}

# Cells over the rows, at most the density that global placement was given
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set density [expr {$cell_area / $row_area}]
result row_density [expr {$density <= $place_density}] [format "%.3f of %.0f um2 of rows (at most %.2f)" $density $row_area $place_density]

set unplaced [llength [lmap inst [concat $cells $macros] {if {[$inst isPlaced]} continue; set inst}]]
result placed [expr {$unplaced == 0}] "$unplaced unplaced"

# Macro columns of the slice, west to east, with the targets for their count
if {[info exists target(macro_master)]} {
  set columns [dict create]
  set column_macros 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $target(macro_master)} continue
    dict lappend columns [[$inst getBBox] xMin] $inst
    incr column_macros
  }
  set column_keys [lsort -integer [dict keys $columns]]
  set expected_columns [expr {$column_macros / $target(macros_per_column)}]
  set known [dict exists $target(macro_orient) $expected_columns]
  result macro_columns [expr {$known && [llength $column_keys] == $expected_columns}] \
    "[llength $column_keys] columns for $column_macros macros[expr {$known ? "" : ", no target for $expected_columns columns"}]"
  set orients [expr {$known ? [dict get $target(macro_orient) $expected_columns] : {}}]
  set pairs [expr {$known ? [dict get $target(back_to_back) $expected_columns] : {}}]
  set index 0
  set lefts {}
  set rights {}
  foreach key $column_keys {
    set expected [lindex $orients $index]
    set bottom [um [$core yMax]]
    set right 0
    set members [dict get $columns $key]
    result "column $index size" [expr {[llength $members] == $target(macros_per_column)}] "[llength $members] macros"
    foreach inst $members {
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
    lappend lefts [um $key]
    lappend rights $right
    incr index
  }
  foreach pair $pairs {
    lassign $pair first second
    if {$second >= [llength $lefts]} {
      result "columns $first and $second" 0 "no column $second"
      continue
    }
    set gap [expr {[lindex $lefts $second] - [lindex $rights $first]}]
    result "columns $first and $second" [expr {$gap <= $target(edge_tolerance)}] [format "%.3f um apart" $gap]
  }
}

# Slices of the top at their sites, and the channels between them
if {[info exists target(slice_master)]} {
  set slices [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $target(slice_master)} continue
    regexp {(\d+)[^0-9]*$} [$inst getName] -> index
    dict set slices $index $inst
  }
  result slices [expr {[dict size $slices] == $target(slices)}] "[dict size $slices] of $target(slices) instances"
  set rows [dict create]
  foreach index [lsort -integer [dict keys $slices]] {
    set inst [dict get $slices $index]
    set box [$inst getBBox]
    lassign [slice_site $index] x y orient
    set offset [expr {max(abs([um [$box xMin]] - $x), abs([um [$box yMin]] - $y))}]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set ok [expr {$offset <= $target(position_tolerance) && [$inst getOrient] eq $orient && $inside}]
    result "slice $index" $ok [format "(%.3f, %.3f) %s, planned (%.3f, %.3f) %s%s" \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $x $y $orient [expr {$inside ? "" : ", outside the die"}]]
    dict lappend rows $orient $box
  }
  lassign $target(channel_limits) narrowest widest
  set planned [expr {$column_step - $slice_width}]
  dict for {orient boxes} $rows {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    set gaps {}
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
      lappend gaps [format %.3f [um [expr {[$right xMin] - [$left xMax]}]]]
    }
    set ok [expr {[llength $gaps] > 0}]
    foreach gap $gaps {
      if {$gap < $narrowest || $gap > $widest || abs($gap - $planned) > $target(position_tolerance)} {
        set ok 0
      }
    }
    result "channels $orient" $ok [format "%s um (planned %.3f, %.1f to %.1f)" [join $gaps ", "] $planned $narrowest $widest]
  }
}

# Keep-outs: no cell within the margin of a macro
set margin [ord::microns_to_dbu $target(macro_keepout)]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $margin}]
  set right [expr {[$box xMax] + $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set top [expr {[$box yMax] + $margin}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      lappend intruders [$inst getName]
    }
  }
}
result keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $target(macro_keepout) um of a macro [lrange $intruders 0 4]"

# Pins: signal pins on their edges, span and layers, supply pins on their layers
set edges [dict create top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]]
set misplaced {}
set wrong_supply [dict create]
set supply_pins [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $target(supply_pin_layers)} {
          dict incr wrong_supply $layer
        }
        dict incr supply_pins [[$term getNet] getName]
      }
    }
    continue
  }
  set edge ""
  foreach {side patterns} $target(pin_sides) {
    if {[matches_any $name $patterns]} {
      set edge $side
      break
    }
  }
  set span [expr {[info exists target(pin_span)] ? $target(pin_span) : {}}]
  foreach {patterns low high} [expr {[info exists target(pin_groups)] ? $target(pin_groups) : {}}] {
    if {[matches_any $name $patterns]} {
      set span [list $low $high]
    }
  }
  set boxes 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      incr boxes
      set layer [[$box getTechLayer] getName]
      set ok [expr {$edge ne "" && $layer in $target(pin_layers)}]
      if {$ok} {
        set coordinate [dict get $edges $edge]
        set ok [switch $edge {
          top {expr {[$box yMax] == $coordinate}}
          bottom {expr {[$box yMin] == $coordinate}}
          left {expr {[$box xMin] == $coordinate}}
          right {expr {[$box xMax] == $coordinate}}
        }]
      }
      # The pin placer holds a pin's centre to its span, not its whole shape
      if {$ok && [llength $span]} {
        lassign $span low high
        if {$edge in {left right}} {
          set centre [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
          set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        set ok [expr {$centre >= $low && $centre <= $high}]
      }
      if {!$ok} {
        lappend misplaced "$name:$layer"
      }
    }
  }
  if {$boxes == 0} {
    lappend misplaced "$name:none"
  }
}
result signal_pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their edge, span or $target(pin_layers) [lrange $misplaced 0 4]"
set count [tcl::mathop::+ 0 {*}[dict values $wrong_supply]]
result supply_pins [expr {$count == 0}] "$count shapes off $target(supply_pin_layers) ([join [lsort -stride 2 [dict get $wrong_supply]] " "])"
foreach net $target(supply_nets) {
  set count [expr {[dict exists $supply_pins $net] ? [dict get $supply_pins $net] : 0}]
  result "supply $net" [expr {$count > 0}] "$count pin shapes"
}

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

# Scan chains
# A link is a scan flop or a slice, entered at its scan input and left at its scan
# output. Buffers and inverters that repair may have added are followed through.
proc scan_link {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern pins} $::target(scan_links) {
    if {[string match $pattern $master]} {
      return $pins
    }
  }
  return {}
}
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pins [scan_link $inst]
    if {[llength $pins] && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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
set visited [dict create]
set lengths {}
foreach chain $target(scan_chains) {
  lassign $chain scan_in scan_out first
  set term [$block findBTerm $scan_in]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set links {}
  set broken ""
  while {$net ne "NULL" && $net ne ""} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      set broken ", [$net getName] feeds [llength $loads] scan inputs"
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $visited [$inst getName]]} {
      set broken ", [$inst getName] entered twice"
      break
    }
    dict set visited [$inst getName] 1
    lappend links $inst
    set net [[$inst findITerm [lindex [scan_link $inst] 1]] getNet]
  }
  set flops [lmap inst $links {if {[[$inst getMaster] isBlock]} continue; set inst}]
  set blocks [lmap inst $links {if {![[$inst getMaster] isBlock]} continue; set inst}]
  lappend lengths [llength $flops]
  set last [lindex $links end]
  set ends_at_port [expr {$last ne "" && $net ne "NULL" && [reaches_port $net $scan_out]}]
  set ok [expr {$broken eq "" && $ends_at_port && [llength $flops] > 0}]
  set detail "[llength $flops] scan flops"
  if {$first ne ""} {
    set entered [expr {[llength $blocks] ? [[lindex $blocks 0] getName] : "no slice"}]
    set ok [expr {$ok && [llength $blocks] == 1 && [lindex $links 0] eq [lindex $blocks 0] \
      && [string map {\\ ""} $entered] eq $first}]
    set detail "through $entered, then $detail"
  }
  result "chain $scan_in" $ok "$detail[expr {$ends_at_port ? " to $scan_out" : ", not reaching $scan_out"}]$broken"
  set avoided [expr {$last ne "" && [matches_any [$last getName] $target(chain_end_avoid)]}]
  result "chain end $scan_out" [expr {!$avoided}] [expr {$last eq "" ? "no chain" : [$last getName]}]
}
set off_chain [lmap inst $scan_flops {if {[dict exists $visited [$inst getName]]} continue; $inst getName}]
result chain_cover [expr {[llength $off_chain] == 0}] "[llength $off_chain] of [llength $scan_flops] scan flops on no chain [lrange $off_chain 0 4]"
if {[llength $lengths] > 1} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result chain_balance [expr {$spread <= $target(chain_balance)}] "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] scan flops (at most $target(chain_balance) apart)"
}

# Scan enable: every link's enable pin on the scan enable tree
set enable_net [[$block findBTerm $target(scan_enable)] getNet]
set enabled [dict create]
set pending [list $enable_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pins [scan_link $inst]
    if {[llength $pins] && [[$iterm getMTerm] getName] eq [lindex $pins 2]} {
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
set linked [lmap inst [concat $cells $macros] {if {![llength [scan_link $inst]]} continue; set inst}]
set unenabled [lmap inst $linked {if {[dict exists $enabled [$inst getName]]} continue; $inst getName}]
result scan_enable [expr {[llength $unenabled] == 0}] "[llength $unenabled] of [llength $linked] scan flops and blocks not on $target(scan_enable) [lrange $unenabled 0 4]"

# Spare cells: share of the instances, one cluster within reach of every cell,
# and every spare flop on a chain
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
set spare_flops [lmap inst $spares {if {![string match $target(scan_master) [[$inst getMaster] getName]]} continue; set inst}]
set spare_off [lmap inst $spare_flops {if {[dict exists $visited [$inst getName]]} continue; $inst getName}]
result spare_flops [expr {[llength $spare_flops] > 0 && [llength $spare_off] == 0}] \
  "[expr {[llength $spare_flops] - [llength $spare_off]}] of [llength $spare_flops] on a chain [lrange $spare_off 0 4]"

puts "failures: $failures"
exit [expr {$failures > 0}]
