# Placement of hac_top

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build/floorplan.odb
apply_settings

# Scan flops
replace_scan_flops

# Texture stages
# Each stage of the texture bus is held in a column of the spine at its hop
# budget, 110 um from the west edge and 80 um from the east edge, with its clock
# gate among its data flops. The rest of the spine is placed freely, because cells
# that repair adds belong to no region and are kept out of every region's box.
set die_width [microns [[[block] getDieArea] xMax]]
set rows [[block] getRows]
set spine_low [microns [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]]
set spine_high [microns [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMax}]] end]]
set units [dict create \
  texture_west [list 104 116 {u_texture_west.*}] \
  texture_east [list [expr {$die_width - 86}] [expr {$die_width - 74}] {u_texture_east.*}]]
set unit_of [dict create]
set registers [dict create]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    dict set registers $inst 1
    dict for {name unit} $units {
      foreach pattern [lindex $unit 2] {
        if {[string match $pattern [$inst getName]]} {
          dict set unit_of $inst $name
        }
      }
    }
  }
}

# Synthesis names only the registers, so a gate joins a unit once every register
# and gate that it shares a net with belongs to that unit or to none yet. Nets of
# more than 32 pins (clocks, resets, scan enable) are left out of that test.
set neighbours [dict create]
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set members [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $members] > 32} continue
  foreach inst $members {
    foreach other $members {
      if {$other ne $inst} {
        dict lappend neighbours $inst $other
      }
    }
  }
}
set moved 1
while {$moved} {
  set moved 0
  dict for {inst others} $neighbours {
    if {[dict exists $unit_of $inst] || [dict exists $registers $inst]} continue
    if {[[$inst getMaster] isBlock]} continue
    set found {}
    foreach other $others {
      if {[dict exists $unit_of $other]} {
        lappend found [dict get $unit_of $other]
      } elseif {[dict exists $registers $other]} {
        lappend found none
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1 && $found ne "none"} {
      dict set unit_of $inst $found
      set moved 1
    }
  }
}

dict for {name unit} $units {
  lassign $unit left right patterns
  set region [odb::dbRegion_create [block] $name]
  odb::dbBox_create $region [dbu $left] [dbu $spine_low] [dbu $right] [dbu $spine_high]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {inst unit} $unit_of {
    if {$unit eq $name} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "region $name: no instance matches $patterns"
  }
  puts "Region $name: $members instances in x $left to $right um"
}

# Global placement
global_placement -timing_driven -virtual_cts -density $place_density

# Spares and chains
source [file join [file dirname [info script]] spares.tcl]
stitch_scan_chains

# Legal placement and repair
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup

# Port buffers
# Every input that switches must meet a buffer first. Repair buffers some of them,
# and each input that still drives logic gets one here. A buffer on every input
# left the result ports 6 ps short after routing. Later repairs must keep them, since
# setup repair of the clock tree stage took out the one on cfg_rst_n. They are
# BUFx4f, because repair can no longer size them, and tex_in_valid reaches the
# west texture stage's clock gate, which the tree clocks 200 ps early, with few
# picoseconds to spare.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach port [[block] getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {[$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk scan_en}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  set buffer [odb::dbInst_create [block] $buffer_master port_buffer_$port_buffers]
  set inner [odb::dbNet_create [block] port_net_$port_buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "Port buffers added: $port_buffers"
detailed_placement
improve_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max > $build/reports/place_slack.rpt
report_tns >> $build/reports/place_slack.rpt
report_worst_slack -min >> $build/reports/place_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} > $build/reports/place_setup.rpt
report_design_area > $build/reports/place_area.rpt
report_cell_usage > $build/reports/place_cells.rpt

write_db $build/place.odb
write_def $build/place.def
