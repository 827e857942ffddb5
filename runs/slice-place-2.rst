slice-place-2: scan chain hops across the macros
================================================

With the new outline the placed slice missed setup by 20.7 ps::

  g_lane[0].u_merge_lane.e1_tag[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   4  15.8 fF  slew 203.8  138.1 ps
  ...
  g_lane[0].u_merge_lane.e2_declared$_DFF_P_/D                      arrival 796.1, required 775.4
  -20.7   slack (VIOLATED)

A flop with four loads nearby drove 15.8 fF. Its output also fed the scan input
of ``spare_4_sdfhx1`` at (64.6, 7.0) um, 60 um away, while the flop stood at
(49.6, 68.9) um. The chain was stitched in vertical strips of 12 um, and the strip
over macro column 2 has no flops below the band, so the chain jumped from the
band straight to the bottom of the next strip.

Fix: the chain now sweeps the west half of the core in horizontal strips of 10 um
from north to south and the east half from south to north. No hop crosses more
than the two centre macro columns, and both ends lie at the north edge next to
``scan_in`` and ``scan_out``. On the same netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Vertical strips
     - Halves, horizontal strips
   * - Setup WNS
     - -20.7 ps
     - 20.1 ps
   * - Setup TNS
     - -24.6 ps
     - 0
   * - Chain length
     - 4,929
     - 4,937 (64 spare flops once the spare count left the tie cells out)
