Top clock tree and routing on trial slice views
===============================================

The top went through clock tree synthesis and routing twice on trial abstracts of
the slice, first with the planned outline of 98.01 x 105.03 um and then with the
slice's derived outline of 102.06 x 107.46 um, which widens the die from
416.826 x 285.120 um to 432.54 x 289.98 um. Both used made-up scalar arcs for the
slice (60 ps setup, 300 ps clock to output at SS), so the slack figures are
estimates and say nothing yet about paths into or out of a slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - 98.01 x 105.03 um slice
     - 102.06 x 107.46 um slice
   * - Placed WNS / TNS at SS
     - +25.8 ps / 0
     - -297.4 ps / -78,823 ps
   * - After the tree, WNS / TNS
     - -0.2 ps / -0.2 ps
     - -309.7 ps / -80,483 ps
   * - Routed WNS / TNS (extracted)
     - +33.4 ps / 0
     - -81.7 ps / -18,122 ps
   * - Routed hold at FF
     - -1.1 ps
     - +8.4 ps
   * - Router violations
     - 0
     - 0
   * - core_clk latency, min to max
     - 224 to 490 ps
     - 189 to 443 ps
   * - Spare clusters, gates and ties, flops
     - 80, 720, 92
     - 84, 756, 96

Cause
-----

In the wider die every failing path starts at ``flush_ready``, which reaches the
enable of each of the 274 flush register bits. The flush register stood in a
column 11 um wide and 69 um tall against the east edge, and repair built a chain of
large buffers down it:

::

  375.00  375.00 ^ input external delay
   14.24  389.24 ^ flush_ready (in)
   ...
   61.22  977.91 v load_slew7418/Y (BUFx12f_ASAP7_75t_L)
   95.33 1073.24 v remap8628/Y (AO22x1_ASAP7_75t_L)
  -297.36   slack (VIOLATED)

The same netlist met this path in the narrower die, so the path hangs on where the
placer happens to stack the flush register. No fix has been tried yet.

The tree builder did not reach its 30 ps skew bound in either run: the registers
at the west end are clocked about 250 ps before those at the east end.

Not checked
-----------

Port register skew against the specification's 30 ps, the shift mode, and the
early sign-off check (the top has no sign-off configuration yet) were not run.
