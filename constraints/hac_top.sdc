# hac_top timing constraints, in ps and fF. SIGNOFF_MODE selects func (default) or shift.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 833
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
if {$mode eq "shift"} {
  set cfg_edges {1 2 3}
  set cfg_period $core_period
} else {
  set cfg_edges {1 2 5}
  set cfg_period [expr {2 * $core_period}]
}
# The gate passes core_clk edges 1, 2 and 5 while cfg_clk_en alternates, and every
# edge in shift, where scan_en holds it open.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges $cfg_edges [get_pins {u_cfg_gate.u_cell/GCLK}]
set_clock_uncertainty -setup 25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Mode pin
# scan_en is 0 in functional operation and 1 while the chains shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# On-chip variation
# The slices are characterized at every corner, so they take the same 5% as cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Port drivers are left out where the top's timing views are written, because the
# view would count the driving cell into every arc.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Results
set results_in [get_ports {res*_valid res*_data*}]
set_input_delay {*}$core -max 375 $results_in
set_input_delay {*}$core -min 0 $results_in
set results_ready [get_ports {res*_ready}]
set_output_delay {*}$core -max 415 $results_ready
set_output_delay {*}$core -min 0 $results_ready

# Raster
set raster_in [get_ports {rast_valid rast_data*}]
set_input_delay {*}$core -max 415 $raster_in
set_input_delay {*}$core -min 0 $raster_in
set_output_delay {*}$core -max 415 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# Texture bus
set texture_in [get_ports {tex_in_valid tex_in_data*}]
set_input_delay {*}$core -max 450 $texture_in
set_input_delay {*}$core -min 0 $texture_in
set texture_out [get_ports {tex_out_valid tex_out_data*}]
set_output_delay {*}$core -max 450 $texture_out
set_output_delay {*}$core -min 0 $texture_out

# Flush
set flush_out [get_ports {flush_valid flush_data* flush_addr* flush_last}]
set_output_delay {*}$core -max 335 $flush_out
set_output_delay {*}$core -min 0 $flush_out
set_input_delay {*}$core -max 375 [get_ports flush_ready]
set_input_delay {*}$core -min 0 [get_ports flush_ready]

# Configuration clock enable
set_input_delay {*}$core -max 375 [get_ports cfg_clk_en]
set_input_delay {*}$core -min 0 [get_ports cfg_clk_en]

# Scan
if {$mode eq "shift"} {
  set scan_in_delay [expr {$core_period / 2}]
  set scan_out_delay [expr {$core_period / 2}]
} else {
  set scan_in_delay 415
  set scan_out_delay 150
}
set_input_delay {*}$core -max $scan_in_delay [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-Lite
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set axi_delay [expr {$cfg_period / 2}]
set_input_delay {*}$cfg -max $axi_delay $axi_in
set_input_delay {*}$cfg -min 0 $axi_in
set_output_delay {*}$cfg -max $axi_delay $axi_out
set_output_delay {*}$cfg -min 0 $axi_out

# Resets
# The reset pins count from the clock's edge, not from the tree's mean arrival, since
# their bound below is a wire length and leaves the clock latency out. Both count from
# core_clk, because an input clocked by cfg_clk starts at the gate's source latency
# even under -ignore_clock_latency, which charges 420 ps of clock tree to the wire.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n cfg_rst_n}]
set resets [get_ports {core_rst_n cfg_rst_n}]
# Each reset pin reaches only the first stage of its own two-flop synchronizer, so it
# is asynchronous. The bound keeps that stage beside its pin.
set_max_delay 400 -ignore_clock_latency -from $resets
# No hold check on the reset pins, because the synchronizer takes a change at any time.
set_false_path -hold -from $resets
