# Libraries, corners and settings of the top level, read by every stage

foreach script [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $script
}
set platform $::env(PLATFORM_DIR)
set build $::env(BLOCK_DIR)
file mkdir $build/reports

# Abstracts
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF_FILES) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)

# Corners
# Setup is judged at SS and hold at FF. The slices come with a view for each.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(SLICE_LIB_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(SLICE_LIB_FAST)] {
  read_liberty -corner fast $lib
}

# Constraints, wires, cells and layers, once the design has rows and tracks
proc apply_settings {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
