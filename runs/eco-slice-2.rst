Slice revision A1 on a provision that the timer sees
====================================================

The first A1 slice (eco-slice-1) missed setup at SS by 150 ps, because A0's
tie on ``merge_first`` made the grant logic a constant to the timer, so A0's
flow had never timed or repaired a path through ``decl_grant``. The provision
now gates ``three_waiting`` (the lane queue's ``entry_valid[2]``) with a kit
flop whose D is tied low (``hac_hold_low``, fda955c). The register reads 0 from
the first clock edge, so A0's function is unchanged, but its output is no
constant, and A0's synthesis builds the grant from it as live logic. In each
lane it became one OAI21 input beside ``entry_valid[2]``'s QN::

  OAI21x1 _29677_ (.A1(_04179_), .A2(_06573_), .B(_06621_))   // lane 0
  _04179_ = QN of g_lane[0].u_lane_queue.entry_valid[2]
  _06573_ = QN of g_lane[0].u_merge_lane.u_merge_first.u_flop

The ECO (4818982, ``make slice-a1-final`` on the slice of fda955c) moves each
register's one functional load onto ``entry_valid[2]``'s QN, so the gate reads
that bit twice and ``merge_first`` is ``entry_valid[2]``. The register keeps its
scan link as its only load. No spare is used::

  lane 0: _29677_/A1 from _06573_ to _04179_
  lane 1: _30153_/A2 from _06574_ to _04203_
  lane 2: _31550_/A1 from _06575_ to _04195_
  lane 3: _30426_/A1 from _06576_ to _04187_
  lane 4: _30838_/A2 from _06577_ to _04171_
  nets rerouted: 10

The router ended with no violation and the finished layout's rule check with no
marker. The A1 netlist is ``EQUIVALENT (exit 0)`` to the patched RTL
(``make slice-a1-equiv``), and the A0 netlist to A0's RTL.

.. list-table:: One corner a session, each layout's own parasitics (``make a1-timing``)
   :header-rows: 1

   * - Figure
     - A0 (fda955c)
     - A1 (4818982)
     - A1 of eco-slice-1
   * - Setup WNS, TNS at SS
     - +15.66 ps, 0
     - +15.66 ps, 0
     - -150.0 ps, -40,256 ps
   * - Hold at SS
     - +13.68 ps
     - +13.69 ps
     - +24.8 ps
   * - Setup, hold at FF
     - +227.5 ps, +9.96 ps
     - +227.5 ps, +9.96 ps
     - +228.4 ps, +9.0 ps
   * - Spares used
     - none
     - none
     - 5 INVx1

The worst A1 path at SS is A0's own (E2's distance to E1's record, +15.66 ps),
and no path through the moved pins comes near it. The spare count
(``scripts/spares_used.py``) gave 0 cells against 30, with 81 of each kind
left.

Layers through M1
-----------------

Sign-off's frozen check still counts each new V1 via's M1 enclosure as an M1
change, also where it lies inside the pin. ``scripts/frozen_layers.py`` merges
every drawn layer through M1 (all but V1, M2 and above) of both GDS files and
XORs them. On the A1 slice of eco-slice-1 it compared 18 layers and found no
difference in 129 s. A copy of that GDS with one 0.018 x 0.2 um box added on
M1 failed (``19/0: 1 polygons, 0.0036 um2``).

Not run
-------

The sign-off command on this A1 slice, and the layer comparison on it, come
with the whole run of be9c16c.
