# hac_slice constraints, in ps and fF

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Port drivers are left out where the slice's timing views are written, because
# the view would count the driving cell into every arc.
set port_drivers 1
if {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS)} {
  set port_drivers 0
}

# core_clk
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 833 [get_ports core_clk]
}
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable: high in shift mode, low in functional mode. The shift paths
# are timed, and get their hold repair, under the shift mode.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set data_inputs [all_inputs -no_clocks]
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every output starts a long spine wire at the top, so it leaves with a sharp edge
set_max_transition 80 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The register files have a typical view only. Their checks are derated late
# alone, because an early derate on a check would ease their hold time.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeregfile_128x64]

# Port budgets from the spine, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Results, declarations, return credit, reset and scan from top registers
set_input_delay {*}$outside -max 380 $data_inputs
set_input_delay {*}$outside -min 40 $data_inputs

# The top ties slice_id to tie cells beside the pins, so it never switches.
# It gets the budget of a short wire only.
set_input_delay {*}$outside -max 50 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]

# Credits, errors, returns and scan out to top registers
set_output_delay {*}$outside -max 380 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
