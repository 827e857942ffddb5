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
# In A0 each lane's merge_first is three_waiting (entry 2 of the lane's ingress
# queue) gated by a register that holds 0. Every functional reader of that
# register's QN moves to the QN of entry 2's register: the gate then reads
# three_waiting twice, and merge_first is three_waiting. No spare is used.
# The register keeps its scan link, its only load left, with any hold buffers
# on it.
set holds [lmap inst [[block] getInsts] {
  expr {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_merge_lane\.u_merge_first\.u_flop$} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $holds] == 0} {
  error "no write-port provision (g_lane\[*\].u_merge_lane.u_merge_first.u_flop)"
}
set changed {}
foreach hold $holds {
  regexp {^g_lane\\?\[(\d+)\\?\]} [$hold getName] -> lane
  set hold_low [[$hold findITerm QN] getNet]
  set entry [find_instance [format {^g_lane\\?\[%d\\?\]\.u_lane_queue\.entry_valid\\?\[2\\?\]} $lane]]
  foreach flop [list $hold $entry] {
    if {![[$flop getMaster] isSequential]} {
      error "[$flop getName] is not a flop"
    }
  }
  set entry_low [[$entry findITerm QN] getNet]
  set moved 0
  foreach iterm [$hold_low getITerms] {
    if {![$iterm isInputSignal]} continue
    set reader [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$reader getMaster] isSequential] && $pin eq "SI"} continue
    if {[scan_link_only $reader]} continue
    set output [output_net $reader]
    if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
      error "[$reader getName] drives a port from the provision register"
    }
    $reader setDoNotTouch 0
    join_pin $reader $pin $entry_low
    lappend changed $reader
    incr moved
    puts "lane $lane: [$reader getName]/$pin from [$hold_low getName] to [$entry_low getName]"
  }
  if {$moved == 0} {
    error "[$hold getName] has no functional reader"
  }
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
