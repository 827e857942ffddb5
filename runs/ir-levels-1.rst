Static drop across the levels (ir-levels-1)
===========================================

The top's earlier whole runs judged its drop with every slice at 0 W, because
they ran beside the slice's run, before it had a power figure (top5-signoff-1:
0.69% VDD, 0.65% VSS). A run of the power and drop checks on the top of
3abecf2, after a passing slice run, took each slice at its run's 100.9 mW and
read 3.47% on VDD, against the top's share of 1.0%.

.. code-block:: text

   g_slice\[2\].u_slice  VDD  M1  174.3660  58.7040  0.675715
   g_slice\[3\].u_slice  VDD  M1  174.3660 250.7160  0.675715
   clkbuf_leaf_73_core_clk  VDD  M1  465.5340 145.5300  0.695560

   M6  406.5040  2.0040  M6  411.1020  2.0040  3.744e-03
   M6  406.5040  7.4040  M6  411.1020  7.4040  3.744e-03

Every one of the worst nodes is a slice, at its centre, and the largest currents
run along the slice's M6 supply pins from the nearest M7 strap to the slice's
centre x (411.102 um for slice 6). The solver draws a hard block's whole current
from one node on each of its supply pins, at the block's centre, so about 7 mA
travels up to 5.4 um along each 0.288 um M6 strap. That metal is the slice's,
and in the slice the current enters along the whole strap, under the cells that
draw it. The top's own cells see 0.63% on VDD and 0.67% on VSS in the same run.

The slice's own run fed its nets over the whole M6 pins, so no level judged the
M6 between the top's landings. The slice's configuration now feeds it at the 220
points of each net where the top's M7 straps cross its M6 pins (from
``scripts/landing_points.py``), which adds that metal with the real spread of
current. The top's ``ir`` check stays open as a fault of the command, and the
project's check ``ir_top_cells`` reads the top's cells from the top run's
voltages. The summed check adds the slice's figure to that one.

.. list-table::
   :header-rows: 1

   * - Run (layout of 3abecf2 and 8eabfde)
     - VDD
     - VSS
   * - Slice, fed over its M6 pins
     - 1.06%
     - 0.67%
   * - Slice, fed at the top's M7 landings
     - 1.13%
     - 0.84%
   * - Top, the check's figure (slices at 100.9 mW)
     - 3.47%
     - not recorded
   * - Top, own cells only (``ir_top_cells``)
     - 0.63%
     - 0.67%
   * - Sum of slice (landings) and top cells (``ir_drop_sum``)
     - 1.79%, limit 2.5%
     -

``ir_top_cells`` was seen to fail with a limit of 0.5%, with the slices left in
(3.47%), and on a missing folder (cannot run). The slice's landing points are
those of slice 0; the other columns' lie a multiple of 0.432 um along the same
straps and were not run.
