# hac_slice floorplan, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
read_libraries -lef
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_sdc $::env(SDC_FILE)

# Outline for the netlist's lane count
set columns [macro_columns $macro_master $macro_pattern]
set lanes [llength $columns]
if {![dict exists $outlines $lanes]} {
  error "no outline for $lanes macro columns"
}
lassign [dict get $outlines $lanes] core_width core_height
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Synthesis buffers are rebuilt by location in placement, and each tied
# input (the macros' write masks) gets a tie cell of its own.
remove_buffers

# The write-port provision's tie stays on its register's D alone, as
# synthesized. The scan swap below gives the register its scan twin.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*u_merge_first.u_tie" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_tie_fanout -separation 0.5

# Macro columns
# Columns pair up west to east, MY then R0, so that each pair turns its pins
# into the valley between them, and the pairs stand back to back. With an odd
# lane count the last column is R0 and flush with the east edge, facing a
# valley of its own. Every lane gets the same share of the free width.
set share [expr {($core_width - $lanes * $macro_width) / $lanes}]
set west [expr {$margin_x + $mirrored_offset}]
set east [expr {$margin_x + $core_width - $macro_width}]
set nominal $margin_x
set right $margin_x
for {set column 0} {$column < $lanes} {incr column} {
  if {$column % 2 == 0 && $column < $lanes - 1} {
    set orient MY
    set steps [expr {int(ceil(($right + ($column > 0 ? $back_to_back_gap : 0) - $west) / $track_step - 1e-6))}]
    set x [expr {$west + $steps * $track_step}]
  } else {
    set orient R0
    set nominal [expr {$nominal + ($column % 2 ? 2 : 1) * $share}]
    set x [expr {$east - round(($east - $nominal) / $track_step) * $track_step}]
  }
  place_macro_column [lindex $columns $column] $x $orient
  puts [format "macro column %d: %s at x %.3f um" $column $orient $x]
  set nominal [expr {$nominal + $macro_width}]
  set right [expr {$x + $macro_width}]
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
