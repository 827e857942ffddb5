slice5-place-1: first placement at five lights
==============================================

With ``LIGHTS`` set to 5 in the package (a development setting of this work
tree, not the committed RTL), the slice synthesizes to 28,535 cells, 5,868 of
them flops (24,755 RVT, 3,780 LVT, no SLVT), 4,146 um2 of cells and 10 register
files. The synthesis report shows -61 ps on the declaration queue's mask
registers, with ideal wires and before any repair.

The outline was derived from that area and the four-light slice's growth to
routing (slice floorplan document, Outline): a core of 110.16 x 115.56 um, so
that the top stays near 1.5:1. The five columns stand MY, R0, MY, R0, R0, and
the last one faces a valley of its own at the east edge::

  macro column 0: MY at x 0.066 um
  macro column 1: R0 at x 35.758 um
  macro column 2: MY at x 44.274 um
  macro column 3: R0 at x 79.822 um
  macro column 4: R0 at x 101.854 um
  place: utilization 60.8 %, setup wns -18.5 ps, tns -18.5 ps, hold wns 33.1 ps

The one failing endpoint is a lane queue's entry, reached from the reducer's
``pixel_valid`` through the release grant and the merge lanes' stall, a path of
logic depth more than wire. The placement check passed every target.

A global route of the placed database (M2 to M6, adjustment 0.25) used 32.7% of
the tracks but left two gcells over capacity by one track each, on M6. One lies
at the west edge of column 1, 20 um above the south edge. Over a macro only M6
runs east to west, and the reducer settles low in valley B, next to the
macros' read-data pins, so the 56-bit records of lanes 0 and 1 cross columns 1
and 2 there. About 110 nets cross the pair between 15 and 30 um. Two other
crossings came from the flow itself. The spare cluster at that height had been
split over the pair, because its grid point was moved just 1 um west of the
keep-out and the cluster, laid out eastwards, ran back into it. The scan chain's
west half ended at the core's centre, inside valley B, so every one of its
strips swept over the pair.

The clock tree stage on this placement ended at -25.7 ps, on a merge loop to the
write data of lane 2, after hold buffers on the same net.

Fixes for slice5-place-2: spare clusters stay whole on one side of a macro, and
global placement is routability-driven.

Not checked: the congestion picture of the layout image, which at 800 pixels
shows no difference in density. The density was measured per region from the
DEF instead (band 54%, valleys A, B and C 51%, 57% and 38%).
