signoff-2760590: a whole run on the mended RTL and the new layouts
==================================================================

``make -j2 -k THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff`` ran on a clean clone of
2760590 with an empty ``build/``, from 17:47 to 19:35 on 2026-12-25 (exit 0, 6,436 s). It
rebuilt A0 and A1 at both levels, ran the sign-off command (1.6d) on all four configurations,
each top after its own slice, then the project's own checks on both revisions and the A1 top's
equivalence proof. ``make images`` followed in the same clone. CI passed on the same commit
(``.ci/run`` on a clean clone with an empty ``HOME``, exit 0 after 3,468 s beside this run).

The commit holds the RTL of 7ba0c98 (every slice takes each buffer's tag from the decoder), the
A1 slice ECO's scan-link fix (dab2ff9) and the routing stage's removal of surplus hold cells at
the top (2760590, ``tile-tag-1.rst``). The slices' final DEFs are byte-identical to those of the
whole run of 7ba0c98 (signoff-7ba0c98 rows in the table), and the tops' to those built in the
work tree before the commit.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS, hold FF (ps)
     - Mutants, all / control
   * - hac_slice
     - SIGNOFF PASS, 27 passed
     - +23.6, +8.2
     - 93.3% / 75%
   * - hac_slice_a1
     - SIGNOFF OPEN (frozen, tool), 27 passed
     - +23.6, +8.2
     - 96.7% / 90%
   * - hac_top
     - SIGNOFF OPEN (ir, tool), 27 passed
     - +17.4, +19.5
     - 86.7% / 80%
   * - hac_top_a1
     - SIGNOFF OPEN (frozen and ir, tool; levels), 26 passed
     - +17.0, +19.2
     - 96.7% / 95%

::

  SIGNOFF PASS hac_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_slice_a1 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN hac_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN hac_top_a1 (not signed off): 26 passed; open: frozen, ir, levels; not applicable: lock, antenna, rebuilt, faults, record

Every item that failed is on its ``signoff/pending`` row::

  hac_slice_a1  layer/M1: 8 changes: _04154_ (VIA12 new at 63.457 80.343), ... and 3 more
  hac_top       drop/VDD: 3.4687 % (at most 1), 24.3 mV at g_slice[2].u_slice (174.366, 58.704)
  hac_top       drop/VSS: 3.4661 % (at most 1), 24.3 mV at g_slice[6].u_slice (411.102, 58.32)
  hac_top_a1    layer/M1: 31 changes: _06199_ (VIA12 new at 409.509 139.473), ...
  hac_top_a1    drop/VDD and drop/VSS as hac_top
  hac_top_a1    hac_slice: .../signoff/hac_slice_a1/report.json says OPEN

``lock`` is not applicable in a clone outside the project's folder; ``signoff lock`` in the
project passed on the same commit. ``--record`` renewed ``runs/signoff.csv`` with this run's
figures.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - hac_slice
     - hac_slice_a1
     - hac_top
     - hac_top_a1
   * - Clock skew, port skew at SS
     - 9.2 ps, 5.4 ps
     - 9.2 ps, 5.4 ps
     - 35.3 ps, 14.5 ps
     - 35.3 ps, 14.5 ps
   * - Clock arrival at the registers, SS / TT / FF
     - 215.0 / 150.3 / 114.1 ps
     - the same
     - 494.0 / 358.1 / 279.4 ps
     - 494.0 / 358.1 / 279.4 ps
   * - Power on the workload
     - 100.9 mW (85.8 mW in the register files)
     - 100.9 mW
     - 828.5 mW
     - 828.5 mW
   * - Static drop, worst rail
     - 1.06% (VDD; VSS 0.84%)
     - 1.06%
     - 3.47% (tool row)
     - 3.47% (tool row)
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

The own checks passed on both revisions: four-state, scan shift at both levels (one chain of
6,013 flops in the slice, eight of 6,695 or 6,696 at the top), slice utilization 61.89%,
channels 8.1 um, SLVT 0% at both levels, spares 2.17% within 8.93 um (slice) and 2.12% within
14.62 um (top), flat timing +15.3 ps setup at SS and +8.4 ps hold at FF for both revisions, the
top's own cells' drop 0.56% VDD and 0.62% VSS, and the summed drop 1.68%. A1 used 0 spare
gates for the write-port order and 15 at the top for the flag (3 flops and 12 gates), and the
own comparison of every drawn layer through M1 found 0 polygons that differ at either level
(18 layers in the slice, 19 at the top). Both A1 netlists were proved equal to the patched RTL
(``EQUIVALENT (exit 0)``).

The slice's drop rose from 0.84% to 1.06% on VDD, at a leaf clock buffer near the west edge
(``clkbuf_leaf_8_core_clk``), and the top's own cells from 0.50% to 0.62%; both stay inside their
shares. The top's clock skew rose from 26.0 to 35.3 ps, and port skew fell from 16.2 to 14.5 ps.

The top's mutants check passes with the same survivors as before (0, 1, 14 and 23), since the
command now proves mutant 24 equivalent on A0. On A1 the same change to the arbiter (number 23
there) is the one survivor, where the command proved it in earlier A1 runs
(``bench-mutants-5.rst``).

Not run: the release runs (``--release``) on this commit, and the declaration-queue proofs,
which ``make signoff`` does not call (CI runs them, and passed on this commit). The whole run
of 7ba0c98 (signoff-7ba0c98 rows) ran the same way; its top failed only on the stale pending
row for the mutants, which 001443d removed, and its own checks failed only on flat timing
(-3.8 ps), which 2760590 mends (``tile-tag-1.rst``).
