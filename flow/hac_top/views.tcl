# hac_top views for chip integration: abstract and one Liberty model per corner

# Each corner is written in a session of its own, with only that corner's cell and
# slice libraries loaded, because with several corners loaded the fast model takes
# the slow clock-to-output. Port drivers are left out of the constraints.
foreach script [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $script
}
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create \
  slow [concat $::env(SLOW_LIB_FILES) $::env(SLICE_LIB_SLOW)] \
  fast [concat $::env(FAST_LIB_FILES) $::env(SLICE_LIB_FAST)] \
  typical [concat $::env(TYPICAL_LIB_FILES) $::env(SLICE_LIB_TYPICAL)]] $corner]
foreach lib $libraries {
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
