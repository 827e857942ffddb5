# Synthesis of one block, run as: gatesyn tools/synth.tcl
# Settings come from the environment that tools/tools.mk exports.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries
# The first library sets the units (ps, fF), so the macro views, in ns and pF, come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers as written
# Sign-off pairs every register with the RTL, so none is joined, dropped for
# being constant, or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results > $out/results.rpt
report_self_check > $out/self_check.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/synth.v
