Top sign-off fixes: reset bound, port buffer, grid and supply pins
===================================================================

These runs take the top from top-route-1 through three changes that its partial
sign-off run asked for, and a fourth that the new top placement check found. The
slices are those of slice-route-7, LIGHTS is 4.

Reset bound
-----------

Sign-off failed the 400 ps bound on ``cfg_rst_n`` by 53.7 ps while the flow read
+366 ps on the same path. The pin's input delay was given against ``cfg_clk``,
and sign-off started the path at that clock's source latency, 420 ps of clock
tree, even under ``-ignore_clock_latency``:

::

                              0.0000    0.4199 ^ input external delay
     1    0.7453    0.0137    0.0017    0.4216 ^ cfg_rst_n (in)
                                       -0.0537   slack (VIOLATED)

Both reset pins now count from ``core_clk``, of which ``cfg_clk`` is a gated copy,
and the path passes (+338 ps in the flow).

Port buffer
-----------

The placement stage puts a buffer on every input that still drives logic, but the
clock tree stage's setup repair removed two of them, among them the one on
``cfg_rst_n`` (347 port buffers placed, 345 routed). The buffers are now marked
do-not-touch, and sign-off's ``port_buffers`` item passes.

Grid
----

The static drop peaked at the east edge, where the last M5 strap stood 10 um short
of the edge and the packer's flush register had gathered beside its port. By
strips of 20 um along the die, the drop of top-route-1 was (% of 0.7 V):

::

  x (um)  0     20    40    ... 340   360   380   400   420
  VDD     0.90  0.95  0.88  ... 0.78  0.69  0.50  1.03  1.11
  VSS     0.95  0.94  0.88  ... 0.76  0.68  0.46  1.08  1.19

The M5 straps now stand 5.4 um apart with equal gaps at both ends.

Supply pins
-----------

The top placement check found 1,080 supply pin shapes on M1, M2 and M6 at the west
and east die edges, where the rows and the M6 straps reached the edge. The core
now stops 0.864 um short of both edges, the slices move in with it, and the die
grows to 425.628 um. The check then reads 39 M7 pin shapes a supply and nothing
else.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2 (b8dbdf9)
     - top-route-3 (1a00b67)
   * - Placed WNS, TNS at SS
     - -45.1, -45.1 ps
     - -45.0, -45.0 ps
     - -35.1, -123.6 ps
   * - Routed setup WNS at SS (flow)
     - +9.3 ps
     - +3.4 ps
     - -5.5 ps
   * - Routed hold at FF (flow)
     - -1.1 ps
     - +5.4 ps
     - +6.4 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Sign-off setup, functional mode, SS
     - -53.7 ps (``cfg_rst_n``)
     - -6.7 ps (``flush_ready``)
     - not run
   * - Sign-off static drop, VDD and VSS
     - 1.11%, 1.19%
     - 0.52%, 0.49%
     - not run
   * - Supply pin shapes off M7
     - 1,080
     - 1,080
     - 0

The sign-off figures come from partial runs (timing, layout and logic groups) on
the layouts named. The one setup miss left is the path from ``flush_ready``
through the packer's ``tile_done`` to the raster decoder's ready register, which
placement had missed by 45 ps from the start. Registering ``tile_done`` in the
packer takes the port off that path. The routed hold at FF came to +5.4 ps with
no change to hold repair, so the earlier -1.1 ps on ``scan_in[2]`` and
``scan_in[3]`` did not return. Neither DRC nor the function checks were run on
these layouts.
