slice5-signoff-2 (40f30a0, 57 min at five threads)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 36 s
  PASS  grid         7 of 7 items passed, 45 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 69 s
  PASS  lvs          7 of 7 items passed, 225 s
  PASS  electrical   13 of 13 items passed, 614 s
  PASS  parasitics   3 of 3 items passed, 617 s
  PASS  corners      11 of 11 items passed, 618 s
  PASS  slack        36 of 36 items passed, 618 s
  PASS  equiv        6 of 6 items passed, 626 s
  PASS  macros       7 of 7 items passed, 1003 s
  PASS  crossings    2 of 2 items passed, 1250 s
  PASS  rtl          7 of 7 items passed, 1630 s
  PASS  bench        11 of 11 items passed, 2512 s
  PASS  exceptions   3 of 3 items passed, 2575 s
  PASS  constrained  19 of 19 items passed, 2575 s
  PASS  clocks       10 of 10 items passed, 2575 s
  PASS  sdc          20 of 20 items passed, 2576 s
  PASS  routing      6 of 6 items passed, 2609 s
  PASS  coverage     3 of 3 items passed, 2850 s
  PASS  gatesim      16 of 16 items passed, 3101 s
  PASS  power        3 of 3 items passed, 3151 s
  PASS  drc          3 of 3 items passed, 3197 s
  PASS  ir           2 of 2 items passed, 3235 s
  PASS  mutants      2 of 2 items passed, 3423 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

top5-signoff-1 (1172cd9, 75 min at eight threads)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 49 s
  PASS  placement    4 of 4 items passed, 50 s
  PASS  design       14 of 14 items passed, 70 s
  PASS  grid         7 of 7 items passed, 300 s
  PASS  equiv        6 of 6 items passed, 329 s
  PASS  parasitics   3 of 3 items passed, 379 s
  PASS  electrical   13 of 13 items passed, 396 s
  PASS  slack        36 of 36 items passed, 404 s
  PASS  corners      11 of 11 items passed, 406 s
  PASS  crossings    3 of 3 items passed, 417 s
  PASS  macros       7 of 7 items passed, 428 s
  PASS  bench        13 of 13 items passed, 538 s
  PASS  power        3 of 3 items passed, 706 s
  PASS  coverage     3 of 3 items passed, 811 s
  PASS  lvs          7 of 7 items passed, 876 s
  PASS  rtl          7 of 7 items passed, 914 s
  PASS  gatesim      20 of 20 items passed, 948 s
  PASS  ir           2 of 2 items passed, 1000 s
  PASS  routing      6 of 6 items passed, 1109 s
  PASS  exceptions   3 of 3 items passed, 2282 s
  PASS  clocks       16 of 16 items passed, 2283 s
  PASS  constrained  19 of 19 items passed, 2283 s
  PASS  sdc          20 of 20 items passed, 2292 s
  PASS  mutants      2 of 2 items passed, 3515 s
  PASS  drc          3 of 3 items passed, 4498 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL hac_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, fa

The top's only failure is ``levels``. Its run started beside slice5-signoff-2 and judged the
slice before that run had passed; the levels check alone, run after both (top5.levels),
passed. The top's next whole run decides it.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice5-signoff-2
     - top5-signoff-1
   * - Setup slack at SS, hold slack at FF
     - +27.1 ps, +8.8 ps
     - +14.1 ps, +20.0 ps
   * - Port registers off the mean clock arrival
     - 6.6 ps
     - 11.9 ps
   * - Static IR drop, VDD and VSS
     - 1.01%, 0.94% (limit 1.5%)
     - 0.69%, 0.65% (limit 1.0%)
   * - Mutants caught, all and control
     - 26 of 30, 16 of 20
     - 28 of 30, 17 of 20
   * - Coverage, lines and branches
     - 98.9%, 98.6%
     - 99.4%, 98.6%
   * - Power on the workload
     - 100.9 mW, 85.8 of it the macros' stated figure
     - 21.8 mW, the slices by their views only
   * - DRC violations judged
     - 0
     - 0, on 292 of the die's 1,457 windows

The two stress-run cases of 25285a5 were being written in the work tree while both runs
went on, so the bench that their function checks built is not exactly that of any commit.
The committed bench of 25285a5 has passed CI's function checks on a clean clone (bench,
coverage, and mutants with 28 of 30 and 18 of 20 caught), but no whole run. The slice's DRC and the top's, as the command runs
them, cover a sample of windows, and the top's drop counts each slice's power only as its
view states it.
