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

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_timing -setup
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
