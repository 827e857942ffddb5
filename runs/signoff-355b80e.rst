Whole runs of both revisions (355b80e and 8f1abc9)
==================================================

``make -j2 -k THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff`` ran on a clean
clone of 355b80e. It built A0 and A1 at both levels and ran the sign-off command on both
slices. A0's slice failed its mutants check, so make did not start A0's top. The clone was
then brought to 8f1abc9, which only adds the two mutants rows to ``signoff/pending``, and
``signoff run`` (with ``--record``) made the slice's run again and A0's top beside it, while
make went on to A1's top. The layouts are those of 355b80e in every run.

::

  SIGNOFF FAIL hac_slice (not signed off): 26 passed; failed: mutants              (355b80e)
  SIGNOFF OPEN hac_slice_a1 (not signed off): 27 passed; open: frozen              (355b80e)
  SIGNOFF OPEN hac_slice (not signed off): 26 passed; open: mutants                (8f1abc9)
  SIGNOFF FAIL hac_top (not signed off): 26 passed; failed: levels; open: mutants  (8f1abc9)
  SIGNOFF OPEN hac_top_a1 (not signed off): 27 passed; open: frozen, ir, levels    (8f1abc9)

The items that stayed open or failed::

  hac_slice     fail control: 65 % (at least 70), 13 of 20 caught
  hac_slice_a1  fail layer/M1: 10 changes ... (VIA12 new at ...)
  hac_top       fail hac_slice: no run of its own has judged this GDS
                fail all: 83.333 % (at least 85), 25 of 30 caught
  hac_top_a1    fail layer/M1: 24 changes: a1_flushing_seen_next (VIA12 new at 374.193 163.575) ...
                fail drop/VDD: 3.4703 % (at most 1), 24.3 mV at g_slice[2].u_slice (174.366, 58.704)
                fail hac_slice: build/signoff/hac_slice_a1/report.json says OPEN

A0's top read the slice's run while the slice's second run had emptied its folder, so
``levels`` found no run and the drop check counted each slice at 0 W (0.52%, which says
nothing about the slices' current). A1's top ran after its slice's run and reads 3.47%, the
fault of the command that ``signoff/pending`` lists. A second A0 top run, on the
same clone once the slice's run had ended (top-signoff-8f1abc9-2), ended::

  SIGNOFF OPEN hac_top (not signed off): 25 passed; open: mutants, ir, levels

with ``levels`` reading the slice's open run, the drop check at 3.47% as on A1, and the
same slack, mutants and clock figures as the first run.

.. list-table:: Figures of the runs
   :header-rows: 1

   * - Figure
     - Slice A0
     - Slice A1
     - Top A0
     - Top A1
   * - Setup at SS, hold at FF
     - +22.2 ps, +9.2 ps
     - +22.2 ps, +9.2 ps
     - +24.2 ps, +8.6 ps
     - +24.5 ps, +8.6 ps
   * - Power on the workload at TT
     - 100.9 mW
     - 100.9 mW
     - 22.0 mW (own cells)
     - as A0
   * - Drop, VDD and VSS
     - 0.83%, 0.84%
     - 0.83%, 0.84%
     - not judged (slices at 0 W)
     - 3.47% (tool), own cells 0.51%, 0.52%
   * - Mutants, all and control
     - 86.7%, 65%
     - 86.7%, 80%
     - 83.3%, 80%
     - 100%, 95%
   * - Coverage, lines and branches
     - 98.9%, 98.6%
     - 98.9%, 98.6%
     - 99.4%, 98.6%
     - 99.5%, 98.6%
   * - Clock arrival at the registers at SS, skew, port skew
     -
     -
     - 487.5 ps, 25.9 ps, 16.4 ps
     - the same
   * - Router violations, DRC violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass

A1's frozen check at the top also gave ``cells_removed`` 1, while its placement item found no
start cell moved or removed. Which cell it counts was not looked into.

The project's own checks on the same layouts (``make checks`` and ``make checks-a1`` run by
hand in the clone, since make had stopped at A0's slice) all passed: four-state, scan shift
at both levels, utilization 61.85%, channels 8.1 um, SLVT 0%, spares 2.19% and 2.08%, flat
timing +15.7 ps at SS and +10.0 ps at FF for both revisions, and for A1 the top's own cells
at 0.52% with the sum at 1.36%. ``runs/signoff.csv`` holds the figures of these runs
(``--record``).
