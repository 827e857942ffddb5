# Floorplan of hac_top: outline, slices, rows, taps and pins

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design hac_top

set site_width 0.054
set row_height 0.27

# Slices by index
# Slice i goes to column i/2, the even ones in the south row and the odd ones in the
# north row, so that the two slices of a quad's columns share one column.
set slices {}
foreach inst [instances_of hac_slice] {
  regexp {(\d+)[^0-9]*$} [$inst getName] -> index
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "expected 8 hac_slice instances, found [dict size $slices]"
}
set master [[ord::get_db] findMaster hac_slice]
set slice_width [microns [$master getWidth]]
set slice_height [expr {ceil([microns [$master getHeight]] / $row_height - 1e-6) * $row_height}]

# Outline
# Columns step by a multiple of 0.432 um, the common pitch of the sites and of M3 and
# M5, so that every slice's pins fall on the top's tracks.
set channel 8.0
set spine_height 75.06
set column_step [expr {ceil(($slice_width + $channel) / 0.432 - 1e-6) * 0.432}]
set die_width [expr {ceil((3 * $column_step + $slice_width) / $site_width - 1e-6) * $site_width}]
set die_height [expr {2 * $slice_height + $spine_height}]
set spine_bottom $slice_height
set spine_top [expr {$slice_height + $spine_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
apply_settings
puts [format "Outline %.3f x %.3f um, spine %.3f um, column step %.3f um" \
  $die_width $die_height $spine_height $column_step]

# Slices
dict for {index inst} $slices {
  set x [expr {($index / 2) * $column_step}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Rows and taps
# Rows stop 2 um short of a slice, which leaves room to reach its pins. The pieces left
# in the channels between slices are dropped, so the channels carry wires only.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 \
  -row_min_width [expr {$channel + 1}]

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins
# West and east edges only, within the spine, on M4 and M6.
set west [list core_clk core_rst_n scan_en scan_in* scan_out* \
  res*_valid res*_data* res*_ready rast_valid rast_data* rast_ready \
  tex_in_valid tex_in_data*]
set east [list tex_out_valid tex_out_data* \
  cfg_clk_en cfg_rst_n axi_*]
set pin_bottom [expr {$spine_bottom + 1}]
set pin_top [expr {$spine_top - 1}]
set_io_pin_constraint -pin_names [get_ports $west] -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names [get_ports $east] -region right:$pin_bottom-$pin_top

# Flush port
# flush_ready enables every bit of the flush register, so the port's pins stand
# together in the middle of the east edge with flush_ready at their centre. The
# register then gathers round one point and its enable needs no long wire. A group
# takes one layer, and its 274 pins fill 26.3 um of M4 at two tracks apart.
set flush_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend flush_pins "flush_data\[$bit\]"
}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend flush_pins "flush_addr\[$bit\]"
}
lappend flush_pins flush_valid flush_ready flush_last
for {set bit 128} {$bit < 256} {incr bit} {
  lappend flush_pins "flush_data\[$bit\]"
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set_io_pin_constraint -pin_names [get_ports $flush_pins] \
  -region right:[expr {$spine_middle - 15}]-[expr {$spine_middle + 15}]
set_io_pin_constraint -group -order -pin_names $flush_pins
place_pins -hor_layers {M4 M6} -ver_layers {M5} \
  -exclude top:* -exclude bottom:* \
  -exclude left:0-$pin_bottom -exclude left:$pin_top-$die_height \
  -exclude right:0-$pin_bottom -exclude right:$pin_top-$die_height

write_db $build/floorplan.odb
