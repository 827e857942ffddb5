# hac_top revision A1: sticky STATUS bit 6, a raster quad that targets a tile still flushing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. eco.tcl]

read_db $::env(ECO_START)
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental

# Nets and registers that the change joins
set target_flushing [find_net u_decoder.target_flushing]
set status_write [find_net u_config.status_write]
set status_tie [find_instance {^u_config\.u_status_spare\.u_cell$}]
set status_spare [output_net $status_tie]
set write_data [[[block] findBTerm "axi_wdata\[6\]"] getNet]
set clock_enable [[[block] findBTerm cfg_clk_en] getNet]

# Each reset register holds its reset asserted high, so its QN is the
# active-low reset, and every tap below it carries one or the other.
set core_reset [[find_instance {^u_core_reset\.logic_reset(\$|$)}] findITerm QN]
set core_reset [$core_reset getNet]
set cfg_reset [[find_instance {^u_cfg_reset\.logic_reset(\$|$)}] findITerm QN]
set cfg_reset [$cfg_reset getNet]

# Registers whose clocks the spare flops must share
set core_register [lindex [lmap inst [[block] getInsts] {
  expr {[string match u_errors.* [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}] 0]
set cfg_register [find_instance {^u_config\.sticky\\?\[0\\?\]}]

set changed {}

# Decoder: target_flushing_q
# The condition is registered beside the decoder, with no reset, because it
# starts at rast_valid (415 ps into the cycle) and the rest of the flag sits at
# the east edge, 360 um away. The flop stores the RTL's value, as every flop
# here does, so its QN is the complement. Two spare buffers delay the
# condition, because on an earlier layout the raster input met hold at FF by
# only 1.5 ps without them, into this flop's late clock leaf.
set decoder [lindex [lmap iterm [$target_flushing getITerms] {
  expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
}] 0]
set here [centre_of [list $decoder]]
set condition_flop [take_spare SDFHx1 $here $core_register]
set condition_low [[$condition_flop findITerm QN] getNet]
set here [centre_of [list $decoder $condition_flop]]
set condition [delay_chain $target_flushing $here 2 a1_target_flushing]
join_pin $condition_flop D $condition
lappend changed $condition_flop {*}$::eco_repeaters
set ::eco_repeaters {}

# Configuration block
set status_loads [loads_of $status_spare]
set here [centre_of [concat $status_loads [list $cfg_register]]]
set seen_flop [take_spare SDFHx1 $here $core_register]
set seen_low [[$seen_flop findITerm QN] getNet]
set status_flop [take_spare SDFHx1 $here $cfg_register]
set status_low [[$status_flop findITerm QN] getNet]
set here [centre_of [concat $status_loads [list $seen_flop $status_flop]]]

# The registered condition crosses the spine through spare buffers
set condition_far [repeat_towards $condition_low [centre_of [list $condition_flop]] $here 120 a1_target_flushing_low]
lappend changed {*}$::eco_repeaters

# flushing_seen: next = ~core_reset & (target_flushing_q | flushing_seen & ~cfg_clk_en),
# built as NOR(core_reset, (QNseen | cfg_clk_en) & QNcondition)
set seen_gate [take_spare AO22x1 $here]
set seen_stop [new_net a1_flushing_seen_stop]
set enable_tap [nearest_tap $clock_enable 0 $here]
join_pin $seen_gate A1 $seen_low
join_pin $seen_gate A2 $condition_far
join_pin $seen_gate B1 $enable_tap
join_pin $seen_gate B2 $condition_far
join_pin $seen_gate Y $seen_stop

set seen_reset [take_spare NOR2x1 $here]
set seen_next [new_net a1_flushing_seen_next]
join_pin $seen_reset A [nearest_tap $core_reset 1 $here]
join_pin $seen_reset B $seen_stop
join_pin $seen_reset Y $seen_next
join_pin $seen_flop D $seen_next
lappend changed $seen_flop $seen_gate $seen_reset

# STATUS bit 6: next = ~cfg_reset & (bit6 & ~(status_write & axi_wdata[6]) | flushing_seen),
# built as NOR(cfg_reset, (QN6 | clear) & QNseen). The data bit gets a port
# buffer of its own, as every switching input has one.
set port_buffer [take_spare BUFx2 [pin_centre [lindex [$write_data getBTerms] 0]]]
set data_net [new_net a1_status_wdata6]
join_pin $port_buffer A $write_data
join_pin $port_buffer Y $data_net

# The second pair of this AO22 stays on its tie, which makes it an AND
set clear_gate [take_spare AO22x1 $here]
set clear_net [new_net a1_status_clear6]
join_pin $clear_gate A1 $status_write
join_pin $clear_gate A2 $data_net
join_pin $clear_gate Y $clear_net

set keep_gate [take_spare AO22x1 $here]
set status_stop [new_net a1_status_stop6]
join_pin $keep_gate A1 $status_low
join_pin $keep_gate A2 $seen_low
join_pin $keep_gate B1 $clear_net
join_pin $keep_gate B2 $seen_low
join_pin $keep_gate Y $status_stop

set status_gate [take_spare NOR2x1 $here]
set status_next [new_net a1_status_next6]
join_pin $status_gate A [nearest_tap $cfg_reset 1 $here]
join_pin $status_gate B $status_stop
join_pin $status_gate Y $status_next
join_pin $status_flop D $status_next

# Read: an inverter gives bit 6 in place of the tie. Floorplanning once moved
# one of the tie's two readers in the STATUS read to a tie of its own, which
# held bit 6 at 0, so every reader of the synthesized net comes back.
set read_gate [take_spare INVx1 $here]
$status_tie setDoNotTouch 0
join_pin $status_tie L NULL
join_pin $read_gate A $status_low
join_pin $read_gate Y $status_spare
$status_tie setDoNotTouch 1
gather_readers $status_spare $::env(ECO_SYNTH_NETLIST)
lappend changed $status_flop $port_buffer $clear_gate $keep_gate $status_gate $read_gate

# Routing, never on M1
reroute_touched M2 M7 $build/reports/eco_drc.rpt

# Fill and checks
set fill_cells {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
fill_rows $fill_cells
check_finished_layout $build/reports/final_drc.rpt

# Database, DEF and netlist go out before extraction, which drops the router's patches
save_stage final
write_logic_netlist $build/final.v [concat $fill_cells TAPCELL_ASAP7_75t_R]

# Parasitics and timing at both corners
extract_block $platform/rcx_patterns.rules $build/final.spef
write_stage_reports final
report_changed_paths $changed
