# hac_slice placement, scan chain and spare cells

source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db [file join $::env(BLOCK_DIR) floorplan.odb]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Pins follow a first placement
global_placement -skip_io -density $place_density
place_pins_on_edge top {M3 M5} {M4}

# Timing- and routability-driven placement. Over the macros only M6 runs
# east to west, and the records that the reducer gathers from every lane
# cross the macro columns there.
global_placement -timing_driven -routability_driven -density $place_density

# Spare clusters: the gates and the flop, without the tie cell, count
# against the slice's own instances
set logic_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]} {
    incr logic_cells
  }
}
set cluster_size [expr {[llength $spare_gates] + 1}]
set cluster_span [expr {0.3 * $cluster_size + 1.5}]
set clusters [expr {int(ceil($spare_share * $logic_cells / $cluster_size))}]
set pitch $spare_pitch
while {[llength [spare_sites $pitch $halo_x $cluster_span]] < $clusters} {
  set pitch [expr {$pitch - 0.5}]
}
set spares [place_spare_clusters [spare_sites $pitch $halo_x $cluster_span] $spare_gates $spare_flop $spare_tie core_clk scan_en]
puts "spare cells: [llength $spares] of $logic_cells, grid pitch $pitch um"

# Scan chain by location
puts "scan chain length: [stitch_scan_chain scan_in scan_out $scan_strip $scan_avoid $scan_out_buffer]"

# Buffering and legal placement
puts "input buffers: [buffer_inputs_into_logic $input_buffer {BUF* SDFH*}]"
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage_reports place
save_stage place
