slice-place-3: placement of the complete slice RTL
==================================================

The slice RTL as landed synthesizes to 23,829 cells (4,873 flops, 20,284 RVT and
3,537 LVT, no SLVT). The whole chain from synthesis to the placement check took
23 s of wall time at four threads.

::

  place: utilization 58.1 %, setup wns 31.0 ps, tns 0.0 ps, hold wns 33.0 ps
  spare cells: 640 of 25797, grid pitch 14.5 um
  scan chain length: 4937

The worst path runs inside lane 3, from ``e1_word[1]`` (an ``SDFHx1`` with 14
loads, 171 ps slew) through the compare with the declaration queue to
``e2_declared``, at 744.4 ps against 775.4 ps required. Sizing in the timing
repair after the clock tree will take the slew down. The timing-driven placement
added 138 um2 (3.6%).

A global route of the placed database (M2 to M6, adjustment 0.25) used 30% of the
tracks and ended without overflow (M3 38%, M5 32%, M2 18%). Its tightest spot,
106% of what detailed routing can fill, is at (27.4, 70.7) um, where valley A
meets the band, and 0.3% of the die is above 100%.

The placement check passed every target. It was also run once on a copy of the
placed DEF with the lower macro of column 2 turned from FN (MY) to N (R0), and
failed as it should::

  FAIL   orient g_lane\[2\].u_merge_lane.g_buffer\[0\].u_tile_ram.u_macro R0 (column 2 wants MY)
  failures: 1

Not checked yet: hold at FF, the clock tree, the shift mode's hold, IR drop, and
sign-off's early run (the slice has no sign-off configuration yet).
