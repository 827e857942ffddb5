# Spare cells of the top level, sourced after global placement

# Clusters sit on a grid of at most 21 um over the spine's rows, so no point of a row
# is more than 15 um from one. Each holds one gate of every kind that the late changes
# may need, a scan flop on core_clk and, near the configuration block, one on cfg_clk.
set spare_kinds {NAND2x1 NOR2x1 INVx1 AO22x1 AOI22x1 OAI22x1 XOR2x1 BUFx2}
set spare_inputs {A A1 A2 B B1 B2}
set core_clock [[block] findNet core_clk]
set cfg_clock [[[block] findInst u_cfg_gate.u_cell] findITerm GCLK]
set cfg_clock [$cfg_clock getNet]
set scan_enable [[block] findNet scan_en]

# Extent of the rows
set rows [[block] getRows]
set low_x [lindex [lsort -integer [lmap row $rows {[$row getBBox] xMin}]] 0]
set high_x [lindex [lsort -integer [lmap row $rows {[$row getBBox] xMax}]] end]
set low_y [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
set high_y [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMax}]] end]
set columns [expr {int(ceil(double($high_x - $low_x) / [dbu 21]))}]
set lines [expr {int(ceil(double($high_y - $low_y) / [dbu 21]))}]
set step_x [expr {($high_x - $low_x) / $columns}]
set step_y [expr {($high_y - $low_y) / $lines}]
set cfg_from [expr {$high_x - [dbu 70]}]

# Row and first free site for a run of cells centred on (x, y). Taps and endcaps
# are fixed in the rows, so the run starts past any of them that it would cover.
proc cluster_start {x y width} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    set start [expr {max($start, [$box xMin])}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach inst [[block] getInsts] {
        if {![$inst isFixed]} continue
        set other [$inst getBBox]
        if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
        if {[$other xMax] <= $start || [$other xMin] >= $start + $width} continue
        set start [expr {[$box xMin] + int(ceil(double([$other xMax] - [$box xMin]) / $site)) * $site}]
        set moved 1
      }
    }
    if {$start + $width > [$box xMax]} {
      set start [expr {[$box xMax] - int(ceil(double($width) / $site)) * $site}]
    }
    return [list $row $start]
  }
  error "no row under the spare cluster at ($x, $y)"
}

set spare_cells {}
set spare_flops 0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {$low_x + $step_x / 2 + $column * $step_x}]
    set y [expr {$low_y + $step_y / 2 + $line * $step_y}]
    set cluster spare_${column}_$line
    set members {}

    # Tie
    set tie [odb::dbInst_create [block] [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${cluster}_tie]
    set low [odb::dbNet_create [block] ${cluster}_low]
    [$tie findITerm L] connect $low
    lappend members $tie

    # Gates
    foreach kind $spare_kinds {
      set gate [odb::dbInst_create [block] [[ord::get_db] findMaster ${kind}_ASAP7_75t_R] ${cluster}_[string tolower $kind]]
      foreach iterm [$gate getITerms] {
        if {[[$iterm getMTerm] getName] in $spare_inputs} {
          $iterm connect $low
        }
      }
      lappend members $gate
    }
    set spare_cells [concat $spare_cells $members]

    # Gates and tie side by side in one row, fixed, so that legalizing moves the
    # working cells and the cluster keeps its place on the grid
    set width 0
    foreach member $members {
      incr width [[$member getMaster] getWidth]
    }
    lassign [cluster_start $x $y $width] row start
    foreach member $members {
      $member setOrient [$row getOrient]
      $member setLocation $start [[$row getBBox] yMin]
      $member setPlacementStatus FIRM
      incr start [[$member getMaster] getWidth]
    }

    # Flops
    set clocks [list core $core_clock]
    if {$x > $cfg_from} {
      lappend clocks cfg $cfg_clock
    }
    foreach {domain clock} $clocks {
      set flop [odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] ${cluster}_flop_$domain]
      [$flop findITerm D] connect $low
      [$flop findITerm CLK] connect $clock
      [$flop findITerm SE] connect $scan_enable
      $flop setLocation $x $y
      $flop setPlacementStatus PLACED
      incr spare_flops
    }
  }
}

# Flops stay free for the tree builder; the gates and ties are kept as they are.
set_dont_touch [lmap cell $spare_cells {get_cells [$cell getName]}]
puts "Spares: [expr {$columns * $lines}] clusters, [llength $spare_cells] gates and ties, $spare_flops flops"
