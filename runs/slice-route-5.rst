slice-route-5: outline from the routed slice
============================================

The first clean route (slice-route-4) ended at 59.1% utilization on the core of
101.952 x 106.92 um. The cell area grew only 2.5% from placement to routing, not
the 10% that the first outline allowed, because the repair after the clock tree
was small. We derived the core again from the routed cell area, (4,193 + 2,247) /
0.62 = 10,387 um2, and chose 99.792 x 104.22 um. Column 1 now follows column 3 by
whole 0.144 um steps, so that both R0 columns keep the track pattern that routed
clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-4
     - slice-route-5
   * - Core (um)
     - 101.952 x 106.92
     - 99.792 x 104.22
   * - Utilization placed / routed
     - 58.1% / 59.1%
     - 61.0% / 62.0%
   * - Setup WNS placed / clock tree / routed (ps)
     - -12.8 / 9.0 / 8.4
     - 4.8 / 13.4 / 9.8
   * - Hold WNS clock tree / routed (ps)
     - 5.4 / 8.2
     - 7.7 / 11.6
   * - Router violations
     - 0
     - 0
   * - Clock tree latency, skew
     - 204 to 215 ps, 11 ps
     - 205 to 216 ps, 11 ps

::

  place: utilization 61.0 %, setup wns 4.8 ps, tns 0.0 ps, hold wns 33.0 ps
  cts: utilization 61.7 %, setup wns 13.4 ps, tns 0.0 ps, hold wns 7.7 ps
  route: utilization 62.0 %, setup wns 9.8 ps, tns 0.0 ps, hold wns 11.6 ps

The worst routed path is inside lane 3, from ``e2_fixed[0]`` through the merge to
``e1_record``. After repair 12% of the cells are LVT and none SLVT. The run from
synthesis to the routed database took under a minute of wall time at four
threads (clock tree and repair 20 s, detailed routing 10 s).

Not checked: hold with the parasitics extracted at the fast corner (the routed
hold figure uses one extraction), IR drop, the skew of the port registers against
sign-off's limit, antennas (ASAP7 has no rules), and sign-off itself, since the
slice has no sign-off configuration yet.

slice-route-6: one more row
---------------------------

An early sign-off run on the placed slice failed the register files' early check
derate, which eases their hold time. With the checks derated late only, the same
core routed at 62.1% (4,211 um2 of cells), over the target, so the core got one
more row (99.792 x 104.49 um)::

  place: utilization 60.8 %, setup wns 32.5 ps, tns 0.0 ps, hold wns 33.0 ps
  cts: utilization 61.6 %, setup wns 13.9 ps, tns 0.0 ps, hold wns 7.7 ps
  route: utilization 61.9 %, setup wns 9.8 ps, tns 0.0 ps, hold wns 9.7 ps

The router left no violation. Two full runs of the flow on the inputs of
slice-route-5 gave the same figures, so the flow repeats at four threads.

slice-route-7: port budgets for sign-off
----------------------------------------

The early sign-off run, given port limits equal to the budgets of the floorplan
document, refused a clock driver above drive 8 and a zero budget on
``slice_id``. The clock now has the same ``BUFx4`` driver as the other inputs,
and ``slice_id`` gets 50 ps. The whole flow ran again from synthesis (23,779
cells)::

  place: utilization 60.7 %, setup wns 26.7 ps, tns 0.0 ps, hold wns 33.0 ps
  cts: utilization 61.5 %, setup wns 18.9 ps, tns 0.0 ps, hold wns 6.7 ps
  route: utilization 61.9 %, setup wns 14.2 ps, tns 0.0 ps, hold wns 9.3 ps

The router left no violation. The worst routed path is the merge loop of lane 0,
from ``e2_record[24]`` to the write data of the lane's buffer 1.

The early sign-off run on this placement, with a configuration that adds the two
modes (``SIGNOFF_MODE`` func and shift) and port limits equal to these budgets
(input 0.04 to 0.38 ns, ``slice_id`` 0 to 0.05 ns, output 0 to 0.38 ns, driver
``BUFx4_ASAP7_75t_R``, 4 fF), passed every item that it runs: lock, taps,
exceptions, constrained and sdc (SIGNOFF PARTIAL, the best verdict of an early
run, 20,858 endpoints timed). The committed sign-off configuration of the slice
has neither the modes nor the port limits yet, and fails sdc without them.
