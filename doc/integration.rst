Chip integration
================

Sunyani-HAC goes into the chip as one hard block, ``hac_top``, with eight copies of the
hardened slice ``hac_slice`` inside it. Two revisions share the block. A0 is the shipping
layout. A1 is a metal-only revision of A0's routed database that changes two behaviours and
leaves the outline, the pins, the supply grid and the clock tree as they are. This document
gives what the chip needs to place, power, clock and time the block in either revision.

Each figure names the run that made it, and the table in Runs gives their commits. The
figures of A0 and A1 come from ``make -j2 signoff`` on a clean clone of 2760590, which rebuilt
both revisions at both levels and ran the sign-off command on all four configurations
(slice-signoff-2760590, slice-a1-signoff-2760590, top-signoff-2760590, top-a1-signoff-2760590),
and from the project's own checks in the same run. A0's slice is signed off (SIGNOFF PASS).
A0's top is OPEN on the drop check alone (a fault of the command). A1's slice is OPEN on the frozen check's M1 item (a fault of the
command, with the project's own layer comparison standing in), and A1's top on that item, the
drop check and ``levels``, which reads A1's open slice run.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Die
     - 467.1 x 309.42 um (144,530 um2)
     - top-signoff-2760590
   * - Core
     - the whole height, and 0.864 um short of the west and east edges
     -
   * - Slices
     - two rows of four, the south row R0 and the north row MX, 8.1 um channels and a
       75.06 um spine between the rows
     - check-channel_width on 2760590
   * - Signal pins
     - west and east edges, on M4 and M6, between 1 um above the south slices and 1 um
       below the north ones
     -
   * - Supply pins
     - VDD and VSS on M7 only, straps across the whole die from south to north
     -
   * - Layers used
     - M1 to M7
     -
   * - Register files
     - 80 ``fakeregfile_128x64``, ten in each slice
     -

The abstract covers each layer up to M7 as occupied over the whole block, so chip wiring
can cross it on M8 and M9 only. The block must not be turned by 90 degrees, because its
signal pins sit on the horizontal layers M4 and M6 and its supply straps on vertical M7. It
may be mirrored, and MY then puts the ray unit's ports on the east edge. The pins lie on the
kit's M4 and M6 tracks counted from the block's origin (y = 0.012 + 0.048k um and
0.016 + 0.064k um), so an R0 placement keeps them on the chip's tracks when the origin's y is
a multiple of 0.192 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``core_clk``, ``core_rst_n``, ``res0..3_*``, ``rast_*``, ``tex_in_*``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - East
     - ``tex_out_*``, ``flush_*``, ``axi_*``, ``cfg_clk_en``, ``cfg_rst_n``

The 274 pins of the flush port form one group on M4 within 15 um of the spine's centre line,
because ``flush_ready`` enables the whole flush register. The outputs were timed into 4 fF,
which is about 20 um of wire and one gate, so the ray unit, the texture path and the tile
memory should take each port close to its pin.

Power
-----

The chip feeds the block at its M7 straps, 0.544 um wide, one pair every 10.8 um with VSS
0.096 um west of VDD. They run over the slices too and land on the slices' M6 supply pins
through V6 arrays at 78 nm cut pitch. The grids of both levels (Top-level floorplan and Slice
floorplan, "Power grid") are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Top (width and pitch in um)
     - Slice (width and pitch in um)
   * - M1, M2
     - rails of the spine's rows, 0.018 at 0.54
     - rails of every row, 0.018 at 0.54
   * - M5
     - vertical, 0.12 at 5.4 over the spine, with equal gaps at both ends
     - vertical, 0.12 at 5.4 over the core and at 2.16 over each register file
   * - M6
     - horizontal, 0.288 at 10.8 over the spine
     - horizontal, 0.288 at 5.4, the slice's supply pins
   * - M7
     - vertical, 0.544 at 10.8 over the whole die, the block's supply pins
     - not used

The block may lose 2.5% of the supply on each rail in static drop, 1.5% in the slice and
1.0% in the top. Each level was judged on its own, static, at TT (0.7 V), with the power of
the testbench's workload run:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Fed at
     - Power counted
     - Run
   * - Slice
     - 1.5%
     - 1.06%
     - 0.84%
     - the 220 points of each net where the top's M7 straps cross the slice's M6 pins
     - 100.9 mW (144 mA), 85.8 mW of it the register files' stated figure
     - slice-signoff-2760590
   * - Top, own cells
     - 1.0%
     - 0.56%
     - 0.62%
     - its M7 straps, along their length
     - 21.4 mW (31 mA) of its own cells, with the slices drawing 807 mW through its straps
     - check-ir_top_cells on top-signoff-2760590
   * - Both, worst drops added
     - 2.5%
     - 1.68%
     -
     -
     -
     - check-ir_drop_sum on 2760590

The chip must hold the M7 straps at the supply along their length, and its own drop down to
M7 comes out of the chip's budget. Sign-off's drop check at the top draws each slice's whole
current from one node of each supply pin at the slice's centre, and reads 3.47% (top-a1-signoff-2760590) on VDD,
nearly all of it in a single M6 strap of the slice. That item stays open as a fault of the
command (``signoff/pending``), and the top's own cells are read from the same run's
voltages in its place. The drop of the top's M7 straps at the landings under the slices'
current is in neither figure, so the sum is an estimate and not a bound. No flat or dynamic
analysis has been run.

Clocks
------

``core_clk`` runs at 1.2 GHz (833 ps at SS), with 25 ps of setup and 8 ps of hold
uncertainty and 5% OCV. The block's tree clocks its registers 494.0 ps after the pin at SS, 358.1 ps
at TT and 279.4 ps at FF, with 35.3 ps of skew among them (top-signoff-2760590). The port budgets count from the mean arrival at the block's registers, so the
chip's tree must reach the block's ``core_clk`` pin earlier than the neighbours' registers by
the block's insertion delay, which the Liberty views give. The registers on port paths lie
within 14.5 ps of the mean at SS (top-signoff-2760590).

``cfg_clk`` is made inside from ``core_clk`` by one clock gate (``u_cfg_gate.u_cell``) with
``cfg_clk_en`` as its enable and ``scan_en`` as its test enable. It rises on those
``core_clk`` edges before which ``cfg_clk_en`` was high, so every ``cfg_clk`` edge is a
``core_clk`` edge and the configuration block's transfers from the core side are ordinary
timed paths. AXI4-Lite is timed on ``cfg_clk``. The chip must:

* drive ``cfg_clk_en`` from a ``core_clk`` register of the clock controller within 375 ps
  of the edge, toggling in each cycle (high, low, high, ...) whenever ``core_clk`` runs, in
  either reset too. The block never resets it. It must not be held low. That stops the
  configuration block and AXI4-Lite, and errors beyond the first 255 of a kind may go
  uncounted. Held high, it runs ``cfg_clk`` at the full rate, for which the block is not timed.
* clock the AXI4-Lite master from a clock gate of its own on the same ``core_clk``, enabled
  by the same ``cfg_clk_en``, so that master and block share their ``cfg_clk`` edges. With the
  opposite phase each AXI4-Lite path would get half of the time that its budget assumes.
* balance the master's gated clock against the block's ``cfg_clk`` registers (492.3 ps after the pin at SS in top-signoff-2760590).

The constraints define ``cfg_clk`` as a clock generated at ``u_cfg_gate.u_cell/GCLK`` from
edges 1, 2 and 5 of ``core_clk`` in the functional mode, so flat timing of the block from its
netlist and SPEF sees a whole ``cfg_clk`` period (1,666 ps) on the AXI4-Lite paths. The
Liberty views have no ``cfg_clk`` pin and relate the AXI4-Lite arcs to ``core_clk``. A chip
timed on the views therefore checks these paths against every ``core_clk`` edge, one cycle of
833 ps, which is pessimistic. A two-cycle setup (hold at the launching edge) on the paths
between the master's clock and the ``axi_*`` pins is correct only while both gates share
``cfg_clk_en``, and the chip must show that before it uses one.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Each goes to a two-flop
synchronizer on its own clock, which takes both assertion and release, so the chip needs no
synchronizer of its own. The wire from each pin to the first synchronizer stage is held to
400 ps and has no hold check. The resets may come in any order or alone. Both clocks must
run, with ``cfg_clk_en`` toggling, for the whole reset. The figures below are those of the
Interface document ("Clocks and resets"), counted in cycles of the reset's own clock.

.. list-table::
   :header-rows: 1

   * - Event
     - ``core_rst_n``
     - ``cfg_rst_n``
   * - Shortest low time of the pin
     - 16 ``core_clk`` cycles
     - 8 ``cfg_clk`` cycles
   * - Readies of the domain low
     - at most 3 after the pin falls
     - at most 3 after the pin falls
   * - Logic in reset
     - from 4 after the pin falls
     - from 4 after the pin falls
   * - Logic leaves reset
     - 4 after the pin rises
     - 4 after the pin rises
   * - Readies may rise
     - 8 or more after the pin rises
     - 5 or more after the pin rises

A reset of one domain alone keeps the other domain's state, and the texture bus passes data
through either reset (Interface, "Clocks and resets").

Ports
-----

The budget is the share of the cycle that the outside takes. For an input it is the latest
arrival after the clock edge, and for an output the time that the outside needs before the
next edge, both counted from the mean clock arrival at the block's registers. The minimums
are 0. Each input, ``core_clk`` included, was timed as driven by a ``BUFx4_ASAP7_75t_R``, and
each output into 4 fF. The readies are register outputs. The budgets hold in both modes
unless the table gives a shift-mode figure.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Edge
     - Clock
     - Budget (ps)
   * - ``core_clk``
     - in
     - west
     -
     -
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - west, east
     - none
     - 400 from the pin to the synchronizer, no hold check
   * - ``res0..3_valid``, ``res0..3_data``
     - in
     - west
     - ``core_clk``
     - 375
   * - ``res0..3_ready``
     - out
     - west
     - ``core_clk``
     - 415
   * - ``rast_valid``, ``rast_data``
     - in
     - west
     - ``core_clk``
     - 415
   * - ``rast_ready``
     - out
     - west
     - ``core_clk``
     - 415
   * - ``tex_in_valid``, ``tex_in_data``
     - in
     - west
     - ``core_clk``
     - 450
   * - ``tex_out_valid``, ``tex_out_data``
     - out
     - east
     - ``core_clk``
     - 450
   * - ``flush_valid``, ``flush_data``, ``flush_addr``, ``flush_last``
     - out
     - east
     - ``core_clk``
     - 335
   * - ``flush_ready``
     - in
     - east
     - ``core_clk``
     - 375
   * - ``cfg_clk_en``
     - in
     - east
     - ``core_clk``
     - 375
   * - ``axi_*`` inputs and outputs
     - in, out
     - east
     - ``cfg_clk``
     - 833, half of the ``cfg_clk`` period (5,000 in shift)
   * - ``scan_en``
     - in
     - west
     -
     - none, held at 0 in the functional mode and 1 in shift
   * - ``scan_in[7:0]``
     - in
     - west
     - ``core_clk``
     - 415 (5,000 in shift)
   * - ``scan_out[7:0]``
     - out
     - west
     - ``core_clk``
     - 150 (5,000 in shift)

The budgets are set in ``constraints/hac_top.sdc`` and in the top's sign-off limits, which
agree. Formats, handshakes and registers are in the Interface document.

The raster unit must give every tile a tag other than that of the tile two before it, which
used the same tile buffer. Otherwise a late copy of a result of the older tile can merge into
the newer one (Interface, "Errors"). Tags from a counter that steps by one at each tile meet
this rule.

Texture bus
-----------

The bus takes two ``core_clk`` cycles through the block (Interface, "Texture bus"), so the chip
must count them on the texture path. The bus has no ready and no reset, and passes data through
either reset. ``tex_out_valid`` is
known two cycles after ``tex_in_valid`` is and not through a reset, so the chip must drive
``tex_in_valid`` from power-up.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``core_clk``
     - ``cfg_clk``
   * - Functional
     - 0
     - 833 ps
     - two ``core_clk`` cycles (600 MHz), from ``cfg_clk_en``
   * - Shift
     - 1
     - 10 ns (up to 100 MHz)
     - on every ``core_clk`` edge, because ``scan_en`` opens its gate

There are eight chains. Chain i runs from ``scan_in[i]`` through the single chain of slice i,
then through the top's flops behind that slice to ``scan_out[i]``, with a buffer of its own in
front of the port. The kit's scan flop has only an inverted output, so the data inverts at
every flop and the shift patterns must allow for it. The lengths are:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flops of the slice
     - Top flops behind each slice
     - Run
   * - Four lights
     - 4,937
     - 620 or 621
     - slice-place-3, top-route-1 (placement check)
   * - Slice at five lights on the RTL of four
     - 5,940
     - not built
     - slice5-place-3
   * - A0 and A1 at five lights
     - 6,013 (5,932 and the 81 spare flops)
     - 682 behind slice 0, 683 behind each other
     - check-scan_shift_slice and check-scan_shift_top on 2760590

Views
-----

``make handoff`` builds both revisions at both levels to their final layouts and views and
copies them to ``build/handoff/a0/LEVEL`` and ``build/handoff/a1/LEVEL``, with A1's patches and
ECO scripts in ``build/handoff/a1/eco``. The chip uses ``hac_top``, and the slice's views come
along because the top's netlist, SPEF and Liberty views treat the slices as blocks of their
own. A1's views are written again from A1's databases by the same scripts.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is written
   * - GDS
     - ``final.gds``
     - The final DEF streamed by KLayout in the kit's layer map, with the cells' layouts
       merged in and, at the top, the slice's GDS. The register files stay empty cells
   * - LEF
     - ``hac_top.lef``, ``hac_slice.lef``
     - An abstract of the routed database, written in the slow Liberty session, with each
       occupied layer covered
   * - Liberty, slow and fast
     - ``hac_top_slow.lib``, ``hac_top_fast.lib`` and the slice's two
     - ``flow/hac_*/views.tcl``, one corner a session with only that corner's cell libraries
       (and at the top the slices' views of that corner) loaded, because with both corners
       loaded the fast model took the slow clock-to-output. Each session reads the routed database, the level's constraints
       without port drivers and propagated clocks, and extracts the wires first
   * - Liberty, typical
     - ``hac_top_typical.lib``, ``hac_slice_typical.lib``
     - The same script with the TT libraries. The slice's typical view is made by the top's
       flow (``make top-slice-typical``) from the slice's routed database
   * - Netlist
     - ``final.v``
     - The final stage, without fill, decap and tap cells and without supply pins
   * - SPEF
     - ``final.spef``
     - The final stage. The kit has one set of extraction rules, so one file serves all
       corners
   * - SDC
     - ``hac_top.sdc``, ``hac_slice.sdc``
     - The level's own constraints, copied. ``SIGNOFF_MODE`` selects ``func`` or ``shift``

The Liberty views and the LEF come from the routed database, and the GDS, netlist and SPEF
from the final one, which adds only fill and decap cells. Each timing arc of the views stands
twice, the early times in the group marked with an ``sdf_cond``, so a timer takes the smaller
for hold and the larger for setup. The SDC sources the sign-off command's procedures for
``at_mean_arrival`` (``/opt/signoff/sdc.tcl``), so it is not complete without that file. The
netlist is meant for timing and simulation, and chip LVS needs one written from the database
with supply pins.

The register file
-----------------

The register file, ``fakeregfile_128x64``, is the kit's placeholder. It has a typical Liberty
view only, a behavioural model for simulation and no layout, so the chip must bring the real
macro's layout and views. The slice's constraints derate its typical arcs by 10% (late delays
and checks up, early delays down) at every corner, and each of the slice's Liberty views is
written with that typical view loaded. The figures that rest on it are therefore estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Slice setup at SS, hold at FF
     - +23.6 ps, +8.2 ps
     - slice-signoff-2760590
   * - The slice's Liberty views, and the top's setup at SS and hold at FF timed through them
     - +17.4 ps, +19.5 ps
     - top-signoff-2760590
   * - Flat timing across both levels, setup at SS and hold at FF
     - +15.3 ps, +8.4 ps
     - check-flat_timing on 2760590
   * - Slice power on the workload at TT
     - 100.9 mW, 85.8 mW of it the register files' stated figure
     - slice-signoff-2760590
   * - Slice static drop, VDD and VSS, and the sum of both levels
     - 1.06%, 0.84%, 1.68%
     - slice-signoff-2760590, check-ir_drop_sum
   * - Read data of a lane's macro about 240 ps after the edge
     - a planning figure (Sunyani-HAC specification, "Slice: merge lane")
     -

DRC and LVS take the register file as a black box at its LEF pins, so they say nothing about
its inside.

Revision A1
-----------

A1 changes metal above M1 alone and uses cells that A0 already places. No instance is
added, moved or resized, and the clock tree is not touched, so A1 has A0's outline, pins,
supply grid and all masks through M1. Each of the two changes uses at most 30 spare gates at
its level:

* In each lane of each slice, a merge write-back takes the lane's write port ahead of a
  declaration while the lane's ingress queue holds three or more results (entry 2 of the
  queue valid). Declarations go first otherwise, as in A0. A0 gates that bit with a register
  that holds 0, and A1 moves the register's one load in each lane onto the bit's own
  register, so this change uses no spare cell.
* In the top, ``STATUS`` bit 6 (``TARGET_FLUSHING``) becomes a sticky flag that is set when
  a raster beat is offered for a new tile while that tile's buffer is still flushing.

The Sunyani-HAC specification ("Revision A1") describes both changes, and the Interface
document ("Revision A1") gives them at the ports and registers. The table sums up what the chip
sees.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - A1
   * - Ports, pins, LEF
     -
     - the same as A0
   * - A declaration and a merge for one lane's write port in one cycle
     - the declaration writes first
     - the merge writes first while three or more results wait in that lane's ingress
       queue, the declaration otherwise
   * - ``rast_ready``
     - declarations always win the write port, and the declaration credits do not hold the
       raster port
     - a lane's declaration queue fills beyond its first entry while its declarations wait,
       and the top's declaration credits then hold ``rast_ready`` low
   * - ``STATUS`` bit 6
     - reserved, reads 0
     - ``TARGET_FLUSHING``, sticky, set when a raster beat waits for a tile buffer that is
       still flushing, cleared by writing 1 with ``axi_wstrb[0]`` set, at the time that the
       Interface gives ("Revision A1"). A set in the cycle of a clear wins
   * - ``axi_wdata[6]``
     - not read
     - clears ``STATUS`` bit 6
   * - Resets and bit 6
     -
     - ``cfg_rst_n`` alone clears bit 6, and a condition that arrives while the
       configuration block is in reset is lost. ``core_rst_n`` alone clears the core side's
       hold of the condition but not bit 6
   * - ``ID``
     - 0x4843_0501
     - the same, because the ID is not one of the two changes. Software cannot tell the
       revisions apart by it
   * - Scan chains
     - eight, as above
     - the same chains, because the two new flops of the flag are spare flops already on
       them. Test patterns must be made again for A1's logic

The constraints are those of A0. The flag's new paths are ordinary single-cycle ones:
``cfg_clk_en`` and the decoder's term into the core side's hold register, that register into
bit 6 on an edge that both clocks share, and ``axi_wdata[6]`` into bit 6 under the AXI4-Lite
budget. All views of A1 are written again from A1's database.

Figures of A1
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Run that gives it
   * - Spare gates used by the change, of 30
     - 0
     - 15 (3 scan flops, 6 BUFx2, 3 AO22x1, 2 NOR2x1, 1 INVx1)
     - ``make a1-spares`` on 2760590
   * - Spare cells left after A1, of each kind
     - 81 of each of the nine kinds
     - SDFHx1 101, AO22x1 89, AOI22x1 92, BUFx2 86, INVx1 91, NAND2x1 92, NOR2x1 90,
       OAI22x1 92, XOR2x1 92
     - ``make a1-spares`` on 2760590
   * - Setup slack at SS, hold slack at FF
     - +23.6 ps, +8.2 ps
     - +17.0 ps, +19.2 ps
     - slice-a1-signoff-2760590, top-a1-signoff-2760590
   * - Drawn layers through M1 against A0
     - no difference (18 layers)
     - no difference (19 layers)
     - ``make a1-frozen-layers`` on 2760590
   * - Hand-off views
     - written from A1's databases
     - written from A1's databases
     - ``make handoff``

Open points
-----------

* Only A0's slice is signed off; the other three configurations are OPEN
  (``signoff/pending`` and the verdicts above). Release 1.3 (450f473), on the layouts of
  2760590, is signed off for A0's slice only, as releases 1.0 to 1.2 were, and those came
  before the tag change of 7ba0c98.
* The top's drop check draws each slice's current at the slice's centre (a fault of the
  command); the project's checks read 0.62% for the top's own cells and 1.68% summed.
  No flat or dynamic drop analysis was run ("Power").
* Sign-off's DRC of the top covered part of the die's windows, so the chip's DRC must take
  the block in full.
