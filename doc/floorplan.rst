Slice floorplan
===============

The slice, ``hac_slice``, is a hardened block of 99.9 x 105.03 um (core 99.792 x
104.49 um, with one site column and one row of margin on each side). Its eight
register files stand in four columns against the south edge, one column a lane,
and all of its pins are on the north edge, which faces the spine in the top's
south row. The top places the north-row copies MX, so their pins face south onto
the same spine. The scripts are in ``flow/hac_slice``, the common procedures in
``flow/lib`` and the constraints in ``constraints/hac_slice.sdc``.

Outline
-------

The synthesis of the complete slice RTL gives 23,779 cells, 4,873 of them
flops, and the 8 register files. It uses RVT and LVT cells of the slow corner
(20,723 RVT and 3,048 LVT, no SLVT), well clear of the 28% SLVT limit. From it we
estimated the placed cell area and added 10% for the clock tree and repair:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells from synthesis
     - 3,428
   * - Scan flops in place of plain flops (4,873 x 0.073)
     - 355
   * - Taps and end caps
     - 54
   * - Tie cells, one for each tied pin (581, mostly the write masks)
     - 25
   * - Buffers and sizing in placement
     - 140
   * - Spare clusters (64)
     - 83
   * - Placed cell area
     - 4,091
   * - Growth to the routed slice, 10%
     - 409
   * - Register files, 8 x 8.36 x 33.6 um
     - 2,247
   * - Total on the routed slice
     - 6,747
   * - Core at 62% utilization
     - 10,882

The first routed slice on that core (101.952 x 106.92 um) grew only 2.5% from
placement to routing (4,091 to 4,193 um2), because timing was met at placement
and the repair after the clock tree was small. It ended at 59.1%. We then derived
the core again from the routed cell area: (4,193 + 2,247) / 0.62 = 10,387 um2.
A core of 99.792 x 104.22 um routed at 62.1% once the register files' checks were
derated late only (slightly more hold repair), so the core got one more row. The
chosen core of 99.792 x 104.49 um (10,427 um2) routes at 61.8% with the input
buffers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Utilization
   * - Placed
     - 4,084
     - 60.7%
   * - Clock tree and repair
     - 4,148
     - 61.3%
   * - Routed
     - 4,199
     - 61.8%

A change of the RTL that adds cells, or a repair that grows the slice by more
than this run did, takes it over 62%, and the outline must then be derived again.

The width follows from the macro columns: four columns of 8.36 um and two valleys
of 33.09 um make 99.792 um. The height is two macros (67.2 um) and a band of about
37.3 um along the north edge. With this slice the top's rule for its outline gives
a die of about 424 x 285 um.

Macro arrangement
-----------------

.. list-table::
   :header-rows: 1

   * - Column
     - Lane
     - Orientation
     - West edge (um, core)
     - Pins face
   * - 0
     - 0
     - MY
     - 0.012
     - east, into valley A
   * - 1
     - 1
     - R0
     - 41.464
     - west, into valley A
   * - 2
     - 2
     - MY
     - 49.980 (0.156 um from column 1)
     - east, into valley B
   * - 3
     - 3
     - R0
     - 91.432 (flush with the core edge)
     - west, into valley B

Buffer 0 of each lane is the lower macro and buffer 1 the upper. All pins of the
register file are on one edge (M4), and each lane's read data, write data and
merge loop sit between its own two macros and the next lane's, so each valley of
33 um holds the logic of two lanes. Columns 1 and 2 stand back to back because
their pinless edges need no room between them. The floorplan script finds the
macros by master name and takes lane and buffer from the instance name, so the
arrangement follows the RTL if the lane count changes.

The columns are not exactly flush or abutting, for a reason of routing. The
register file's pins are 24 nm wide and end 24 nm short of the macro's own M4
rails, and the M3 and M5 tracks meet them in a pattern that repeats every 0.144
um. The router reaches a mirrored pin cleanly only where it meets the tracks as
an R0 pin does. Column 0 therefore stands 12 nm from the core edge, column 2 a
whole number of 0.144 um steps east of column 0, and column 1 a whole number of
steps west of column 3. Placed flush, the mirrored columns left over 1,200 router
violations at their pins.

The band along the north edge holds the input registers, the ingress queues, the
declaration queues, the scoreboard, the reducer and the return stage. Placement
is free within the core, and these units settle in the band because their pins
and most of their connections are there.

Rows are cut 1.5 um to the sides and 1.08 um above and below each macro, which
is the keep-out. Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 um in a
checkerboard and at the ends of every row piece, including the rows beside the
macros.

Pins
----

The 365 signal pins are on the north edge, on M3 and M5. Their order along the
edge follows a first global placement, so each pin sits above the logic that it
feeds. The supply pins are the M6 straps, which run from the west to the east
die edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54 per net
     - cell supply
   * - M5
     - vertical straps over the core
     - 0.12
     - 5.4 per pair
     - join the rails to M6
   * - M5
     - vertical straps over each macro
     - 0.12
     - 2.16 per pair
     - reach the macros' M4 rails
   * - M6
     - horizontal straps
     - 0.288
     - 5.4 per pair
     - the slice's supply pins

The top joins its M7 straps to the slice's M6 straps. The macro grids leave a
halo of 0.2 um, inside the row keep-out, so the core's M5 straps still reach the
first rail beside each macro. The slice's share of the static drop is 1.5% per
rail at 2 mW a register file. The drop found at sign-off is given under Timing.

Scan and spare cells
--------------------

After the floorplan, every flop is replaced by the scan flop of the same size and
flavour (``DFFHQNx1`` by ``SDFHx1``), with its scan enable on ``scan_en``. The
kit's scan flop has only an inverted output, so the chain inverts at every stage.
After global placement one chain is stitched by location from ``scan_in`` through
all 4,937 scan flops (the spare flops included) to ``scan_out``. The west half of
the core is swept in horizontal strips of 10 um from north to south and the east
half from south to north, so both ends are near the pins and no hop crosses more
than the two centre columns. ``scan_out`` gets a buffer of its own, because the
last flop already drives its functional net. A flop named as a synchronizer's
first stage is never the last in the chain (the slice has none).

Spare cells are 2% of the slice's instances, in 64 clusters on an 8 x 8 grid of
12.5 x 13.1 um pitch. A grid point that falls on a macro or its keep-out moves
sideways into the nearest valley. Each cluster has ``NAND2x1``, ``NOR2x1``,
``INVx1``, ``AO22x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``BUFx2`` and one
``SDFHx1``, and a ``TIELOx1`` that holds their inputs. Signals are routed from M2
upwards, so the ties carry no M1 wiring and a metal-only change can take a spare
input without touching M1. The spare flop sits on the clock net before clock tree
synthesis, which puts it on the nearest leaf, and it is part of the scan chain.
Gates and ties are ``dont_touch``. The flops are not, because the clock tree
builder refuses a fixed sink. Every cell of the placed slice is within 15 um of a
cluster.

Port budgets
------------

The slice registers every input before any logic and drives most outputs from
registers. The budgets therefore leave most of the cycle to the top, whose
paths cross up to about 400 um of spine. All delays count from the mean clock
arrival at the slice's registers, at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (ps, max / min)
     - Output delay (ps, max / min)
   * - ``result_valid``, ``result_data``, ``decl_valid``, ``decl_data``, ``ret_credit``, ``rst_n``, ``scan_in``
     - 380 / 40
     -
   * - ``slice_id``
     - 50 / 0
     -
   * - ``scan_en``
     - 380 / 40, held by case analysis
     -
   * - ``lane_credit``, ``decl_credit``, ``ret_*``, ``err_*``, ``scan_out``
     -
     - 380 / 0

An input comes from a top register about 126 ps after the clock (120 ps into a
long wire, derated 5%), and four buffered hops of about 100 um of spine take about
55 ps each, so it reaches the slice's pin at about 346 ps. We give 380 ps, which
leaves the slice 833 - 380 - 25 = 428 ps to its first register. The minimum of 40
ps is a fast-corner clock-to-output and one short wire. An output must reach a
top register across the same spine (about 220 ps), through the credit counter or
error sum there (about 100 ps) and its setup time (35 ps derated), so the top
needs about 355 ps and gets 380. The slice then has 428 ps from its register to
the pin. ``slice_id`` is tied at the top next to the pins and never switches, so
it gets the budget of a short wire.
``scan_en`` is held at 0 in the functional mode and at 1 in the shift mode, which
runs at 10 ns. Every input, the clock included, is driven by
``BUFx4_ASAP7_75t_R``, every output drives 4 fF, and outputs must switch within
80 ps because each one starts a spine wire.

Timing
------

All figures are at SS in the functional mode, with 25 ps of setup uncertainty,
5% derates on cells and wires and 10% on the register files, and scan flops in
place. Hold is at SS and FF with 8 ps of uncertainty. The register files have a
typical view only, so every figure that involves them is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clocks
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Placed
     - ideal
     - 21.9
     - 33.0 (SS only)
   * - Clock tree
     - propagated, 9 ps skew
     - 19.9
     - 7.1
   * - Routed, extracted
     - propagated
     - 11.6
     - 9.6
   * - Sign-off (SS, FF)
     - propagated
     - 16.7
     - 9.7

The routed and sign-off rows are of the slice with input buffers (see below).
The flow's figures are on the extracted wires of the routed slice, with both
corners loaded in one session, and came out 5 to 8 ps below sign-off's for
setup on the last two layouts. The routed slice has no router violations and no wire on M1, and no
cell is SLVT. The worst routed path in the flow is in the reducer, from
``u_reducer.stage[4][16]`` to ``u_reducer.ret_data[22]``. At sign-off the
clock reaches the registers 207 ps after the pin at SS (111 ps at FF), with
9 ps of skew and 26 ps of slew at the clock pins at TT (the limit is 60 ps), and
the registers on port paths lie within 5 ps of the mean arrival (the limit is
30 ps).

Every input that meets logic before its first register (``decl_valid``,
``result_valid``, ``ret_credit``, ``rst_n`` and ``slice_id``) gets a
``BUFx4_ASAP7_75t_R`` of its own at placement, because sign-off wants a buffer
at each switching port. The buffers are ``dont_touch``, so that repair keeps
them. Inputs that go straight into flops or buffers need none.

The static drop at the first sign-off run was 0.66% (4.6 mV) per rail at 2 mW a register file,
against the slice's share of 1.5%, with the supplies fed at the 20 M6 pin
shapes of each net.

Finishing
---------

The finishing stage (``make slice-final``, ``flow/hac_slice/final.tcl``) starts
from the routed database. It fills every row with filler and decap cells of both
flavours, joins them to the supplies, and then checks the result: legal placement
and a fresh run of the router's rule check, because the decap cells' metal is
placed after the router's own count. Any fault stops the stage.
The database and the DEF are written before extraction, which would otherwise
drop the router's patches. The placement check of the placed slice then runs again
on the final DEF.

.. list-table::
   :header-rows: 1

   * - File (``build/hac_slice/``)
     - Contents
   * - ``final.odb``, ``final.def``
     - the filled, routed slice
   * - ``final.v``
     - the netlist, without fill, decap and tap cells
   * - ``final.spef``
     - parasitics of the final layout. The platform has one set of extraction
       rules, so the same file serves the slow and the fast corner
   * - ``final.gds``
     - the layout, with the cells' layouts merged in
   * - ``final.check``
     - the placement check on the final DEF
   * - ``images/hac_slice.png``
     - a picture of the final layout
   * - ``reports/final.rpt``, ``reports/final_drc.rpt``
     - timing at both corners on the extracted wires, and the rule check

The GDS is streamed by KLayout from the final DEF, with the platform's LEF/DEF
layer map, and the RVT and LVT cell layouts are copied into the cells that the
DEF places. The LEF files are passed by absolute path, because the platform's
technology file names them relative to the DEF's folder, and a LEF that is not
found only warns and leaves the vias out. The register file has no layout in the
platform, so ``fakeregfile_128x64`` stays an empty cell in the GDS, which
sign-off takes as a black box at its LEF pins. Any other cell without a layout
stops the merge. The top streams its own DEF through the same procedure
(``stream_gds`` in ``flow/flow.mk``, ``flow/lib/stream_gds.py``), with the
slice's abstract and ``final.gds`` as extra inputs.

The final netlist is proved equal to the RTL by ``make slice-equiv``, in the
functional mode with ``scan_en`` held low. ``scan_out`` is left out of that
comparison, because the RTL ties it low. Tool details are in the tools' notes (Tools).

Views for the top
-----------------

The top sees the slice through an abstract (``hac_slice.lef``) and one Liberty
model for each corner (``hac_slice_slow.lib``, ``hac_slice_fast.lib``), written
from the routed slice. Each model is written in a session that has only its own
corner's libraries loaded, because with both loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The constraints are read with
``SDC_NO_DRIVERS`` set, so the port drivers stay out of the models' arcs. The
extraction is handed to the timer before the models are written, so that the
arcs include the wires. At SS a registered output
such as ``ret_valid`` leaves about 344 ps after the clock at the slice's pin, and
at FF about 172 ps, clock tree included, at the smallest load of the tables.

