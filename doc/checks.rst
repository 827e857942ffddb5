Own checks
==========

The sign-off command judges most of the block. A few targets of the specification
lie outside it, and we hold them with short checks of our own: a scan shift
through every chain, a four-state run from reset, flat timing across both levels,
and the layout targets that the command does not measure (slice utilization,
channel width, SLVT share, spare cells and the sum of the two levels' IR drop).

Each check is a make target, ``check-NAME``, that writes ``build/checks/NAME.json``
with the fields ``key``, ``value``, ``limit`` and ``pass``, and ends non-zero on a
miss. A check that cannot run (a missing database, netlist, report or record, or a
crash of the tool) writes a record with ``pass`` false and a reason that starts
with "cannot run", and fails too. ``make -k checks`` runs them all. The checks
read what the flow has built and never start a flow stage. Netlists and
parasitics are written from each level's database into ``build/checks/views``
whenever the database is newer than them. The scripts are in ``scripts/``, the
testbenches in ``tests/four_state`` and ``tests/scan_shift``, and the
simulator's command line comes from ``tools/tools.mk``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Reads
     - Figure key
     - Limit
     - Seen to fail on
   * - ``four_state``
     - RTL of ``design.json``, the register-file model, the cell models of the
       testbench
     - ``four_state``, unknown control output samples
     - 0
     - A copy of the RTL whose port buffer (``hac_input_buffer``) no longer
       resets its count: 1,960 samples, the readies unknown from the 8th cycle
       after release. Both resets held for one cycle only gave 1,223.
   * - ``scan_shift_slice``
     - Slice netlist of the routed database (``SCAN_STAGE=place`` for the
       placed one)
     - ``scan_shift_slice``, broken chains
     - 0
     - A copy of the slice netlist with the 2,001st scan input tied to 0: the
       marker came out after 2,284 cycles and inverted.
   * - ``scan_shift_top``
     - Top netlist with the slice netlist under each of its eight instances
     - ``scan_shift_top``, broken chains
     - 0
     - A copy of the top netlist with one scan input tied to 1: chain 1 broke at
       5,470 cycles and the other seven passed.
   * - ``slice_utilization``
     - ``build/hac_slice/route.odb``
     - ``slice_utilization``, %
     - 61.0 to 63.0
     - The placed slice, at 60.71%.
   * - ``channel_width``
     - ``build/hac_top/route.odb``
     - ``channel_width``, widest channel in um
     - 12.0
     - A copy of the top with slice 2 moved 5 um east: 13.1 um.
   * - ``slvt_slice``, ``slvt_top``
     - Each level's routed database
     - ``slvt_slice``, ``slvt_top``, % of logic cells
     - 28.0
     - A copy of the routed slice with 18,940 gates swapped to SLVT: 69.46%.
   * - ``spares_slice``, ``spares_top``
     - Each level's routed database
     - ``spares_slice``, ``spares_top``, share in % and the farthest cell in um
     - at least 2.0, at most 15.0
     - The routed top. In one database the clusters had been pushed out of the
       unit regions, so 15,429 cells lay out of reach and 46 spare flops had
       clock leaves of their own. In the next, 4 cells lay up to 15.34 um from a
       cluster and 14 flops were still on leaves of their own.
   * - ``ir_drop_sum``
     - ``build/signoff/hac_slice/report.json`` and ``hac_top/report.json``
     - ``ir_drop_sum``, %
     - 2.5
     - Reports of 1.5% and 1.2%: 2.7%.
   * - ``flat_timing``
     - Both levels' routed databases, ``constraints/hac_top.sdc``
     - ``flat_timing``, worst setup or hold slack in ps over the modes and
       corners
     - 0
     - The top routed against an estimated slice abstract, with the routed slice
       linked under it: -317.8 ps. With no routed top it cannot run.

Four-state run
--------------

The testbench starts ``hac_top`` from X, with no initial value in the design.
``core_clk`` runs at 833 ps and ``cfg_clk_en`` alternates from time 0. Both reset
pins are low from the start for their minimum lengths, 16 ``core_clk`` cycles and
8 ``cfg_clk`` cycles, and are then released. Every input is idle and known. The
control outputs (every ready and valid, ``flush_last``, ``axi_bresp`` and
``axi_rresp``) are sampled in the middle of each of the 400 cycles after the
release, and ``tex_out_valid`` also from the third cycle of the reset on, because
its flops have no reset. The design's own assertions are off until the release,
since they do not hold in an unknown start state.

Scan shift
----------

The netlists run without timing, with the kit's cell models, at 100 MHz and with
``scan_en`` at 1. Each chain gets a 64-bit marker of its own and then zeros, so
only the marker's edges move through the netlist. Before the marker reaches the
end of a chain, the scan output is unknown, and the first known bit gives the
chain's length. The kit's scan flop has only an inverted output, so the marker
must come out inverted after an odd number of flops and unchanged after an even
number. The lengths must also add up to the number of flops in the netlists,
which catches a flop left off every chain. The kit models the RVT cells only, so
the LVT and SLVT cells get renamed copies of those models, written under
``build/checks`` at run time.

Layout figures
--------------

Utilization counts cells, taps and macros over the core, without fill and decap.
The tolerance of one point around 62% is the growth that the slice showed from
placement to routing (about 100 um2 of its 10,427 um2 core), so a rerun without a
change of floorplan stays inside it, while a change of the RTL or of repair that
calls for a new outline does not.

Channels are the gaps between neighbouring slices of one row. The spine between
the rows is not a channel.

The SLVT share counts logic cells, without fill, decap, taps and macros.

Spare cells are found by name (``spare_<site>_<kind>``, as the placement scripts
make them). The share counts spare gates and flops, without their tie cells,
over every logic cell of the level including the spares. The reach is measured
from the centre of every other logic cell to the centre of the nearest cluster's
gates. Each spare flop must share its clock net with a working register, and have
its scan input driven and its output feeding a scan input or a port.

IR drop
-------

Each level's share of the 2.5% drop (1.5% for the slice and 1.0% for the top) is
a limit of that level's sign-off configuration, so the sign-off command judges
it. This check only adds the two levels' worst drops, which may lie on
different rails, so the sum is pessimistic. A level whose report is missing or
has no drop figure fails it.

Flat timing
-----------

The top netlist is linked with the slice netlist under all eight instances, and
each slice's parasitics are read at its instance. Every mode (``func`` and
``shift``) is timed at SS and FF in a session of its own, with
``constraints/hac_top.sdc`` and propagated clocks. ASAP7 has one set of
extraction rules, so one extraction serves both corners. The register files'
derates of the slice's constraints are applied again, because the top's
constraints do not see the macros. Port budgets count from the mean clock
arrival over every register of the block, the slices' included, whereas sign-off
at the top counts only the top's own registers. Setup and hold WNS and TNS of
each run are kept in ``build/checks/flat_timing/MODE_CORNER.json``.
