# hac_slice finishing: fill, final checks, database, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]
read_libraries -corners
read_db [file join $::env(BLOCK_DIR) route.odb]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill
fill_rows $fill_cells

# Checks
check_finished_layout [file join $::env(BLOCK_DIR) reports final_drc.rpt]

# Database and DEF go out before extraction, which drops the router's patches
save_stage final
write_logic_netlist [file join $::env(BLOCK_DIR) final.v] [concat $fill_cells [list $tap_master]]

# Parasitics and timing at both corners
extract_block $::env(PLATFORM_DIR)/rcx_patterns.rules [file join $::env(BLOCK_DIR) final.spef]
write_stage_reports final
