# Flat timing of the block in one mode at one corner: the top netlist with every
# slice netlist linked under it and each slice's parasitics read at its instance

source [file join [file dirname [info script]] record.tcl]

set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set key flat_timing_${mode}_$corner
set limit 0.0
foreach {variable what} {CHECK_TOP_NETLIST "routed top netlist" CHECK_TOP_SPEF "top parasitics"
                         CHECK_SLICE_NETLIST "routed slice netlist" CHECK_SLICE_SPEF "slice parasitics"} {
  require_file $key $limit $::env($variable) $what
}

# Libraries of the corner. The register files have one typical view.
set libraries [dict get [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES)] $corner]
foreach library [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $library
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design hac_top

# Clocks are propagated through the built trees, so the port delays count
# from the mean arrival at the registers, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The slice constraints derate the register files, which have a typical view
# only. The top's constraints never see them, so the derates are repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeregfile_128x64]

# Parasitics, the slice's once for each instance
read_spef $::env(CHECK_TOP_SPEF)
set slices [get_cells -hierarchical -filter "ref_name == hac_slice"]
if {[llength $slices] != 8} {
  write_record $key "" $limit 0 reason "cannot run: [llength $slices] slice instances linked, not 8"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(CHECK_SLICE_SPEF)
}
report_parasitic_annotation

# Slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
check_setup -verbose

set worst [expr {min($setup_wns, $hold_wns)}]
set pass [expr {$worst >= $limit}]
write_record $key [format %.1f $worst] $limit $pass unit ps mode $mode corner $corner \
  setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] \
  hold_wns_ps [format %.1f $hold_wns] hold_tns_ps [format %.1f $hold_tns] \
  top_netlist $::env(CHECK_TOP_NETLIST) slice_netlist $::env(CHECK_SLICE_NETLIST)
exit [expr {!$pass}]
