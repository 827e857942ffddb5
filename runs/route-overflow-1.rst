Global route overflow at both levels (slice5-route-5, top5-route-4)
===================================================================

The five-light slice's global route ended with edges over their adjusted
capacity, which detailed routing then cleared (layout5-1). With the write-port
provision in the RTL the placement moved a little, and the slice's first global
route on it showed four such edges, each one track over. The top, rerouted on
the same RTL, showed four as well.

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   M3   ...  0 /  1 /  3
   M6   ...  1 /  0 /  1

The congestion report placed the slice's edges in two spots. Three were on M3
in the valley between lanes 0 and 1 at the top of the upper macro row, and one
on M6 at the west (pin) edge of lane 1's lower macro, where the reducer's nets
cross the back-to-back pair of lanes 1 and 2. M6 is the only horizontal layer
over a macro, and M5 takes the vertical wires that M3 cannot. The top's edges
were on M2 and M6 at x = 430 um in the spine, where the texture bus outputs
run to the east edge beside the configuration block.

Every signal layer kept back a quarter of its tracks, which is meant for pin
access. In the slice, cell pins are on M1 and reached through M2 and M3, and
the register files' pins are on M4, so M5 and M6 serve no pin and now keep a
tenth. At the top the slices' pins are on M3 and M5, so M2 to M5 keep a
quarter and M6 and M7 a tenth. Only the routing stage reads the new
adjustments; placement is unchanged.

Both were judged by a global route of the unchanged clock-tree database before
the flow ran again (the top also with M4 at 0.20 and all at 0.20, both clean
too, which were not taken because no reason singles out M4).

.. list-table::
   :header-rows: 1

   * - Level
     - Adjustments
     - Edges over
     - Route WNS (ps)
     - Route hold (ps)
     - Router DRC
   * - slice, before
     - 0.25 on M2 to M6
     - 4 (M3 3, M6 1)
     - +22.6
     - +9.0
     - 0
   * - slice, after
     - 0.25 on M2 to M4, 0.10 on M5 and M6
     - 0
     - +19.8
     - +9.0
     - 0
   * - top, before
     - 0.25 on M2 to M7
     - 4 (M2 1, M6 3), 1 after repair
     - +9.2
     - +18.8
     - 0
   * - top, after
     - 0.25 on M2 to M5, 0.10 on M6 and M7
     - 0, and 0 after repair
     - +2.4
     - +9.5
     - 0

The flow's slack figures are its own extraction at SS (setup) and FF (hold).
The router writes its congestion report only where it finds congestion, so an
earlier run's report had survived a clean route; the routing scripts now
delete it first and print the per-layer table (global_route -verbose).
