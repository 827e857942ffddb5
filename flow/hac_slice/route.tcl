# hac_slice routing

source [file join [file dirname [info script]] setup.tcl]
read_libraries -corners
read_db [file join $::env(BLOCK_DIR) cts.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Global route, then repair on its wires
# A quarter of M2 to M4 is kept back for pin access (cell pins on M1, macro
# pins on M4). M5 and M6 reach no cell or macro pin, and the one horizontal
# layer over a macro pair is M6, so they keep back a tenth: at a quarter, four
# edges (M3 in a valley, M6 at a macro's pin edge) ended one track over.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.10
# The router writes its congestion report only where it finds congestion,
# so an old report goes first
set congestion_report [file join $::env(BLOCK_DIR) reports congestion.rpt]
file delete -force $congestion_report
global_route -verbose -congestion_report_file $congestion_report
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed route, never on M1
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc [file join $::env(BLOCK_DIR) reports route_drc.rpt]

check_placement -verbose
save_stage route

# The report times the extracted wires, not the global route's estimate
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_stage_reports route
