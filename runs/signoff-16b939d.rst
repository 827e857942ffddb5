signoff-16b939d: a whole run on the tag-rule bench
==================================================

``make -j2 -k THREADS=8 SIGNOFF_JOBS=6 signoff`` ran on a clean clone of 16b939d with an empty
``build/``, from 06:32 to 07:35 on 2026-12-25 (exit 0), without ``--record``. The commit holds
the layout scripts of release 1.2 (6104363) and the bench of bench-tags-1, whose random runs
keep to the interface's tag rule, so this is that bench's first whole run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup SS, hold FF (ps)
     - Mutants, all / control
   * - hac_slice
     - SIGNOFF PASS, 28 passed
     - +22.2, +9.2
     - 93.3% / 75%
   * - hac_slice_a1
     - SIGNOFF OPEN (frozen, tool), 28 passed
     - +22.2, +9.2
     - 96.7% / 90%
   * - hac_top
     - SIGNOFF OPEN (mutants; ir, tool), 27 passed
     - +23.5, +11.3
     - 83.3% / 80%
   * - hac_top_a1
     - SIGNOFF OPEN (frozen and ir, tool; levels), 27 passed
     - +23.9, +11.5
     - 100% / 95%

Every item that failed is on its ``signoff/pending`` row, with the figures of release 1.2: the
top's drop 3.4703% VDD and 3.4677% VSS, and 10 and 30 V1 vias counted by the frozen check. The
project's own checks passed on both revisions with release 1.2's figures: four-state, scan
shift at both levels, utilization 61.85%, channels 8.1 um, SLVT 0%, spares 2.19% within 9.21
um (slice) and 2.11% within 13.84 um (top), the top's own cells at 0.50%, the summed drop at
1.35%, flat timing +10.0 ps at FF, A1's spares at 0 and 14, and 0 polygons that differ through
M1 at either level. Both A1 netlists were proved EQUIVALENT to the patched RTL.

The final DEF of each of the four layouts is byte for byte that of release 1.2.

Not run: the release runs (``--release``) on this commit, and the declaration-queue proofs,
which ``make signoff`` does not call (CI runs them, and passed on this commit).
