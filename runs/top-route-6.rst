Top routing on the slices of the register provision
===================================================

The first top on the slices of fda955c (top5-route-6, routing script of bee77b3)
ended at -119.1 ps setup at SS after routing, where bee77b3's top had met by
2.5 ps. A copy of the routing script that reports after every repair step, run
from the same clock-tree database at four threads, showed where it went::

  DIAG slew1:  setup -194.24 hold -14.48
  DIAG setup1: setup   -5.93 hold -16.54
  DIAG setup2: setup -303.22 hold -16.54
  DIAG hold:   setup -303.22 hold  17.74
  DIAG gr2:    setup -274.24 hold  17.41

The second slew repair (scan enable free) put a chain of slew buffers on the
packer's ``buffer`` register, whose net fans out over about 100 um of the spine,
and took ``u_packer.flush_addr[10]`` to -303 ps. The setup repair behind it
reached -5.9 ps and was then taken back as a whole:

  [INFO RSZ-9930] The repair is taken back (WNS -5.929, TNS -128.8, area -0.1%): it cost hold slack.

An end of the west texture stage (``u_texture_west.out_valid``) had missed hold
by 16.5 ps since the first setup repair, and the second repair made it no better.
With hold repaired ahead of the last setup repair (5a241b1) the repair stands:

.. list-table::
   :header-rows: 1

   * - Step
     - bee77b3's order
     - Hold first (5a241b1)
   * - After the last setup repair (global routes)
     - -303.2 ps
     - +1.8 ps
   * - After detailed routing, extracted
     - -118.7 ps setup, +9.2 ps hold
     - +27.0 ps setup, +13.6 ps hold

The same order at four threads gave +27.7 ps and +10.9 ps. The hold repair now
adds 6,918 buffers at the 30 ps margin, against 5,565 on bee77b3's top.

The global route after the repairs, from which detailed routing starts, ends
with one M2 edge at the east edge (462.3, 161.3 um, among the flush and AXI
pins) one track over its adjusted capacity, with free tracks beside it. The
first global route has no overflow, and detailed routing ends with no violation.
This edge was not removed, and it stays listed as open.

A later trial (top-route-7, on 3755c68 in a scratch clone at eight threads, not taken) made
the second global route incremental, so that it reroutes only the nets that the repairs
touched and keeps the first route's clean solution for the rest. It ended the same way, one
M2 edge one track over with free tracks, now in the spine at (114.0, 154.5 um) beside a clock
trunk, and the flow's hold slack after routing fell from +13.6 ps to +9.9 ps, so the script
was left as it is. The edge sits where the repairs' buffers meet the M2 rails of every row, and
it stays open.

A third trial (top-route-8, on 2574236 in a scratch clone at eight threads, not taken) went
after the edge's neighbourhood. The 9 x 7 um around it holds 539 cells, most of them hold
buffers on the flush and AXI outputs (four or five BUFx2 a bit, from the 30 ps hold margin
against an output budget of 0 ps), so the trial let both hold repairs of the routing stage use
the kit's delay cells (HB1xp67 to HB4xp67, kept out of every other step), which give more
delay a cell. The repair took 5,350 HB1xp67, 1,521 HB2xp67, 188 HB3xp67 and 17 HB4xp67, the
second global route ended with no overflow, and detailed routing with no violation. Hold at FF
fell on a path that the change did not touch: ``scan_in[2]`` into slice 2, through one BUFx3
and no hold cell, was routed shorter and reached the slice's pin with a faster slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2574236 (as committed)
     - top-route-8
   * - Overflow at the second global route
     - 1 M2 edge, 1 track
     - 0
   * - Flow slack after routing, setup SS / hold FF
     - +27.0 ps / +13.6 ps
     - +24.4 ps / +7.9 ps
   * - Sign-off slack, setup SS / hold FF (``--only slack,routing``, both passed)
     - +24.2 ps / +8.6 ps (top-signoff-47db76b)
     - +22.7 ps / +3.6 ps

Trading 5 ps of the top's hold margin for a global-route edge that detailed routing clears was
not judged worth it, so the delay cells stay out and the edge stays open after three trials.

A fourth trial (top-route-9, on 75c79bd in a scratch clone at eight threads) took the delay
cells of top-route-8 and mended what they cost. The path that they moved, ``scan_in[2]`` into
slice 2, is one of eight in which each scan input reaches its slice through one buffer. The
hold repair leaves them alone because the global routes give them more than its 30 ps margin,
while extraction reads them up to 14 ps shorter, so their slack rests on the wire. The routing
script now puts one HB1xp67 in front of each slice's ``scan_in`` pin after the last hold
repair; these paths had 170 ps or more of setup slack at SS in the functional mode. Sign-off
``--only slack,routing,clocks,electrical`` passed all four checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - 75c79bd (as 2574236)
     - top-route-9
   * - Overflow at the first and second global route
     - 0, 1 M2 edge by 1 track
     - 0, 0
   * - Router violations
     - 0
     - 0
   * - Flow slack after routing, setup SS / hold FF
     - +27.0 ps / +13.6 ps
     - +25.7 ps / +17.7 ps
   * - Sign-off slack, setup SS / hold FF
     - +24.2 ps / +8.6 ps (top-signoff-11215d7)
     - +23.5 ps / +11.3 ps
   * - Worst FF hold path in sign-off
     - ``scan_in[2]`` into slice 2
     - ``tex_in_data[192]`` into the west texture stage
   * - Clock skew, port skew
     - 25.9 ps, 16.4 ps
     - 26.0 ps, 16.2 ps
   * - Flat timing (own check), setup SS / hold FF
     - +15.7 ps / +10.0 ps
     - +15.7 ps / +10.0 ps

This removes the edge and adds 2.7 ps of hold margin for 0.7 ps of setup, so it was taken
(29cc12f), and the top's global route is closed. The whole run of 29cc12f and its release
runs are in ``release-1.1.rst``.
