# Spare cells of one level: share, reach, and their flops on clock leaves and scan chains

source [file join [file dirname [info script]] record.tcl]

set key $::env(CHECK_KEY)
set share_limit 2.0
set reach_limit 15.0
set limit "\[$share_limit, $reach_limit\]"
require_file $key $limit $::env(CHECK_DB) "database"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Spares by cluster, named spare_<site>_<kind> by the placement scripts
set clusters [dict create]
set spare_flops {}
set spare_count 0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  if {![regexp {^(spare(?:_\d+)+)_} [$inst getName] -> cluster]} {
    lappend logic_cells $inst
    continue
  }
  if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} continue
  incr spare_count
  if {[$master isSequential]} {
    lappend spare_flops $inst
  } else {
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
}
if {[dict size $clusters] == 0} {
  write_record $key "" $limit 0 reason "cannot run: no spare cluster in $::env(CHECK_DB)"
  exit 1
}
set total [expr {[llength $logic_cells] + $spare_count}]
set share [expr {100.0 * $spare_count / $total}]
puts [format "%d spare gates and flops in %d clusters, %.2f %% of %d cells" $spare_count [dict size $clusters] $share $total]

# Reach: every logic cell's centre to the centre of the nearest cluster. The
# clusters are sorted into buckets of the reach's size, and only a cell with
# none in reach is measured against all of them.
set dbu_per_micron [expr {double([$block getDbUnitsPerMicron])}]
set reach [ord::microns_to_dbu $reach_limit]
set buckets [dict create]
set centres {}
dict for {cluster points} $clusters {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  dict lappend buckets "[expr {$x / $reach}],[expr {$y / $reach}]" [list $x $y]
  lappend centres [list $x $y]
}
set far 0
set farthest 0.0
foreach inst $logic_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {$x / $reach}]
  set row [expr {$y / $reach}]
  set nearest ""
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bucket "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $buckets $bucket]} continue
      foreach centre [dict get $buckets $bucket] {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  if {$nearest > $reach} {
    incr far
    if {$far <= 5} {
      puts [format "far from every spare cluster: %s (%s um)" [$inst getName] \
        [format %.2f [expr {$nearest / $dbu_per_micron}]]]
    }
  }
  if {$nearest / $dbu_per_micron > $farthest} {
    set farthest [expr {$nearest / $dbu_per_micron}]
  }
}

# Flops: on a clock net that also clocks a working register, with scan in and scan out joined
proc on_working_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || [string match spare_* [$inst getName]]} continue
    if {[$iterm isInputSignal] && ([[$inst getMaster] isSequential] || [[$inst getMaster] isBlock])} {
      return 1
    }
  }
  return 0
}
proc feeds_scan {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {$pin in {SI scan_in}} {
      return 1
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [feeds_scan [$out getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
proc driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
set unclocked {}
set unchained {}
foreach flop $spare_flops {
  if {![on_working_clock $flop]} {
    lappend unclocked [$flop getName]
  }
  if {![driven [[$flop findITerm SI] getNet]] || ![feeds_scan [[$flop findITerm QN] getNet] 0]} {
    lappend unchained [$flop getName]
  }
}
puts "[llength $spare_flops] spare flops, [llength $unclocked] not on a working clock net, [llength $unchained] not on a scan chain"
foreach name [lrange [concat $unclocked $unchained] 0 4] {
  puts "spare flop astray: $name"
}

set pass [expr {$share >= $share_limit && $far == 0 && [llength $spare_flops] > 0 && [llength $unclocked] == 0 && [llength $unchained] == 0}]
write_record $key [format "\[%.2f, %.2f\]" $share $farthest] $limit $pass \
  unit "share %, farthest cell um" database $::env(CHECK_DB) spare_cells $spare_count cells $total \
  clusters [dict size $clusters] cells_out_of_reach $far spare_flops [llength $spare_flops] \
  flops_off_clock_leaves [llength $unclocked] flops_off_scan_chains [llength $unchained]
exit [expr {!$pass}]
