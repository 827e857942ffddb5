# hac_slice: settings common to every stage

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $library
}

# Outline for each lane count (one macro column a lane), derived in the
# floorplan document. Widths are multiples of 0.432 um, so that a column flush
# with the east edge meets the tracks the same way at every lane count.
set outlines {
  4 {99.792 104.490}
  5 {110.160 116.640}
}

# A margin of one site column and one row between die and core keeps the
# rails off the die edge, so that the supply pins are the M6 straps alone
set margin_x 0.054
set margin_y 0.270

# Macro columns
set macro_master fakeregfile_128x64
set macro_pattern {g_lane\\?\[(\d+)\\?\].*g_buffer\\?\[(\d+)\\?\]}
set macro_width 8.360

# Macro pins meet the router's M3 and M5 tracks in a pattern that repeats every
# 0.144 um, and the router reaches a mirrored pin cleanly only where it meets
# the tracks as an R0 pin does. R0 columns therefore stand a whole number of
# those steps west of the east core edge, and MY columns a whole number of steps
# east of a point 12 nm inside the west core edge. Elsewhere the router reached
# the mirrored pins only through vias that broke the M4 spacing rules against
# the macros' own rails.
set track_step 0.144
set mirrored_offset 0.012
set back_to_back_gap 0.060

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
# Spares are counted against the placed cells, and the clock tree and hold repair
# add some more, which left 1.96% at five lights, so placement aims at 2.1%
set spare_share 0.021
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
