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

# Outline
# Columns step by a multiple of 0.432 um, the common pitch of the sites and of M3 and
# M5, so that every slice's pins fall on the top's tracks.
set site_width 0.054
set row_height 0.27
set channel 8.0
set spine_height 75.06
set column_grid 0.432
set slice_master [[ord::get_db] findMaster hac_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [expr {ceil([microns [$slice_master getHeight]] / $row_height - 1e-6) * $row_height}]
set column_step [expr {ceil(($slice_width + $channel) / $column_grid - 1e-6) * $column_grid}]

# The core stops short of the west and east edges, so that rails and straps end
# inside the die and only the M7 straps become supply pins.
set edge_margin [expr {2 * $column_grid}]
set die_width [expr {ceil((3 * $column_step + $slice_width + 2 * $edge_margin) / $site_width - 1e-6) * $site_width}]
set die_height [expr {2 * $slice_height + $spine_height}]
set spine_bottom $slice_height
set spine_top [expr {$slice_height + $spine_height}]

# Slice i goes to column i/2, the even ones in the south row and the odd ones in the
# north row, so that the two slices of a quad's columns share one column. Returns the
# lower left corner in um and the orientation.
proc slice_site {index} {
  set x [expr {$::edge_margin + ($index / 2) * $::column_step}]
  if {$index % 2 == 0} {
    return [list $x 0 R0]
  }
  return [list $x $::spine_top MX]
}

# Rows stop this far short of a slice
set slice_halo 2.0

# Pins
# West and east edges only, within the spine, on M4 and M6. The flush port stands
# as one group in the middle of the east edge.
set pin_layers {M4 M6}
set pin_margin 1.0
set west_ports {core_clk core_rst_n scan_en scan_in* scan_out*
  res*_valid res*_data* res*_ready rast_valid rast_data* rast_ready
  tex_in_valid tex_in_data*}
set east_ports {tex_out_valid tex_out_data* cfg_clk_en cfg_rst_n axi_*}
set flush_window 15.0

# Placement
set place_density 0.6

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Constraints, wires, cells and layers, once the design has rows and tracks
proc apply_settings {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers 0.25
}
