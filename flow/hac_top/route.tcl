# Routing of hac_top

source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts.odb
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]

# Global routing and repair
# A quarter of M2 to M5 is kept back for pin access (cell pins on M1, the
# slices' pins on M3 and M5). M6 and M7 reach no pin, so they keep back a
# tenth: at a quarter, four edges (M2 and M6, where the texture outputs leave
# the spine for the east edge) ended one track over.
set_global_routing_layer_adjustment M6-M7 0.10

# The router writes its congestion report only where it finds congestion,
# so an old report goes first
file delete -force $build/reports/route_congestion.rpt
global_route -verbose -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
# Slew is repaired again on the global routes, because sign-off found scan enable
# branches to the packer over the limit (345 ps against 320) after routing. Setup
# is repaired with 20 ps in hand, since sign-off read a clock gate's enable port
# path 4.6 ps and a raster input's path to the decoder 9.4 ps worse than the
# flow. Setup repair rebuffers, and one of its buffers (a BUFx2 on 40 scan
# enables of the packer) broke the slew limit again, so slew is repaired once
# more behind it, and setup once more behind that, because the slew buffers
# lengthened the functional-mode path from scan_in[7] to slice 7 by 26 ps.
# The constraints hold scan_en at 0 in the functional mode, which leaves the
# scan enable tree constant, so slew repair never saw it: a BUFx2 from
# placement's setup repair drove 40 of the packer's scan enables at 347 ps.
# Slew is repaired with scan_en free, and timing with it held.
proc repair_slew {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
}
repair_slew
repair_timing -setup -setup_margin 20 -skip_last_gasp
repair_slew
# Hold goes first here: with the slices of fda955c an end of the west texture
# stage missed hold by 16.5 ps at this point, and the setup repair behind the
# slew buffers (from -303 ps to -5.9 ps) was taken back as a whole because it
# cost hold slack, which left -119 ps after routing.
# Both hold repairs may use the kit's delay cells (HB1xp67 to HB4xp67), which
# every other step keeps out: with buffers alone they stacked four or five BUFx2
# on each flush and AXI output bit near the east pin field (a 0 ps output budget
# against the 30 ps margin), and the second global route left one M2 edge there
# one track over (runs of 2574236 and before). With the delay cells both global
# routes end with no overflow (top-route-8).
proc repair_hold_with_delay_cells {} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 30
  set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
}
repair_hold_with_delay_cells
repair_timing -setup -setup_margin 20
# Hold is repaired with 30 ps in hand, because extraction reads the scan inputs'
# paths into the slices up to 14 ps shorter than the global routes, and flat timing
# counts the raster inputs from a mean arrival that the slices' registers pull
# 36 ps earlier (-2.7 ps at FF with 20 ps in hand).
repair_hold_with_delay_cells
# Each scan input reaches its slice through one buffer, which the repair above
# leaves alone because the global routes give it more than 30 ps. Extracted, the
# top's worst FF hold path was scan_in[2] into slice 2 (+13.6 ps in the flow,
# +8.6 ps in top-signoff-11215d7), and the delay cells' repair moved its wire to
# +3.6 ps in sign-off (top-route-8). One HB1xp67 in front of each slice's
# scan_in pin takes these eight paths off the wire's length: their setup slack
# at SS in the functional mode is 170 ps or more.
foreach i {0 1 2 3 4 5 6 7} {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R \
    -load_pins [get_pins "g_slice?$i?.u_slice/scan_in"] \
    -buffer_name scan_in_delay_$i -net_name scan_in_delay_$i
}
detailed_placement
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# Detailed routing
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 0

# Hold cells that the last setup repair made surplus
# The hold repairs put delay cells on the trunks from cfg_clk_en and flush_ready
# to the pending counts and the flush register, and the setup repair behind
# them rebuilt the logic that follows. Extracted, those port paths then kept
# +1.7 ps at SS, and flat timing missed them by 3.8 ps, while their hold paths
# kept 47 to 74 ps at FF. Each cell on a setup path under 20 ps goes while every
# hold path through it keeps 30 ps without it, and its nets are routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental
set surplus_nets [remove_surplus_hold_cells 20 30]
foreach name $surplus_nets {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 0

# Reports
write_db $build/route.odb
write_def $build/route.def
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $build/reports/route_slack.rpt
report_tns >> $build/reports/route_slack.rpt
report_worst_slack -min >> $build/reports/route_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build/reports/route_hold.rpt
