# Floorplan and scan targets of the placed slice

set target(max_utilization) 62.0
set target(pin_sides) {top *}
set target(pin_layers) {M3 M5}
set target(supply_pin_layers) {M6}
set target(supply_nets) {VDD VSS}
set target(top_layer) M6
set target(lowest_signal_layer) M2
set target(macro_master) fakeregfile_128x64
set target(macros_per_column) 2
set target(macro_orient) {
  4 {MY R0 MY R0}
  5 {MY R0 MY R0 R0}
}
set target(back_to_back) {
  4 {{1 2}}
  5 {{1 2}}
}
set target(macro_keepout) 1.0
set target(edge_tolerance) 0.5
set target(scan_chains) {{scan_in scan_out}}
set target(scan_links) {SDFH* {SI QN SE}}
set target(scan_enable) scan_en
set target(scan_master) SDFH*
set target(chain_end_avoid) {*stage1*}
set target(spare_prefix) spare_
set target(spare_share) 0.02
set target(spare_reach) 15.0
