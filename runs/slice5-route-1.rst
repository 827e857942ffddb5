slice5-route-1 and -2: routed slice at five lights
===================================================

slice5-route-1 took the placement of slice5-place-3 through the clock tree,
routing and the finishing stage::

  cts: utilization 61.5 %, setup wns 4.6 ps, tns 0.0 ps, hold wns 8.0 ps
  route: utilization 62.1 %, setup wns 17.1 ps, tns 0.0 ps, hold wns 10.4 ps
  final checks: 0 rule markers

The tree has 11 ps of skew (latency 228 to 239 ps). The routing stage's global
route left four gcell edges over by one track at the west edge of column 1, and
the router finished with no violation. On the extracted wires setup was 17.1 ps
at SS and 223.1 ps at FF, hold 25.5 ps at SS and 10.4 ps at FF. The worst setup
path ends at the write data of lane 3's buffer 1. The placement check of the
final layout failed on one target::

  FAIL   utilization                  62.1 % (at most 62.0)

The routed cells took 5,096 um2, 0.4% more than the outline allowed for. The
core got two more rows, 110.16 x 116.10 um, and slice5-route-2 ran the whole
flow again from the floorplan::

  place: utilization 60.6 %, setup wns 21.3 ps, tns 0.0 ps, hold wns 33.0 ps
  cts: utilization 61.2 %, setup wns 6.0 ps, tns 0.0 ps, hold wns 6.8 ps
  route: utilization 62.0 %, setup wns 12.6 ps, tns 0.0 ps, hold wns 10.0 ps
  final checks: 0 rule markers

.. list-table::
   :header-rows: 1

   * - Figure
     - slice5-route-1
     - slice5-route-2
   * - Core (um)
     - 110.16 x 115.56
     - 110.16 x 116.10
   * - Cell area routed (um2)
     - 5,096
     - 5,118
   * - Utilization placed / routed
     - 60.8% / 62.1%
     - 60.6% / 62.0%
   * - Setup WNS, SS, extracted (ps)
     - 17.1
     - 12.6
   * - Hold WNS, FF, extracted (ps)
     - 10.4
     - 10.0
   * - Global route overflow in the routing stage
     - 4 edges by one track (column 1)
     - 1 edge by one track (band)
   * - Router violations, final rule check
     - 0, 0
     - 0, 0
   * - Placement check of the final layout
     - 1 failure (utilization)
     - passed

slice5-route-2 is at 61.98%, so it leaves no room for growth. The outline in
the floorplan document is this one.

Not checked: sign-off (whole or early), the equivalence of the final netlist,
IR drop, the shift mode's hold beyond the flow's repair, SS hold and FF setup
of slice5-route-2 (the flow's report gives the worst of each check only), and
whether the declaration path's RTL for five lights, still being written, keeps
the cell count.
