Whole sign-off of 47db76b
=========================

``make -j2 -k THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff`` ran on a clean clone of
47db76b with an empty ``build/`` on 2026-12-24, from 05:14 to 06:35. It rebuilt A0 and A1 at
both levels, ran the sign-off command (1.6d) on all four configurations, each top after its own
slice, then the project's own checks on both revisions and the A1 top's equivalence proof. No
layout input changed since 355b80e, so the layouts and every layout figure equal those of
``signoff-355b80e.rst``, and ``--record`` left ``runs/signoff.csv`` as it was. What changed is
the bench (the A0 order case in every slice and lane, ``bench-mutants-4.rst``) and
``signoff/pending`` (the slice's mutants row removed)::

  SIGNOFF PASS hac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_slice_a1 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_top (not signed off): 26 passed; open: mutants, ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN hac_top_a1 (not signed off): 26 passed; open: frozen, ir, levels; not applicable: lock, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's own folder, where the command finds
no copy to compare with. ``signoff lock`` in the project passed on the same commit. The items
left open, each under its row of ``signoff/pending``::

  hac_slice_a1  fail layer/M1: 10 changes: _04171_ (VIA12 new at 86.589 81.423), ... and 5 more
  hac_top       fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  hac_top       fail drop/VDD: 3.4703 % (at most 1), 24.3 mV at g_slice[2].u_slice (174.366, 58.704)
  hac_top       fail drop/VSS: 3.4677 % (at most 1), 24.3 mV at g_slice[6].u_slice (411.102, 58.32)
  hac_top_a1    fail layer/M1: 24 changes: a1_flushing_seen_next (VIA12 new at 374.193 163.575), ... and 19 more
  hac_top_a1    fail drop/VDD and drop/VSS as hac_top
  hac_top_a1    levels: hac_slice_a1's report says OPEN

The top's ``levels`` passed for the first time in a whole run, since the slice's run passed
before the top's began. The top's survivors are 0, 1, 14, 23 and 24, as in bench-mutants-4;
14 and 24 are proved equal to their modules in ``bench-mutants-5.rst``.

.. list-table:: Figures of the runs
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
     - 90%, 70%
     - 86.7%, 80%
     - 83.3%, 80%
     - 100%, 95%
   * - DRC (the command's windows)
     - 0 (36 of 144)
     - 0 (36 of 144)
     - 0 (292 of 1,457)
     - 0 (292 of 1,457)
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

The own checks passed on both revisions: four-state, scan shift at both levels, slice
utilization 61.85%, channels 8.1 um, SLVT 0% at both levels, spares 2.19% within 9.21 um
(slice) and 2.08% within 13.78 um (top), flat timing +15.7 ps setup at SS and +10.0 ps hold at
FF, the top's own cells' drop 0.52% and the summed drop 1.36%. The A1 top's netlist was proved
equal to the patched RTL (``EQUIVALENT (exit 0)``, mode reset), as was the A1 slice's earlier
in the same run (mode replace).

Not run: ``signoff run --release`` on any configuration, since items stay open at three of
them. The bench case of 5c10cb1 came after this run and was judged by the function checks and
CI only.
