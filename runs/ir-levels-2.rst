Static drop across the levels, second look (ir-levels-2)
========================================================

The top's drop check was run again with the sign-off command at 1.6d, on the layouts of
1677450 and after a whole run of the slice (OPEN on mutants only, power 100.9 mW), with
``--only power,ir``. It took each slice at 100.9 mW and read the same figures as ir-levels-1,
so the fault is still there::

  fail drop/VDD: 3.4703 % (at most 1), 24.3 mV at g_slice[2].u_slice (174.366, 58.704)
  fail drop/VSS: 3.4677 % (at most 1), 24.3 mV at g_slice[6].u_slice (411.102, 58.32)

A power and drop run of the top alone, with no slice run beside it, counts each slice at 0 W
and passes (0.52%). That figure says nothing of the slices' current.

To see how much of the 3.47% lies in the slice's own M6 strap between the top's M7 landing
and the lumped node, a scratch copy of the top moved its M7 straps (offset 0.166 um for
5.4 um), so that a VDD and VSS pair lands within 0.97 um of every slice's centre column
(4.6 to 6.2 um before), and was laid out at four threads. The same checks then read::

  fail drop/VDD: 1.311 % (at most 1), 9.18 mV at g_slice[6].u_slice (411.102, 58.704)
  fail drop/VSS: 1.311 % (at most 1), 9.18 mV at g_slice[0].u_slice (55.998, 58.32)

.. list-table::
   :header-rows: 1

   * - Top grid
     - Distance from a landing to a slice's centre
     - Drop, VDD / VSS
   * - A0 (M7 offset 5.4 um)
     - 4.6 to 6.2 um
     - 3.47% / 3.47%
   * - Scratch (M7 offset 0.166 um)
     - 0.3 to 1.0 um
     - 1.31% / 1.31%

Two thirds of the figure is therefore the M6 strap that carries a slice's whole current to
one point, which in the slice enters along the strap under the cells. The rest (9 mV for
about 7 mA a strap) is the V6 cuts and strap next to that one node, which no strap offset
removes. The move was not taken into A0: the check would still fail, the slice's drop is
judged in its own run with its cells' spread of current (0.83% VDD), and check-ir_top_cells
judges the top's own cells. The scratch layout's global route also ended with four edges
over, against one for A0's, and its timing was not taken further.
