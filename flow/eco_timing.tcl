# Slack of a finished layout at one corner, from its own parasitics

# One corner a session, as for the views, so that neither corner's parasitics
# or clock arrivals leak into the other's figures
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
if {[info exists ::env(TIMING_THROUGH)] && $::env(TIMING_THROUGH) ne ""} {
  foreach pin $::env(TIMING_THROUGH) {
    report_checks -through [get_pins $pin] -path_delay max -fields {slew cap fanout} -digits 1 >> $report
    report_checks -through [get_pins $pin] -path_delay min -digits 1 >> $report
  }
}
