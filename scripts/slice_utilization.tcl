# Utilization of the routed slice: cells, taps and macros over the core

source [file join [file dirname [info script]] record.tcl]

set key $::env(CHECK_KEY)
set target 62.0
set tolerance 1.0
set limit [format "\[%.1f, %.1f\]" [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
require_file $key $limit $::env(CHECK_DB) "routed slice"
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f um2, cells and taps %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]

write_record $key [format %.2f $utilization] $limit [expr {abs($utilization - $target) <= $tolerance}] \
  unit "%" database $::env(CHECK_DB) cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area]
exit [expr {abs($utilization - $target) > $tolerance}]
