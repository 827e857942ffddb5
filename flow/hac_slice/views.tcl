# hac_slice views for the top: abstract and one Liberty model per corner

# Each corner's model is written in a session of its own, because with both
# corners loaded the fast model takes the slow clock-to-output. The constraints
# are read without port drivers, which the model would count into every arc.
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib [concat $libraries $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db [file join $::env(BLOCK_DIR) route.odb]
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set folder [file join $::env(BLOCK_DIR) views]
file mkdir $folder
write_timing_model -library_name $::env(BLOCK)_$corner [file join $folder $::env(BLOCK)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $folder $::env(BLOCK).lef]
}
