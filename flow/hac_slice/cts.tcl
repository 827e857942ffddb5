# hac_slice clock tree, timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
read_libraries -corners
read_db [file join $::env(BLOCK_DIR) place.odb]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Clock wires are priced on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Setup at SS, then hold at both corners in the functional mode
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Shift paths get their hold repair under the shift mode
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_stage_reports cts
save_stage cts
