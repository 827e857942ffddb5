# hac_slice: settings common to every stage

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $library
}

# Outline, derived in the floorplan document
set core_width 99.792
set core_height 104.490

# A margin of one site column and one row between die and core keeps the
# rails off the die edge, so that the supply pins are the M6 straps alone
set margin_x 0.054
set margin_y 0.270

# Macro columns, one lane each, against the south edge. Columns 0 and 2 are
# mirrored so that each pair turns its pins into the valley between them.
set macro_master fakeregfile_128x64
set macro_pattern {g_lane\\?\[(\d+)\\?\].*g_buffer\\?\[(\d+)\\?\]}
set macro_width 8.360
set valley [expr {($core_width - 4 * $macro_width) / 2}]
set column_orient {MY R0 MY R0}

# Macro pins meet the router's M3 and M5 tracks in a pattern that repeats every
# 0.144 um, and the router reaches a mirrored pin cleanly only where it meets
# the tracks as an R0 pin does. Column 3 stands flush with the east core edge
# and column 1 a whole number of those steps west of it. Column 0 stands 12 nm
# east of the west core edge, where its mirrored pins meet the tracks in the
# same way, and column 2 a whole number of steps east of it, at least 60 nm clear
# of column 1. Elsewhere the router reached the mirrored pins only through vias
# that broke the M4 spacing rules against the macros' own rails.
set track_step 0.144
set column_3 [expr {$margin_x + $core_width - $macro_width}]
set column_1 [expr {$column_3 - round(($column_3 - $margin_x - $macro_width - $valley) / $track_step) * $track_step}]
set column_0 [expr {$margin_x + 0.012}]
set steps [expr {int(ceil(($column_1 + $macro_width + 0.060 - $column_0) / $track_step - 1e-6))}]
set column_2 [expr {$column_0 + $steps * $track_step}]
set column_x [list $column_0 $column_1 $column_2 $column_3]

# Keep-out around the macros, where rows are cut
set halo_x 1.5
set halo_y 1.08

# Cells
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Routing: M1 carries no signal wire, so a metal change never touches it
set signal_layers M2-M6
set clock_layers M4-M6

# Scan and spares
set scan_strip 10.0
set scan_avoid {*stage1*}
set scan_out_buffer BUFx2_ASAP7_75t_R
set spare_share 0.02
set spare_pitch 20.0
set spare_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie {TIELOx1_ASAP7_75t_R L}

# Placement
set place_density 0.65
set input_buffer BUFx4_ASAP7_75t_R

# Clock tree and repair
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set hold_margin 5

# Fill
set fill_cells {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
