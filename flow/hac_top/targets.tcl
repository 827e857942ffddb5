# Floorplan and scan targets of the placed top, read after the top's settings

# Slices and channels
# Channel limits as the top-level floorplan derives them (Outline), the upper one
# the specification's.
set target(slice_master) hac_slice
set target(slices) 8
set target(channel_limits) {8.0 12.0}
set target(position_tolerance) 0.001
set target(macro_keepout) $slice_halo
set target(utilization_area) die

# Pins
set target(pin_sides) [list left $west_ports right [concat $east_ports flush_*]]
set target(pin_layers) $pin_layers
set target(pin_span) [list [expr {$spine_bottom + $pin_margin}] [expr {$spine_top - $pin_margin}]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set target(pin_groups) [list flush_* [expr {$spine_middle - $flush_window}] [expr {$spine_middle + $flush_window}]]
set target(supply_pin_layers) {M7}
set target(supply_nets) {VDD VSS}

# Layers
set target(top_layer) M7
set target(lowest_signal_layer) M2

# Scan
# Chain i enters slice i from scan_in[i] and leaves through the top's flops.
set target(scan_chains) {}
for {set index 0} {$index < $target(slices)} {incr index} {
  lappend target(scan_chains) [list "scan_in\[$index\]" "scan_out\[$index\]" "g_slice\[$index\].u_slice"]
}
set target(scan_links) {SDFH* {SI QN SE} hac_slice {scan_in scan_out scan_en}}
set target(scan_enable) scan_en
set target(scan_master) SDFH*
set target(chain_end_avoid) {*stage1*}
set target(chain_balance) 1

# Spares
set target(spare_prefix) spare_
set target(spare_share) 0.02
set target(spare_reach) 15.0
