Release 1.0 runs of 11215d7
===========================

Release 1.0 was run on 11215d7 on 2026-12-24. First ``make -j2 -k THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record signoff`` ran on a clean clone with an empty ``build/`` (08:07 to 09:16).
It rebuilt A0 and A1 at both levels, ran the sign-off command (1.6d) on all four configurations,
each top after its own slice, and then the project's own checks on both revisions and the A1
top's equivalence proof. Then ``signoff run signoff/NAME.toml --release -j 6`` ran in the same
clone on the two slices side by side (09:16 to 09:38) and on the two tops side by side after
them (09:38 to 10:16). The release runs wrote to the default folders, so each top's ``levels``
read its own slice's release run. The whole run's reports were copied aside first.

No layout input has changed since 355b80e, so the layouts and every layout figure equal those
of ``signoff-47db76b.rst``, and ``--record`` left ``runs/signoff.csv`` as it was. What is new
since 47db76b is the bench case of 5c10cb1 (a stale result in E2), which the slice's mutants
check now runs in a whole run for the first time, and texts of ``signoff/pending`` and of the
records.

Verdicts
--------

The whole run (slice-signoff-11215d7, slice-a1-signoff-11215d7, top-signoff-11215d7,
top-a1-signoff-11215d7)::

  SIGNOFF PASS hac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_slice_a1 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_top (not signed off): 26 passed; open: mutants, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN hac_top_a1 (not signed off): 26 passed; open: frozen, ir, levels; not applicable: lock, antenna, rebuilt, faults, record

The release runs (slice-release-11215d7, slice-a1-release-11215d7, top-release-11215d7,
top-a1-release-11215d7)::

  SIGNOFF PASS hac_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hac_slice_a1 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF FAIL hac_top (not signed off): 27 passed; failed: mutants, ir; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF FAIL hac_top_a1 (not signed off): 27 passed; failed: frozen, ir, levels; not applicable: lock, antenna, rebuilt, faults

A release run lets nothing stay open, so each item under a row of ``signoff/pending`` fails
there. The items that failed are exactly those that the whole run left open::

  hac_slice_a1  fail layer/M1: 10 changes: _04171_ (VIA12 new at 86.589 81.423), ... and 5 more
  hac_top       fail drop/VDD: 3.4703 % (at most 1), 24.3 mV at g_slice[2].u_slice (174.366, 58.704)
  hac_top       fail drop/VSS: 3.4677 % (at most 1), 24.3 mV at g_slice[6].u_slice (411.102, 58.32)
  hac_top       fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  hac_top_a1    fail layer/M1: 24 changes: a1_flushing_seen_next (VIA12 new at 374.193 163.575), ... and 19 more
  hac_top_a1    fail drop/VDD and drop/VSS as hac_top
  hac_top_a1    fail hac_slice: .../signoff/hac_slice_a1/report.json says FAIL

The ``record`` check, not applicable in the whole run because ``--record`` writes the figures,
passed in every release run (21 figures for each slice, 22 for each top), so the layouts gave
the recorded figures. ``lock`` is not applicable in a clone outside the project's folder;
``signoff lock`` in the project passed on the same commit. Release 1.0 is therefore signed off
for A0's slice only. A0's top fails on its mutants share and on the drop check's tool fault,
and both A1 levels fail on the frozen check's tool fault, the A1 top also on its drop check
and on its slice's verdict.

Figures
-------

Every figure equals that of the 47db76b runs, except the slice's control share of mutants,
which rose from 70% to 75% with the case of 5c10cb1.

.. list-table:: Figures of the whole run
   :header-rows: 1

   * - Figure
     - hac_slice
     - hac_slice_a1
     - hac_top
     - hac_top_a1
   * - Setup slack at SS, functional mode
     - +22.2 ps
     - +22.2 ps
     - +24.2 ps
     - +24.5 ps
   * - Hold slack at FF
     - +9.2 ps
     - +9.2 ps
     - +8.6 ps
     - +8.6 ps
   * - Clock skew, port skew
     - 19.9 ps, 10.9 ps
     - 19.9 ps, 10.9 ps
     - 25.9 ps, 16.4 ps
     - 25.9 ps, 16.4 ps
   * - Power on the workload
     - 100.9 mW (85.8 mW in the register files)
     - 100.9 mW
     - 829.4 mW (807.4 mW in the slices)
     - 829.4 mW
   * - Static drop, worst rail
     - 0.84%
     - 0.84%
     - 3.47% (tool row)
     - 3.47% (tool row)
   * - Mutants, all and control
     - 90%, 75%
     - 86.7%, 80%
     - 83.3%, 80%
     - 100%, 95%
   * - Router violations, deck DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells at synthesis
     - 28,943
     - 28,596
     - 18,665
     - 18,456
   * - Die
     - 12,921 um2
     - 12,921 um2
     - 144,530 um2
     - 144,530 um2

The own checks passed on both revisions in the whole run: four-state, scan shift at both
levels (one chain of 6,018 flops in the slice, eight of 6,700 or 6,701 at the top), slice
utilization 61.85%, channels 8.1 um, SLVT 0% at both levels, spares 2.19% within 9.21 um
(slice) and 2.08% within 13.78 um (top), flat timing +15.7 ps setup at SS and +10.0 ps hold at
FF, the top's own cells' drop 0.52% (0.51% VDD) and the summed drop 1.36%. A1 used 0 spare
gates for the write-port order and 14 at the top for the flag (3 flops and 11 gates), and the
own comparison of every drawn layer through M1 found 0 polygons that differ at either level.
Both A1 netlists were proved equal to the patched RTL (``EQUIVALENT (exit 0)``).

The slice's survivors are now 5, 8 and 24 of its draw, and 101, 102, 105, 107 and 109 of its
control draw; each has its reason in ``bench-mutants-4.rst``.
