Slice floorplan
===============

The slice, ``hac_slice``, is a hardened block of 110.268 x 117.18 um at five
lights (core 110.16 x 116.64 um, with one site column and one row of margin on
each side). Its ten register files stand in five columns against the south edge,
one column a lane, and all of its pins are on the north edge, which faces the
spine in the top's south row. The top places the north-row copies MX, so their
pins face south onto the same spine. The scripts are in ``flow/hac_slice``, the
common procedures in ``flow/lib`` and the constraints in
``constraints/hac_slice.sdc``.

The floorplan script counts the macro columns in the netlist and takes the
outline for that count from a table in ``flow/hac_slice/setup.tcl``. Four lights
keep the earlier outline of 99.792 x 104.49 um (die 99.9 x 105.03 um), whose
derivation and figures are in the run records slice-place-1 to slice-signoff-1.

Outline
-------

The synthesis of the slice at five lights (slice5-place-1) gives 28,535 cells,
5,868 of them flops, and the 10 register files. It uses RVT and LVT cells of the
slow corner (24,755 RVT and 3,780 LVT, no SLVT). We scaled its cell area by the
growth that the four-light slice showed from synthesis to routing:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells from synthesis, four lights (slice-signoff-1)
     - 3,428
   * - Routed cells, taps, tree and repair, four lights (slice-signoff-1)
     - 4,199
   * - Standard cells from synthesis, five lights (slice5-place-1)
     - 4,146
   * - Routed cell area, 4,146 x 4,199 / 3,428
     - 5,078
   * - Register files, 10 x 8.36 x 33.6 um
     - 2,809
   * - Total on the routed slice
     - 7,887
   * - Core at 62% utilization
     - 12,722

The shape comes from the top. With four slices across, 8.1 um channels and the
75.06 um spine, a slice of width w and height h gives a top of about (4w + 24)
x (2h + 75) um, and the top must stay near 1.5:1. Keeping the four-light height
would have needed a core of 121.8 x 104.49 um and a top of about 512 x 285 um
(1.8:1). We kept the width a multiple of 0.432 um, so that a column flush with
the east edge meets the tracks as at four lights, and chose a core of 110.16 x
115.56 um (12,730 um2). It routed at 62.1% (slice5-route-1), because the routed
cells took 5,096 um2, 0.4% over the estimate, and the placement check allows
62.0%. The core then got two more rows, (5,096 + 2,809) / 0.62 = 12,750 um2 at
least, which gave 110.16 x 116.10 um (12,790 um2). On the RTL of five lights
(slice5-route-3, commit ae8332a and later) the spare cells came to 1.96% of the
routed cells, under the 2% that they must reach, and a placement aiming at 2.1%
took the slice to 62.1%. Two more rows give the present 110.16 x 116.64 um
(12,849 um2):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Cell area (um2)
     - Utilization
   * - Placed
     - slice5-place-3
     - 4,934
     - 60.8% of 12,730 um2
   * - Clock tree and repair
     - slice5-place-3
     - 5,025
     - 61.5% of 12,730 um2
   * - Routed
     - slice5-route-1
     - 5,096
     - 62.1% of 12,730 um2
   * - Routed
     - slice5-route-2
     - 5,118
     - 62.0% of 12,790 um2
   * - Routed, RTL of five lights, spares at 2.1%
     - slice5-route-4
     - 5,140
     - 61.9% of 12,849 um2

With this slice the top's rule for its outline gives a column step of 118.368
um, a die of 467.1 x 309.42 um (with 0.864 um at either end) and an aspect ratio
of 1.51:1. A change of the RTL
that adds cells, or a repair that grows the slice by more than these runs did,
takes it over 62%, and the outline must then be derived again.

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
     - 35.704
     - west, into valley A
   * - 2
     - 2
     - MY
     - 44.220 (0.156 um from column 1)
     - east, into valley B
   * - 3
     - 3
     - R0
     - 79.768
     - west, into valley B
   * - 4
     - 4
     - R0
     - 101.800 (flush with the core edge)
     - west, into valley C

Buffer 0 of each lane is the lower macro and buffer 1 the upper. All pins of the
register file are on its west edge (M4), read data in the lowest 9 um, then
write data, addresses, the tied write masks and the enables. A lane's merge loop
reads and writes both of its macros, so the two stand in one column and the
lane's logic lies along their pins. Columns pair up from the west, MY then R0,
so that each pair turns its pins into one valley that holds two lanes, and the
pairs stand back to back because their pinless edges need no room between them.
With five lanes the last column has no partner. It stands R0 and flush with the
east core edge, where its pins meet the tracks as every R0 column's do, and
faces a valley of its own. Every lane gets the same share of the free width,
(110.16 - 5 x 8.36) / 5 = 13.67 um, so valleys A and B are about 27.3 um wide
and valley C 13.7 um. The floorplan script finds the macros by master name,
takes lane and buffer from the instance name and applies the same rule to any
lane count. At four lights it gives the earlier columns.

The columns are not exactly flush or abutting, for a reason of routing. The
register file's pins are 24 nm wide and end 24 nm short of the macro's own M4
rails, and the M3 and M5 tracks meet them in a pattern that repeats every 0.144
um. The router reaches a mirrored pin cleanly only where it meets the tracks as
an R0 pin does. Column 0 therefore stands 12 nm from the core edge, column 2 a
whole number of 0.144 um steps east of column 0, and columns 1 and 3 a whole
number of steps west of column 4. Placed flush, the mirrored columns of the
four-light slice left over 1,200 router violations at their pins
(slice-route-1).

The band of about 48.9 um along the north edge holds the input registers, the
lane queues, the declaration queues, the scoreboard and the return stage.
Placement is free within the core, and these units settle in the band because
their pins and most of their connections are there. The reducer is the
exception. It captures the 56-bit record of every lane from the macros' read
data and settles low in valley B, next to the read-data pins (slice5-place-1).

Over the macros the only layer that runs east to west is M6, because the
register file blocks M1 to M4. The records of lanes 0 and 1 therefore cross the
back-to-back columns 1 and 2 on M6, between about 15 and 30 um above the south
edge, and this is the slice's tightest spot. In slice5-place-1 a global route of
the placed slice left two gcells over capacity by one track, both at the west
edge of column 1. A spare cluster had been split across columns 1 and 2 there,
and the scan chain swept over the pair in every strip of its west half.
Clusters now stay whole on one side of a macro, the chain's halves meet in the
middle of column 2, and placement is routability-driven. After that the spot
still reads 100 to 102% of what detailed routing can fill, with one gcell over
by one track in some runs, and the router finishes it without a violation
(slice5-place-2, slice5-place-3, slice5-route-1).

Rows are cut 1.5 um to the sides and 1.08 um above and below each macro, which
is the keep-out. Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 um in a
checkerboard and at the ends of every row piece, including the rows beside the
macros.

Pins
----

The 370 signal pins (five lights) are on the north edge, on M3 and M5. Their order along the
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
rail, judged with each register file at its Liberty power plus the 2 mW that the
limits add for its array. The drop found at sign-off is given under Timing.

Scan and spare cells
--------------------

After the floorplan, every flop is replaced by the scan flop of the same size and
flavour (``DFFHQNx1`` by ``SDFHx1``), with its scan enable on ``scan_en``. The
kit's scan flop has only an inverted output, so the chain inverts at every stage.
After global placement one chain is stitched by location from ``scan_in`` through
all 5,940 scan flops (the spare flops included, slice5-place-3) to
``scan_out``. The west half of the core is swept in horizontal strips of 10 um
from north to south and the east half from south to north, so both ends are near
the pins. The halves meet in the middle of the macro column nearest the core's
centre (column 2), so that no strip sweeps over the back-to-back columns 1 and 2. ``scan_out`` gets a buffer of its own, because the
last flop already drives its functional net. A flop named as a synchronizer's
first stage is never the last in the chain (the slice has none).

Spare cells are 2% of the slice's instances, in 72 clusters on an 8 x 9 grid of
13.8 x 12.9 um pitch (slice5-place-3). A grid point that falls on a macro or its
keep-out moves sideways into the nearest valley, far enough that the whole
cluster stays on that side, because a cluster split across a macro pair ties
its gates over the pair on M6. Each cluster has ``NAND2x1``, ``NOR2x1``,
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
   * - ``result_valid``, ``result_data``, ``tile_tag``, ``decl_valid``, ``decl_data``, ``ret_credit``,
       ``rst_n``, ``scan_in``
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

At five lights the flow's figures are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Placed, ideal clocks
     - slice5-place-3
     - -18.7
     - 33.1 (SS only)
   * - Clock tree, 11 ps skew
     - slice5-place-3
     - 4.6
     - 8.0
   * - Routed, extracted (SS / FF)
     - slice5-route-1
     - 17.1 / 223.1
     - 25.5 / 10.4
   * - Routed, extracted (SS / FF)
     - slice5-route-2
     - 12.6 / not taken
     - not taken / 10.0

The worst placed paths run from the reducer's ``pixel_valid`` through the
release grant and the merge lanes' stall to the lane queues' entries. After the
clock tree they are the merge loops, from a lane's ``e2_record`` through the
adder to the write data of its register files. The five-light sign-off runs are
recorded in the runs (signoff5-1 and later).

The figures at four lights (slice-signoff-1) are:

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

The static drop at the first sign-off run was 0.66% (4.6 mV) per rail, with each register file
at its Liberty power plus 2 mW,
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

