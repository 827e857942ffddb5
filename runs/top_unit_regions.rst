Top placement: unit regions and the spine's cuts
=================================================

The first placement of ``hac_top`` ran on a trial abstract of the slice (its
outline of 98.01 x 105.03 um, 365 pins on the spine edge, scalar timing arcs),
because the slice flow had not yet written its views. All figures here are
estimates on that abstract.

Cause
-----

The regions of the units were filled by instance name. Synthesis keeps the names of
registers only, so the regions held the registers and their logic stayed outside.
The placer keeps cells that are not in a region out of it, so the logic of the
ingress and of the packer piled up along the region borders, and every register
reached it across the border. Counting the nets whose pins lie on both sides of a
vertical line showed the pile-ups:

::

  x=70 nets=4168 : {} 2659 tex 513 rast 146 res0 42 res1 42 res2 42 res3 42 scan 19
  x=345 nets=4964 : {} 3739 tex 512 axi 41 flush 14 scan 4 spare 2 cfg 1 core 1

Global routing then could not finish:

::

  [WARNING GRT-1285] 4612 nets must cross the edge of the area from (0.0, 0.0) to
  (343.1, 285.1) um, but at these settings the router counts 3080 tracks across it

Fix
---

A gate now joins a unit when every register and gate that it shares a net with is
in that unit or not yet assigned, repeated until no gate changes. Nets of more than
32 pins are left out of the test. The ingress region grew from 1,294 to 5,309
instances and the packer region from 2,548 to 8,846.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers only
     - Registers and their logic
   * - Nets across x = 70 um
     - 4,168
     - 1,850
   * - Nets across x = 345 um
     - 4,964
     - 1,017
   * - Most nets across any cut
     - 4,964
     - 1,339
   * - Global routing overflow (tracks)
     - 150,279
     - 5
   * - M4 / M6 use
     - 48.5% / 53.5%
     - 38.5% / 40.9%
   * - Placed WNS at SS
     - +18.8 ps
     - +25.8 ps
   * - Placed TNS at SS
     - 0
     - 0
   * - WNS after global routing
     - not reached
     - +18.9 ps

Not checked
-----------

The slice's real abstract was not available, so paths into and out of the slices
were timed against made-up arcs (60 ps setup, 300 ps clock to output at SS). No
detailed routing was run. The early sign-off check was not run, because the top
has no sign-off configuration yet.
