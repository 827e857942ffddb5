Release 1.2 runs of 6104363
===========================

Release 1.2 was run on 6104363 on 2026-12-25, in the same way as release 1.1. First
``make -j2 -k THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff`` ran on a clean clone
with an empty ``build/`` (02:39 to 03:47). It rebuilt A0 and A1 at both levels, ran the sign-off
command (1.6d) on all four configurations, each top after its own slice, and then the
project's own checks on both revisions and the A1 top's equivalence proof. Then
``signoff run signoff/NAME.toml --release -j 6`` ran in the same clone on the two slices side
by side (03:47 to 04:08) and on the two tops side by side after them (04:08 to 04:45). The
whole run's reports were copied aside first.

No layout input has changed since release 1.1 (29cc12f). The commits since then change the
bench (the tag cases, a duplicate in every lane, A1's queue-fill case in every lane of slice 0),
add the declaration-queue proofs, and add to the documents and records. The final DEFs of all
four layouts are byte-identical to those of release 1.1, and so are every layout figure and
every own check's result. What the release adds is a sign-off of the current bench: the slices'
mutants now read 93.3% / 75% (A0) and 96.7% / 90% (A1) in sign-off, against 90% / 75% and
86.7% / 80% in release 1.1.

Verdicts
--------

The whole run (slice-signoff-6104363, slice-a1-signoff-6104363, top-signoff-6104363,
top-a1-signoff-6104363)::

  SIGNOFF PASS hac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_slice_a1 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_top (not signed off): 26 passed; open: mutants, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN hac_top_a1 (not signed off): 26 passed; open: frozen, ir, levels; not applicable: lock, antenna, rebuilt, faults, record

The release runs (slice-release-6104363, slice-a1-release-6104363, top-release-6104363,
top-a1-release-6104363)::

  SIGNOFF PASS hac_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hac_slice_a1 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hac_top (not signed off): 27 passed; failed: mutants, ir; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF FAIL hac_top_a1 (not signed off): 27 passed; failed: frozen, ir, levels; not applicable: lock, antenna, rebuilt, faults

The items that failed in the release runs are exactly those that the whole run left open, and
those of release 1.1::

  hac_slice_a1  fail layer/M1: 10 changes: _04171_ (VIA12 new at 86.589 81.423), ... and 5 more
  hac_top       fail drop/VDD: 3.4703 % (at most 1), 24.3 mV at g_slice[2].u_slice (174.366, 58.704)
  hac_top       fail drop/VSS: 3.4677 % (at most 1), 24.3 mV at g_slice[6].u_slice (411.102, 58.32)
  hac_top       fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  hac_top_a1    fail layer/M1: 30 changes: a1_flushing_seen_next (VIA12 new at 374.193 163.575), ... and 25 more
  hac_top_a1    fail drop/VDD and drop/VSS as hac_top
  hac_top_a1    fail hac_slice: .../signoff/hac_slice_a1/report.json says FAIL

The ``record`` check passed in every release run (21 figures for each slice, 22 for each top).
``--record`` wrote the same values that ``runs/signoff.csv`` already held, so the file did not
change. ``lock`` is not applicable in a clone outside the project's folder; ``signoff lock`` in
the project passed on the same commit. Release 1.2 is therefore signed off for A0's slice only,
as releases 1.0 and 1.1 were.

Figures
-------

.. list-table:: Figures of the whole run, equal to release 1.1's except the mutants
   :header-rows: 1

   * - Figure
     - hac_slice
     - hac_slice_a1
     - hac_top
     - hac_top_a1
   * - Setup slack at SS, functional mode
     - +22.2 ps
     - +22.2 ps
     - +23.5 ps
     - +23.9 ps
   * - Hold slack at FF
     - +9.2 ps
     - +9.2 ps
     - +11.3 ps
     - +11.5 ps
   * - Clock skew, port skew
     - 19.9 ps, 10.9 ps
     - 19.9 ps, 10.9 ps
     - 26.0 ps, 16.2 ps
     - 26.0 ps, 16.2 ps
   * - Power on the workload
     - 100.9 mW (85.8 mW in the register files)
     - 100.9 mW
     - 828.6 mW
     - 828.6 mW
   * - Static drop, worst rail
     - 0.84%
     - 0.84%
     - 3.47% (tool row)
     - 3.47% (tool row)
   * - Mutants, all and control
     - 93.3%, 75% (was 90%, 75%)
     - 96.7%, 90% (was 86.7%, 80%)
     - 83.3%, 80%
     - 100%, 95%
   * - Coverage, lines and branches
     - 98.9%, 98.6%
     - 98.9%, 98.6%
     - 99.4%, 98.6%
     - 99.5%, 98.6%
   * - Router violations, deck DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cell area of the level's own cells
     - 5,072.9 um2
     - 5,072.9 um2
     - 5,068.6 um2
     - 5,068.6 um2
   * - Die
     - 12,921 um2
     - 12,921 um2
     - 144,530 um2
     - 144,530 um2

The own checks passed on both revisions in the whole run, with the figures of release 1.1:
four-state, scan shift at both levels (one chain of 6,018 flops in the slice, eight of 6,700 or
6,701 at the top), slice utilization 61.85%, channels 8.1 um, SLVT 0% at both levels, spares
2.19% within 9.21 um (slice) and 2.11% within 13.84 um (top), flat timing +15.7 ps setup at SS
and +10.0 ps hold at FF for both revisions, the top's own cells' drop 0.49% VDD and 0.50% VSS,
and the summed drop 1.35%. A1 used 0 spare gates for the write-port order and 14 at the top
for the flag (3 flops and 11 gates), and the own comparison of every drawn layer through M1
found 0 polygons that differ at either level (18 layers in the slice, 19 at the top). Both A1
netlists were proved equal to the patched RTL (``EQUIVALENT (exit 0)``).

Not run
-------

* The tool rows were also tried on their own before the release, with the same command
  version and results (``--only frozen`` on both A1 levels, ``--only power,ir`` on A0's top,
  on the layouts of release 1.1).
* The GDS files differ from those of release 1.1 in their bytes. A one-off comparison with
  klayout's ``LayoutDiff``, outside the repository, found all four equal in content (cells,
  layers and shapes). The same comparison found A0's and A1's slice GDS different, as they
  are. It is not a check of the project.
