Both levels at five lights
==========================

These runs take the RTL of five lights (63e934b) through both levels to GDS,
with the slice floorplan of slice5-route-2 and the top's fixes of top-route-3.
The flow runs to GDS in about two minutes a level at eight threads, so each
change below was judged on a routed and extracted layout and then on sign-off's
timing, layout and logic groups.

Top at five lights
------------------

The first routing (top5-route-1, ae8332a without its flow changes) met the
flow's timing by +0.3 ps, and sign-off then failed two items:

::

  fail slew/func/SS: 6 pins over; worst u_packer.flush_addr[10]$_SDFFE_PP0P_/SE
       0.3454 ns (at most 0.32)
  fail setup/func/SS: -0.004152 ns (at least 0), tex_in_valid to
       u_texture_west.u_gate.u_cell/ENA

The slew misses are scan enable branches to the packer, which the larger die
stretched after the placement's repair. The setup miss is the texture valid,
which reaches the west stage's clock gate 110 um from its pin, while the tree
clocks that gate 200 ps ahead of the registers' mean, against which the port's
450 ps budget counts. Its path was a BUFx2 port buffer, which repair may no
longer size, and two BUFx12f. The routing stage now repairs slew on the global
routes with a 10% margin and setup with 10 ps in hand, and the port buffers are
BUFx4f (top5-route-2). Sign-off's timing, layout and logic groups then passed,
with only the pending row of the old flush_ready path left to remove.

Slice spares and outline
------------------------

On the five-light RTL the slice routed at 61.8% with spares at 1.96% of its
cells, because the clock tree and hold repair add cells after the spares are
counted (slice5-route-3). Aiming placement at 2.1% took the slice to 62.1%,
over its 62% target. Two more rows (core 110.16 x 116.64 um) give 61.9% with
spares at 2.17% (slice5-route-4).

Flat hold
---------

The project's flat timing check read -2.7 ps of hold at FF on rast_data into
the decoder's beat buffer, where the top's own timing read +7.0 ps. The flat
check counts the port delays from the mean arrival over every register,
slices' included, which lies 36 ps earlier than the top's own. Hold repair at
the top now keeps 30 ps in hand (top5-route-3).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice5-route-3 / top5-route-1
     - top5-route-2
     - slice5-route-4 / top5-route-3 (41b2267)
   * - Slice routed setup at SS, hold at FF
     - +12.7 ps, +10.3 ps
     - same slice
     - +20.4 ps, +9.0 ps
   * - Slice utilization, spares
     - 61.8%, 1.96%
     - same slice
     - 61.9%, 2.17%
   * - Top placed WNS, TNS at SS
     - -2.8 ps, -4.9 ps
     - -15.8 ps, -18.3 ps
     - -7.2 ps, -16.5 ps
   * - Top routed setup at SS, hold at FF
     - +0.3 ps, +8.1 ps
     - +20.5 ps, +7.0 ps
     - +6.6 ps, +20.2 ps
   * - Router violations, both levels
     - 0, 0
     - 0
     - 0, 0
   * - Sign-off timing, layout and logic groups, top
     - slew and setup fail
     - pass
     - not run on this layout
   * - Flat timing, worst setup and hold
     - not run
     - +12.8 ps, -2.7 ps
     - +6.8 ps, +9.0 ps

Sign-off's timing, layout and logic groups also passed on the slice of
slice5-route-3. The DRC, LVS and function checks were not run on these layouts;
the whole sign-off runs are recorded separately.

Global routing of the slice ends with one edge one track over its adjusted
capacity (free tracks are left under the router's own limit), and detailed
routing clears it, as in slice5-route-1 and slice5-route-2.
