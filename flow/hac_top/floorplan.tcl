# Floorplan of hac_top: outline, slices, rows, taps and pins

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design hac_top

# Nets that the metal-only revision joins keep their names and drivers, and
# the tie of STATUS bit 6 stays one cell on one net: repair would otherwise
# give each of its loads a tie of its own
foreach name {u_decoder.target_flushing u_config.status_write u_config.status_spare} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name for the revision's provision"
  }
  $net setDoNotTouch 1
}
set status_tie [[ord::get_db_block] findInst u_config.u_status_spare.u_cell]
if {$status_tie eq "NULL"} {
  error "no tie u_config.u_status_spare.u_cell for the revision's provision"
}
$status_tie setDoNotTouch 1

# Slices by index
set slices {}
foreach inst [instances_of hac_slice] {
  regexp {(\d+)[^0-9]*$} [$inst getName] -> index
  dict set slices $index $inst
}
if {[dict size $slices] != 8} {
  error "expected 8 hac_slice instances, found [dict size $slices]"
}

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin 0 [expr {$die_width - $edge_margin}] $die_height]
source $platform/openRoad/make_tracks.tcl
apply_settings
puts [format "Outline %.3f x %.3f um, spine %.3f um, column step %.3f um" \
  $die_width $die_height $spine_height $column_step]

# Slices
dict for {index inst} $slices {
  lassign [slice_site $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Rows and taps
# Rows stop 2 um short of a slice, which leaves room to reach its pins. The pieces left
# in the channels between slices are dropped, so the channels carry wires only.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo -halo_width_y $slice_halo \
  -row_min_width [expr {$channel + 1}]

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins
set pin_bottom [expr {$spine_bottom + $pin_margin}]
set pin_top [expr {$spine_top - $pin_margin}]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$pin_bottom-$pin_top
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$pin_bottom-$pin_top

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
  -region right:[expr {$spine_middle - $flush_window}]-[expr {$spine_middle + $flush_window}]
set_io_pin_constraint -group -order -pin_names $flush_pins
place_pins -hor_layers $pin_layers -ver_layers {M5} \
  -exclude top:* -exclude bottom:* \
  -exclude left:0-$pin_bottom -exclude left:$pin_top-$die_height \
  -exclude right:0-$pin_bottom -exclude right:$pin_top-$die_height

write_db $build/floorplan.odb
