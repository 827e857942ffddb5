Top-level floorplan
===================

The top level, ``hac_top``, is a die with two rows of four hardened slices and a
horizontal spine between the rows. The slices of the south row are placed R0 and
those of the north row MX, so every slice has its pins on the edge that faces the
spine. All of the top's own logic sits in the spine, and all of its ports are on
the west and east edges within the spine's height. The scripts are in
``flow/hac_top`` and the constraints in ``constraints/hac_top.sdc``.

Outline
-------

The outline follows from the slice's abstract, so the floorplan script reads the
slice's size from its LEF and works out the rest:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - With the 102.06 x 107.46 um slice
   * - Channel between slices
     - at least 8 um, at most 12 um
     - 8.1 um
   * - Column step
     - slice width plus channel, rounded up to 0.432 um
     - 110.16 um
   * - Spine height
     - 278 rows of 0.27 um
     - 75.06 um
   * - Die width
     - three column steps plus one slice
     - 432.54 um
   * - Die height
     - two slices plus the spine
     - 289.98 um

The column step is a multiple of 0.432 um, the common pitch of the sites (54 nm)
and of M3 and M5 (36 and 48 nm), so the slices' pins on M3 and M5 fall on the
top's tracks in every column. The aspect ratio is 1.49:1. The slices touch the
die edges, and the channels between them hold no rows, so they carry only the
supply straps.

Slice i goes to column i/2 (counted from the west), the even slices in the south
row and the odd ones in the north row. The two slices that own a quad's columns,
2k and 2k + 1, then stand in one column, and each declaration goes up or down from
one place on the spine.

Spine height
------------

About 1,100 signals cross the busiest cut of the spine: the texture bus (513), the
four results broadcast to the slices (about 170), the declarations (146), the
returns from the slices (8 x 27) and the credits and error flags. They run on the
horizontal layers M4 (48 nm pitch, 20.8 tracks a um) and M6 (64 nm, 15.6 tracks a
um), 36.4 tracks a um in all. The M6 supply straps and the vias from the rails to
the M5 straps take about a sixth of these, which leaves about 30 a um, and the
router's adjustment of 0.25 on every layer leaves about 23. The 1,100 signals then
need 48 um, and we give the spine 75 um so that they use about 64% of it. The
spare height also carries the rows' 2 um halos along the slices and the wires that
turn down into the slices' pins.

In the first placement, on a slice outline of 98.01 x 105.03 um, the cuts carried
1,000 to 1,340 nets (most near the west edge, where the texture bus, the raster beat and the results meet), and global
routing ended with 5 tracks of overflow, with M4 at 38% and M6 at 41% of their
capacity over the whole die.

Units in the spine
------------------

Each unit is held in a region of the spine by its instance names. Synthesis keeps
the names of registers only, so a gate joins a unit when every register and gate
that it shares a net with is in that unit or not yet assigned. Without that step
the units' logic was pushed out to the edges of the regions and 4,200 nets crossed
the region borders.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Units
   * - ``ingress``
     - 0 to 70
     - result buffers (``g_result_port``), arbiter, raster decoder, core reset
       controller
   * - ``texture_west``
     - 104 to 116
     - texture stage 1 (``u_texture_west``) and its clock gate
   * - ``texture_east``
     - die width - 86 to - 74
     - texture stage 2 (``u_texture_east``) and its clock gate
   * - ``packer``
     - die width - 66 to die width
     - packer, error counts, configuration block, configuration reset controller
       and the ``cfg_clk`` gate

The texture stages sit at their hop budgets, 110 um from the west edge and 80 um
from the east edge, so each clock gate stands among its 512 data flops. The rest
of the logic (the slice reset register and the gates between units) is placed
freely in the spine.

Pins
----

Pins are on M4 and M6, on the west and east edges, between 1 um above the south
row and 1 um below the north row. No pin is on the north or south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``core_clk``, ``core_rst_n``, ``res0..3_*``, ``rast_*``, ``tex_in_*``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - East
     - ``tex_out_*``, ``flush_*``, ``axi_*``, ``cfg_clk_en``, ``cfg_rst_n``

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pitch (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018, 0.54
     - rails of the spine's rows
   * - M5
     - vertical
     - 0.12, 10.8
     - spine
   * - M6
     - horizontal
     - 0.288, 10.8
     - spine
   * - M7
     - vertical
     - 0.544, 10.8
     - whole die, the top's supply pins

The M7 straps land on the slices' M6 supply pins. Every M6 to M7 connection uses a
cut pitch of 78 nm, because the default via arrays put V6 cuts 34 nm apart and the
rules ask for 45.

Port budgets
------------

The specification gives the budgets of the result, raster, texture and flush data
ports and of AXI4-Lite. We derive the others here. Every budget counts from the
mean clock arrival at the registers, and every ``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Reason
   * - ``res0..3_ready``, ``rast_ready``
     - 415 ps out
     - Register outputs within 60 um of the west edge. The ray unit gets half the
       period to act on them.
   * - ``flush_ready``
     - 375 ps in
     - A register output of the abutting tile memory, which we expect as late as
       the ray unit's results.
   * - ``cfg_clk_en``
     - 375 ps in
     - A register output of the clock controller. It feeds the ``cfg_clk`` gate's
       enable and the pending error counts, both at the east.
   * - ``scan_in``
     - 415 ps in (func), 5 ns in (shift)
     - A chain's first flop can lie anywhere along the spine, so the port keeps
       about 380 ps of buffered wire in functional timing.
   * - ``scan_out``
     - 150 ps out (func), 5 ns out (shift)
     - Each output comes from its slice's last scan flop and may cross the whole
       spine to the west edge.
   * - ``scan_en``
     - none
     - Held by case analysis, 0 in func and 1 in shift.
   * - ``core_rst_n``, ``cfg_rst_n``
     - 400 ps to the synchronizer, no hold
     - Asynchronous. The bound keeps each synchronizer's first stage beside its pin.

Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_R``, and every
output drives 4 fF (about 20 um of wire and a gate in the neighbouring block).

Scan and spares
---------------

After global placement the top's flops are cut by x into four groups, one for each
column of slices, and each group by y into a south and a north half. Chain i runs
from ``scan_in[i]`` through its share of the top's flops, each followed by the
nearest one not yet taken, into slice i, whose ``scan_out`` is the port
``scan_out[i]``. The chain passes from each flop's inverting output (QN) to the
next flop's scan input, so the shift test has to allow for one inversion a flop.

Spare clusters stand on a grid of at most 21 um over the spine's rows, so no point
of a row is more than 15 um from one. Each cluster has NAND2, NOR2, INV, AO22,
AOI22, OAI22, XOR2 and BUF gates with their inputs on a tie cell of the cluster,
and a scan flop on ``core_clk``. Clusters within 70 um of the east edge have a
second flop on ``cfg_clk``. The flops join the scan chains, and the gates and ties
are kept as they are by the repair steps.
