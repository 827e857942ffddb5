# Finishing of hac_top: fill, final checks, database, netlist and parasitics

source [file join [file dirname [info script]] setup.tcl]

read_db $build/route.odb
set ::clock_tree_built 1
apply_settings
set_propagated_clock [all_clocks]

# Fill
set fill_cells {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
fill_rows $fill_cells

# Checks
check_finished_layout $build/reports/final_drc.rpt

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
save_stage final
write_logic_netlist $build/final.v [concat $fill_cells TAPCELL_ASAP7_75t_R]

# Parasitics and timing at both corners
extract_block $platform/rcx_patterns.rules $build/final.spef
write_stage_reports final
