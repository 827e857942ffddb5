Release 1.3 runs of 450f473
===========================

Release 1.3 was run on 450f473, the first release on the layouts of 2760590, whose RTL gives
every slice the raster decoder's tag of each tile buffer (``tile-tag-1.rst``). It ran in the
same way as release 1.2. First ``make -j2 -k THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
signoff`` ran on a clean clone with an empty ``build/`` and an empty ``HOME`` (2026-12-25, 20:19
to 23:27, exit 0, 11,294 s). It rebuilt A0 and A1 at both levels, ran the sign-off command (1.6d) on all
four configurations, each top after its own slice, and then the project's own checks on both
revisions and the A1 top's equivalence proof. The whole run's reports were copied aside, and
``signoff run signoff/NAME.toml --release -j 6`` ran in the same clone on the two slices side by
side (23:30 to 00:18) and on the two tops side by side after them (00:18 to 01:42, 2026-12-26). CI
(``.ci/run`` on another clean clone of 450f473) ran beside the release runs, which made them
slower than release 1.2's.

No layout input has changed since 2760590: the commits after it change only the documents, the
pictures and the run records. Every figure of the whole run equals that of the whole run of 2760590
(``signoff-2760590.rst``), and ``--record`` wrote the values that ``runs/signoff.csv`` already
held, so the file did not change. The four tool rows were thus tried again with the same command
version, and failed on the same items with the same counts and drops.

Verdicts
--------

The whole run (slice-signoff-450f473, slice-a1-signoff-450f473, top-signoff-450f473,
top-a1-signoff-450f473)::

  SIGNOFF PASS hac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_slice_a1 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN hac_top_a1 (not signed off): 26 passed; open: frozen, ir, levels; not applicable: lock, antenna, rebuilt, faults, record

The release runs (slice-release-450f473, slice-a1-release-450f473, top-release-450f473,
top-a1-release-450f473)::

  SIGNOFF PASS hac_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hac_slice_a1 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hac_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF FAIL hac_top_a1 (not signed off): 27 passed; failed: frozen, ir, levels; not applicable: lock, antenna, rebuilt, faults

The items that failed in the release runs are exactly those that the whole run left open::

  hac_slice_a1  fail layer/M1: 8 changes: _04154_ (VIA12 new at 63.457 80.343), ... and 3 more
  hac_top       fail drop/VDD: 3.4687 % (at most 1), 24.3 mV at g_slice[2].u_slice (174.366, 58.704)
  hac_top       fail drop/VSS: 3.4661 % (at most 1), 24.3 mV at g_slice[6].u_slice (411.102, 58.32)
  hac_top_a1    fail layer/M1: 31 changes: _06199_ (VIA12 new at 409.509 139.473), ... and 26 more
  hac_top_a1    fail drop/VDD and drop/VSS as hac_top
  hac_top_a1    fail hac_slice: .../signoff/hac_slice_a1/report.json says FAIL

The ``record`` check passed in every release run (21 figures for each slice, 22 for each
top). ``lock`` is not applicable in a clone outside the project's folder; ``signoff lock`` in
the project passed on the same commit. Release 1.3 is therefore signed off for A0's slice only,
as releases 1.0 to 1.2 were, and it is the first release whose RTL counts a result for a
skipped pixel of a tile still being declared in ``ERR_UNDECLARED``.

Figures
-------

.. list-table:: Figures of the whole run, equal to those of 2760590
   :header-rows: 1

   * - Figure
     - hac_slice
     - hac_slice_a1
     - hac_top
     - hac_top_a1
   * - Setup slack at SS, functional mode
     - +23.6 ps
     - +23.6 ps
     - +17.4 ps
     - +17.0 ps
   * - Hold slack at FF
     - +8.2 ps
     - +8.2 ps
     - +19.5 ps
     - +19.2 ps
   * - Clock skew, port skew
     - 9.2 ps, 5.4 ps
     - 9.2 ps, 5.4 ps
     - 35.3 ps, 14.5 ps
     - 35.3 ps, 14.5 ps
   * - Power on the workload
     - 100.9 mW
     - 100.9 mW
     - 828.5 mW
     - 828.5 mW
   * - Static drop, worst rail
     - 1.06%
     - 1.06%
     - 3.47% (tool row)
     - 3.47% (tool row)
   * - Mutants, all and control
     - 93.3%, 75%
     - 96.7%, 90%
     - 86.7%, 80%
     - 96.7%, 95%
   * - Coverage, lines and branches
     - 98.9%, 98.5%
     - 98.9%, 98.5%
     - 99.4%, 98.5%
     - 99.5%, 98.6%
   * - Router violations, deck DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cell area of the level's own cells
     - 5,077.5 um2
     - 5,077.5 um2
     - 5,069.1 um2
     - 5,069.1 um2
   * - Cells at synthesis
     - 29,154
     - 29,136
     - 18,846
     - 18,648
   * - Die
     - 12,921 um2
     - 12,921 um2
     - 144,530 um2
     - 144,530 um2

The own checks passed on both revisions in the whole run, with the figures of 2760590:
four-state, scan shift at both levels, slice utilization 61.89%, channels 8.1 um, SLVT 0% at
both levels, spares 2.17% within 8.93 um (slice) and 2.12% within 14.62 um (top), flat timing
+15.3 ps setup at SS and +8.4 ps hold at FF for both revisions, the top's own cells' drop
0.62% on the worse rail, and the summed drop 1.68%. A1 used 0 spare gates in the slice and 15
at the top, and the own comparison of every drawn layer through M1 found 0 polygons that differ
at either level. Both A1 netlists were proved equal to the patched RTL (``EQUIVALENT (exit
0)``).

CI on 450f473 passed (``.ci/run`` on a clean clone with an empty ``HOME``, exit 0 after
4,883 s, beside the release runs).

``make images`` in the same clone, after the release runs, made pictures equal pixel for pixel
to those in ``doc/images`` (``compare -metric AE``: 0 differing pixels at both levels); the
files differ only in their date chunks, so the committed pictures, made from 2760590, stand for
these layouts too.

Not run
-------

* The declaration-queue proofs, which ``make signoff`` does not call; CI runs them.
* The DEF and GDS files of this run were not compared byte for byte with those of 2760590,
  whose build was not kept.
