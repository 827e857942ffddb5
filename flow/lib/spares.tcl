# Spare cell clusters

# Grid points over the core, no further apart than the pitch. A point that
# falls on a macro or its keep-out moves sideways to the nearest free place,
# far enough that the whole cluster (span wide, laid out eastwards) stays on
# that side. A cluster split across a macro pair ties its gates over the pair
# on M6, which is all that can cross a macro there.
proc spare_sites {pitch halo span} {
  set core [[block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set width [expr {[microns [$core xMax]] - $x0}]
  set height [expr {[microns [$core yMax]] - $y0}]
  set columns [expr {int(ceil($width / $pitch))}]
  set rows [expr {int(ceil($height / $pitch))}]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
        [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
  }

  # Keep-outs that touch are joined, so that a point never moves from one
  # macro of a pair onto the other
  set joined 1
  while {$joined} {
    set joined 0
    set merged {}
    foreach box $boxes {
      lassign $box left bottom right top
      set rest {}
      foreach other $merged {
        lassign $other other_left other_bottom other_right other_top
        if {$left <= $other_right && $other_left <= $right && $bottom <= $other_top && $other_bottom <= $top} {
          set left [expr {min($left, $other_left)}]
          set bottom [expr {min($bottom, $other_bottom)}]
          set right [expr {max($right, $other_right)}]
          set top [expr {max($top, $other_top)}]
          set joined 1
        } else {
          lappend rest $other
        }
      }
      set merged [concat $rest [list [list $left $bottom $right $top]]]
    }
    set boxes $merged
  }

  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
      set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set west_x [expr {$left - 1.0 - $span}]
          set east_x [expr {$right + 1.0}]
          if {$west_x < $x0 + 1.0} {
            set x $east_x
          } elseif {$east_x > $x0 + $width - 1.0 - $span} {
            set x $west_x
          } else {
            set x [expr {$x - $left < $right - $x ? $west_x : $east_x}]
          }
        }
      }
      set x [expr {min(max($x, $x0 + 1.0), $x0 + $width - 1.0 - $span)}]
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# One cluster per site: the gates, a tie cell for their inputs and a scan flop
# on the clock. Gate inputs go to the tie by routing above M1, so a later
# metal change can take them without touching M1. Returns the cells made.
proc place_spare_clusters {sites gates flop tie clock_port enable_port} {
  set db [ord::get_db]
  set clock [port_net $clock_port]
  set enable [port_net $enable_port]
  set made {}
  set index 0
  foreach site $sites {
    lassign $site x y
    set prefix "spare_${index}"
    set tie_cell [odb::dbInst_create [block] [$db findMaster [lindex $tie 0]] ${prefix}_tie]
    set tie_net [odb::dbNet_create [block] ${prefix}_tie_net]
    [$tie_cell findITerm [lindex $tie 1]] connect $tie_net
    set cells [list $tie_cell]
    foreach master_name [concat $gates [list $flop]] {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no spare master $master_name"
      }
      set name "${prefix}_[string tolower [lindex [split $master_name _] 0]]"
      set inst [odb::dbInst_create [block] $master $name]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        switch [$mterm getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $enable }
          SI {}
          default { $iterm connect $tie_net }
        }
      }
      lappend cells $inst
    }
    set step 0.0
    foreach inst $cells {
      $inst setLocation [dbu [expr {$x + $step}]] [dbu $y]
      $inst setPlacementStatus PLACED
      set step [expr {$step + 0.3}]
    }
    # Repair would otherwise buffer the ties and remove the idle gates. The
    # flop stays free, because the clock tree builder refuses a fixed sink.
    set_dont_touch [get_nets ${prefix}_tie_net]
    foreach inst [lrange $cells 0 end-1] {
      set_dont_touch [get_cells [$inst getName]]
    }
    lappend made {*}$cells
    incr index
  }
  return $made
}
