# hac_slice revision A1: merge write-backs first while three or more results wait

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
read_libraries -corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

remove_fillers
global_route -start_incremental

# Write-port order
# Each lane's merge_first net leaves its tie for a spare inverter on the QN of
# entry 2 of the lane's ingress queue. The flops keep the RTL's polarity, so
# the inverter gives entry_valid[2]. The tie stays in place, unconnected.
set lane_ties [lmap inst [[block] getInsts] {
  expr {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_merge_lane\.u_merge_first\.u_cell$} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $lane_ties] == 0} {
  error "no write-port provision (g_lane\[*\].u_merge_lane.u_merge_first.u_cell)"
}
set changed {}
foreach tie $lane_ties {
  regexp {^g_lane\\?\[(\d+)\\?\]} [$tie getName] -> lane
  set merge_first [output_net $tie]
  set entry [find_instance [format {^g_lane\\?\[%d\\?\]\.u_lane_queue\.entry_valid\\?\[2\\?\]} $lane]]
  if {![[$entry getMaster] isSequential]} {
    error "[$entry getName] is not a flop"
  }
  set entry_low [[$entry findITerm QN] getNet]
  set inverter [take_spare INVx1 [centre_of [concat [list $entry] [loads_of $merge_first]]]]
  $tie setDoNotTouch 0
  join_pin $tie L NULL
  join_pin $inverter A $entry_low
  join_pin $inverter Y $merge_first
  $tie setDoNotTouch 1
  gather_readers $merge_first $::env(ECO_SYNTH_NETLIST)
  lappend changed $inverter
  puts "lane $lane: [$entry getName]/QN ([$entry_low getName]) through [$inverter getName] to [$merge_first getName]"
}

# Routing, never on M1
set reports [file join $::env(BLOCK_DIR) reports]
file mkdir $reports
reroute_touched M2 M6 [file join $reports eco_drc.rpt]

# Fill and checks
fill_rows $fill_cells
check_finished_layout [file join $reports final_drc.rpt]

# Database, DEF and netlist go out before extraction, which drops the router's patches
save_stage final
write_logic_netlist [file join $::env(BLOCK_DIR) final.v] [concat $fill_cells [list $tap_master]]

# Parasitics and timing at both corners
extract_block $::env(PLATFORM_DIR)/rcx_patterns.rules [file join $::env(BLOCK_DIR) final.spef]
write_stage_reports final
report_changed_paths $changed
