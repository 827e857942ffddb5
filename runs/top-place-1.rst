Top placement on the real slice views
=====================================

This is the first placement of ``hac_top`` with the slice's own abstract and
Liberty views (99.9 x 105.03 um, from the slice's routed database). The die
follows from the slice at 423.9 x 285.12 um, with channels of 8.1 um and a spine of
75.06 um. Timing is at SS with ideal clocks and estimated wires. The slice's views
were written again from a new slice database during this work, and the last
column of the table is the final flow on those, with the scan chains behind the
slices and buffers on the input ports that repair had left without one.

Cause
-----

The first run on the new views missed by 308 ps. Every failing path started at
``flush_ready``, and the worst one ran from the east edge to x = 69 um and back:

::

  375.00  375.00 v input external delay
   18.65  393.65 v flush_ready (in)
   62.58  456.23 v remap8190/Y (OR2x6_ASAP7_75t_L)        x = 359
   36.18  492.42 v load_slew6393/Y (BUFx12f_ASAP7_75t_L)   x = 318
   ...
   64.21  663.58 v remap8232/Y (AND2x4_ASAP7_75t_L)        x = 69
   ...
   21.79  979.55 v load_slew6990/Y (BUFx12f_ASAP7_75t_L)   x = 357
  103.20 1082.75 v _22939_/Y (AO32x1_ASAP7_75t_L)         x = 417
  -308.01   slack (VIOLATED)

Two things stacked up. The flush pins were spread over the whole east edge among
the texture and AXI4-Lite pins, so the flush register stood in a column 69 um tall.
More harmful, the packer and the ingress were held in regions, and a region keeps
out every cell that is not its member. The buffers that repair adds belong to no
region, so each buffer of a net inside the packer's region was pushed west of it,
and repair kept adding more. With the repair stuck on this path it judged the
clock out of reach and stopped early, which also left 45 paths from the decoder's
declaration register to slices 6 and 7 failing by up to 208 ps.

Fix
---

The flush port's pins now form one ordered group of 26.3 um on M4 in the middle of
the east edge, with ``flush_ready`` at its centre. This alone left the slack at
-336 ps, because the buffers still went outside the packer's region. The regions of
the ingress and the packer were then removed, and only the two texture stages stay
in theirs. The placer now pulls the flush register and its enable tree together at
the east edge, and the path from ``flush_ready`` meets with 47 ps to spare at the
decoder and more at the flush register (first views).

The spare clusters were changed at the same time (gates and tie fixed side by
side at their grid point, see the clock tree and routing record).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Regions for ingress and packer
     - Flush pins grouped, regions kept
     - Texture regions only
     - Texture regions only, rewritten slice views
   * - Placed WNS / TNS at SS
     - -308.0 / -61,667 ps
     - -335.6 / -65,589 ps
     - +28.4 / 0 ps
     - -45.1 / -45.1 ps
   * - Placed hold (ideal clocks)
     - +3.4 ps
     - +3.8 ps
     - -6.2 ps
     - +15.1 ps
   * - Endpoints from ``flush_ready`` among the 400 worst
     - 220
     - not counted
     - 0
     - 1
   * - Global routing overflow of the placement
     - not run
     - not run
     - 0 (M4 35.7%, M6 38.0%)
     - 0 (M4 35.2%, M6 37.6%)

The rewritten views put the slice's clock tree at about 205 ps at SS instead of
155 ps. The one failing endpoint of the last column is the decoder's ready
register, reached from ``flush_ready`` (see below). The next worst endpoint has
+6.1 ps. The one path misses by 5.4% of the period, just over what we allow at
placement, and the routing stage closes it.
The hold figure is with ideal clocks and is repaired behind the tree.

Not checked
-----------

The path from ``flush_ready`` through ``tile_done`` to the decoder's ready register
(``u_decoder.u_buffer.in_ready``) crosses the whole die in one cycle. It met with
47 ps on the first views and misses by 45.1 ps on the rewritten ones. Behind
the tree it misses by 67.4 ps, and the routing stage's repair closes it. Its
slack moved between -30 and -54 ps over the last runs of this work, with small
changes elsewhere in the flow. It
needs a register in the RTL. The early
sign-off check passed on the placements of the last two columns (SIGNOFF PARTIAL,
no failure, 5 checks passed, 1.5 minutes).
