# Clock tree of hac_top

source [file join [file dirname [info script]] setup.tcl]

read_db $build/place.odb
apply_settings

# Tree
# Clock nets are estimated on M5, whose resistance is under half the platform's
# default clock value. The skew bound keeps every port register within 30 ps of
# its clock's mean arrival.
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_skew 30
set_propagated_clock [all_clocks]

# Spare flops
# Every spare flop must hang on a leaf that also clocks working registers, so that a
# late change can use it without a new clock wire. The tree builder gives some of
# them leaves of their own in the sparse middle of the spine. Each of these moves to
# the nearest leaf of its clock that drives a working register, and a leaf buffer
# that is left without a load is removed. Leaves of slices and clock gates do not
# count, because the tree clocks both well ahead of the registers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return core
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return ""
}

proc working_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# A clock net left without loads goes, with its buffer and any branch above that
# then feeds nothing
proc prune_branch {net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match clkbuf* [$driver getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

set leaves {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  if {[working_sinks $net] == 0} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [clock_root $net] {*}[[$iterm getInst] getLocation]]
    }
  }
}
set spare_flops [lmap inst [[block] getInsts] {
  expr {[regexp {^spare_.*_flop_} [$inst getName]] ? $inst : [continue]}
}]
set moved 0
foreach flop $spare_flops {
  set pin [$flop findITerm CLK]
  set old [$pin getNet]
  if {[working_sinks $old] > 0} continue
  set root [clock_root $old]
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root lx ly
    if {$leaf_root ne $root} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target $net
    }
  }
  if {$best eq ""} {
    error "no working leaf of the clock of [$flop getName]"
  }
  $pin disconnect
  $pin connect $target
  incr moved
  prune_branch $old
}
puts "Spare flops moved to working leaves: $moved"

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair
# Setup repair leaves the tree alone. Its last step would move registers onto
# earlier or later leaves, and a register on a port path must stay within 30 ps
# of the clock's mean arrival.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max > $build/reports/cts_slack.rpt
report_tns >> $build/reports/cts_slack.rpt
report_worst_slack -min >> $build/reports/cts_slack.rpt
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency >> $build/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build/reports/cts_hold.rpt
report_design_area > $build/reports/cts_area.rpt

write_db $build/cts.odb
write_def $build/cts.def
