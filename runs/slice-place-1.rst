slice-place-1: first placement of the slice
===========================================

The first placement used the planned outline of 98.01 x 105.03 um with the die
equal to the core, on a netlist of 23,936 cells taken while the slice RTL was
still landing.

The placed slice was already at 61.8% utilization, the figure that the routed
slice may reach::

  place: utilization 61.8 %

Three more faults showed. The netlist ties all 512 write-mask pins of the eight
register files to one tie cell, and repair put a buffer behind it for each pin
(512 buffers). The rails touched the die edge, so the supply pins came
out on M1, M2 and M5 as well as M6. The worst path ran from ``scan_en`` (380 ps
input delay) through a buffer tree of 350 ps to a scan enable pin, at -13.3 ps.
The stage report printed the slack in seconds, so TNS and hold of this run were
not recorded.

Fixes: the outline was derived again from the placed cell area (slice floorplan
document, Outline), to 101.952 x 106.92 um; one row and one site column of margin
keep the rails off the die edge; every tied pin gets a tie cell of its own in the
floorplan; ``scan_en`` is held by case analysis in the functional mode, since the
shift mode at 10 ns is where its paths count; the report converts to ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-place-1
     - slice-place-2
   * - Core (um)
     - 98.01 x 105.03
     - 101.952 x 106.92
   * - Utilization, placed
     - 61.8%
     - 58.0%
   * - Supply pin layers
     - M1, M2, M5, M6
     - M6
   * - Buffers behind tie cells
     - 512
     - 0
