slice5-place-2: whole spare clusters, routability-driven placement
===================================================================

The spare grid points that fall on a macro now move far enough west that the
whole cluster stays west of the keep-out, or east of it where the west has no
room, and touching keep-outs are joined first, so that a point never lands on
the other macro of a pair. Global placement is routability-driven.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice5-place-1
     - slice5-place-2
   * - Placed setup WNS / TNS (ps)
     - -18.5 / -18.5
     - -18.7 / -18.7
   * - Global route overflow, placed
     - 2
     - 0
   * - Tightest spot, placed
     - 101%
     - 99%
   * - Clock tree setup / hold WNS (ps)
     - -25.7 / 8.1
     - 0.8 / 8.5
   * - Global route overflow, clock tree database
     - 2
     - 1

Spare cluster 11, split over columns 1 and 2 before, now lies whole in valley B.
The clock tree database still has one gcell over by one track at the west edge
of column 1, among the reducer's record nets. The two changes were made
together, so their shares of the result are not known.
