# hac_slice floorplan, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
read_libraries -lef
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_sdc $::env(SDC_FILE)

# Outline
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Synthesis buffers are rebuilt by location in placement, and each tied
# input (the macros' write masks) gets a tie cell of its own.
remove_buffers
repair_tie_fanout -separation 0.5

# Macro columns
set columns [macro_columns $macro_master $macro_pattern]
foreach column $columns x $column_x orient $column_orient {
  place_macro_column $column $x $orient
}

# Taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Scan flops
puts "scan flops: [swap_scan_flops scan_en]"

# Pins on the spine side
place_pins_on_edge top {M3 M5} {M4}

save_stage floorplan
