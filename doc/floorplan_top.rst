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
     - With the 110.268 x 117.18 um slice
   * - Channel between slices
     - at least 8 um, at most 12 um
     - 8.1 um
   * - Column step
     - slice width plus channel, rounded up to 0.432 um
     - 118.368 um
   * - Spine height
     - 278 rows of 0.27 um
     - 75.06 um
   * - Die width
     - three column steps, one slice and 0.864 um at each end
     - 467.1 um
   * - Die height
     - two slices plus the spine
     - 309.42 um

The column step is a multiple of 0.432 um, the common pitch of the sites (54 nm)
and of M3 and M5 (36 and 48 nm), so the slices' pins on M3 and M5 fall on the
top's tracks in every column. The aspect ratio is 1.51:1. The slices touch the
north and south die edges, and the channels between them hold no rows, so they
carry only the supply straps. The core stops 0.864 um (two steps of 0.432 um)
short of the west and east die edges, and the slices move in with it. The rails
and the M6 straps then end inside the die, so that the top's only supply pins are
its M7 straps.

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

On the real slice views the routed spine uses 35.2% of M4 and 41.4% of M6 over the
whole die, with no overflow after global routing. M7 carries 2.7%, all of it north
to south.

Units in the spine
------------------

Only the two texture stages are held in regions. Each region is a column of the
spine, 12 um wide, at the stage's hop budget:

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Units
   * - ``texture_west``
     - 104 to 116
     - texture stage 1 (``u_texture_west``) and its clock gate
   * - ``texture_east``
     - die width - 86 to - 74
     - texture stage 2 (``u_texture_east``) and its clock gate

The texture stages sit 110 um from the west edge and 80 um from the east edge,
so each clock gate stands among its 512 data flops. A stage's registers are found
by their instance names, and a gate joins the region when every register and gate
that it shares a net with is in that region or not yet assigned.

The ingress, the decoder and the packer are placed freely, and the ports pull them
to their edges. An earlier floorplan also held them in regions, but a region keeps
out every cell that is not its member, and the buffers that repair adds belong to
no region. The repair of a net inside the packer's region then put its buffers
west of the region, and the enable of the flush register ran out to x = 69 um and
back (placed WNS -336 ps). Without those two regions the same netlist placed at
+28 ps.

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

``flush_ready`` enables all 274 bits of the flush register, so the flush port's
pins form one group in the middle of the east edge (within 15 um of the spine's
centre line), in the order ``flush_data[127:0]``, ``flush_addr``, ``flush_valid``,
``flush_ready``, ``flush_last``, ``flush_data[255:128]``. A group must fit on one
layer, and its 274 pins take 26.3 um of M4 at two tracks apart. The flush register
then gathers round its port, and the enable net from ``flush_ready`` is a short
tree instead of a chain along the whole edge.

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
     - 0.12, 5.4
     - spine, with equal gaps at both ends
   * - M6
     - horizontal
     - 0.288, 10.8
     - spine
   * - M7
     - vertical
     - 0.544, 10.8
     - whole die, the top's supply pins

The M5 straps first stood 10.8 um apart from 2.7 um, which left the last one
10 um short of the east edge. The packer's flush register gathers beside its port
there, and the static drop on its rails read 1.11% on VDD and 1.19% on VSS in
sign-off, against the top's share of 1.0%. At 5.4 um, with the gaps at both ends
made equal, it read 0.52% and 0.49% (run hac_top.fix2 on the top-route-2 layout).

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
     - Each input goes straight to its slice's scan input, which lies anywhere along
       the spine, so the port keeps about 380 ps of buffered wire in functional
       timing.
   * - ``scan_out``
     - 150 ps out (func), 5 ns out (shift)
     - Each output comes from the last top flop of its chain, which may lie anywhere
       along the spine, and crosses to the west edge.
   * - ``scan_en``
     - none
     - Held by case analysis, 0 in func and 1 in shift.
   * - ``core_rst_n``, ``cfg_rst_n``
     - 400 ps to the synchronizer, no hold
     - Asynchronous. The bound keeps each synchronizer's first stage beside its pin.

Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_R``, and every
output drives 4 fF (about 20 um of wire and a gate in the neighbouring block).

Clock tree
----------

The tree builder balances the slices' clock pins against the top's registers with
the insertion delay that each slice's Liberty view gives (about 205 ps at SS), so
the slices' pins are clocked that much earlier than the top's flops. The skew bound
of 30 ps keeps every register on a port path within 30 ps of its clock's mean
arrival, which the port budgets count from. Setup repair after the tree and after
global routing leaves the tree as it is, because its last step would move
registers onto earlier or later leaves for slack.

After routing in top-route-1 (four lights), the registers of ``core_clk`` arrive between
433.2 and 473.0 ps at SS
(mean 461.1 ps) and the slices' clock pins at 253 to 262 ps. Port registers lie
within 15.9 ps of the mean at SS and 10.5 ps at FF. The views' insertion delay must
match the slice's current layout: views from an older routing of the slice clocked
its registers about 60 ps late, which only flat timing showed.

Scan and spares
---------------

After global placement the top's flops are cut by x into four groups, one for each
column of slices, and each group by y into a south and a north half. Chain i runs
from ``scan_in[i]`` into slice i, as the RTL connects them, and from the slice's
``scan_out`` through its share of the top's flops, each followed by the nearest
one not yet taken, to the port ``scan_out[i]``. The slices' scan inputs thus keep
their RTL drivers, which the equivalence check compares pin by pin. The chain
passes from each flop's inverting output (QN) to the next flop's scan input, so
the shift test has to allow for one inversion a flop.

Every input port that switches meets a buffer first. Repair buffers most of them,
and after repair the placement script puts a buffer on each input that still
drives logic directly (347 on the current netlist). A buffer on every input
left the result ports 6 ps short after routing.

Spare clusters stand on a grid of at most 21 um over the spine's rows (21 columns
of 20.2 um and 4 lines of 18.8 um), so no point of a row is more than 13.8 um from a
cluster's centre. Each cluster has NAND2, NOR2, INV, AO22, AOI22, OAI22, XOR2 and
BUF gates with their inputs on a tie cell of the cluster, side by side in one row
and fixed there before legalizing, so that the working cells make room for them.
Each cluster also has a scan flop on ``core_clk``, and clusters within 70 um of the
east edge have a second flop on ``cfg_clk``. The flops join the scan chains, and
after the tree is built every spare flop hangs on a leaf that also clocks working
registers: the tree builder gives some of them leaves of their own, and these move
to the nearest working leaf of their clock. Leaves that clock only slices do not
count, since they run about 205 ps early, and neither do the leaves of clock
gates.

.. list-table::
   :header-rows: 1

   * - Spares, top-route-1 (four lights)
     - Count
   * - Clusters
     - 84
   * - Gates and ties
     - 672 and 84
   * - Flops on ``core_clk`` and ``cfg_clk``
     - 84 and 12
   * - Share of the top's logic cells (ties left out)
     - 2.53%
   * - Farthest logic cell from a cluster
     - 14.01 um

At five lights the top has 840 spare cells in 92 clusters, 2.10% of its cells, with
the farthest cell 14.48 um from a cluster (41b2267). The 15 um reach sets the count,
which is above the 2% that the specification plans. Staggering the lines of clusters would save about one in seven of them.
