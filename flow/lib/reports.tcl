# Stage reports

proc write_stage_reports {stage} {
  set folder [file join $::env(BLOCK_DIR) reports]
  file mkdir $folder
  set file [file join $folder $stage.rpt]
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

  with_output_to_variable timing {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
  }
  set channel [open $file w]
  puts $channel "stage $stage"
  puts $channel [format "cells %d (with taps)" $cells]
  puts $channel [format "cell area %.1f um2, macro area %.1f um2, core area %.1f um2" $cell_area $macro_area $core_area]
  puts $channel [format "utilization %.1f %%" $utilization]
  puts $channel [format "setup wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
  puts $channel [format "hold wns %.1f ps" $hold_wns]
  puts $channel $timing
  close $channel
  puts [format "%s: utilization %.1f %%, setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
    $stage $utilization $setup_wns $setup_tns $hold_wns]
}

proc save_stage {stage} {
  write_db [file join $::env(BLOCK_DIR) $stage.odb]
  write_def [file join $::env(BLOCK_DIR) $stage.def]
}
