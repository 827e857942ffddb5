slice-signoff-1: first whole sign-off run of the slice
=====================================================

The slice now has a finishing stage (``make slice-final``) that fills the rows,
checks placement and design rules again, writes the final database, DEF,
netlist and SPEF, and streams the GDS with the register files as empty cells.
The first whole sign-off run on that layout (``signoff run
signoff/hac_slice.toml -j 4``) took 41 minutes of wall time. Its largest
process used 5.2 GB, and the machine never had more than 13 GB in use,
other work included. The verdict was::

  FAIL  structure    5 of 6 items passed, 73 s
          fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": result_data[112], result_data[119], result_data[152], result_data[159], result_data[32] and 3 more
  FAIL  electrical   12 of 13 items passed, 861 s
          fail port_buffers: 9 ports meet logic with no buffer or pad between: decl_valid, result_valid[0], result_valid[1], result_valid[2], result_valid[3] and 4 more
  FAIL  mutants      1 of 2 items passed, 2478 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for hac_slice: run once with --record, and commit it
  SIGNOFF FAIL hac_slice (not signed off): 24 passed; failed: mutants, structure, electrical, record

Every other check passed, among them equiv, rtl, lvs, drc, routing, slack, clocks,
ir and crossings. Note that a make of the top rebuilt the slice's stages from
placement about 30 minutes into the run, with the input buffers described
below already in the work tree. The checks that had read the layout by then
judged the earlier one (the electrical failure shows it), but the run's list of
inputs gives the hash of the later DEF. The figures of the whole run below are
therefore of the layout without input buffers.

Unread inputs
-------------

The eight bits are bit 32 (the distance's sign) and bit 39 (reserved) of each of
the four 40-bit results. The interface specification says that the slice
ignores both, so they are listed under ``[[allow]]`` with that reason. The
structure check then passed.

Port buffers
------------

Sign-off wants a buffer at every input that switches. Ten inputs met logic
directly: the valid bits and ``ret_credit`` feed the AND gate of a synchronous
reset, ``rst_n`` an inverter and ``slice_id`` the compare logic. Sign-off
counted nine of them. The placement stage now puts a ``BUFx4_ASAP7_75t_R`` on
each input whose loads are not all buffers or flops, and marks it
``dont_touch``, before repair (``buffer_inputs_into_logic`` in
``flow/lib/pins.tcl``). Inputs that go straight into flops needed nothing.

Wires in the flow's own timing
------------------------------

The route stage's report and the views for the top were both timed without any
wire delay, because the extraction was never handed to the timer. The route
stage's figure of +14.2 ps (slice-route-7) was therefore an estimate from global
routing, and the slice's Liberty models had no wires in them. Both now take the
extraction. The final stage writes the SPEF and reads it back.

Results
-------

The layout was rebuilt from placement with the input buffers, and the failed
checks with those on which the layout bears were run again (``--only
structure,electrical,slack,clocks,routing,lvs``). All six passed, in 22 minutes
with at most 5.3 GB in one process::

  PASS  structure    7 of 7 items passed, 42 s
  PASS  lvs          7 of 7 items passed, 97 s
  PASS  routing      6 of 6 items passed, 270 s
  PASS  electrical   13 of 13 items passed, 343 s
  PASS  slack        36 of 36 items passed, 343 s
  PASS  clocks       10 of 10 items passed, 1334 s
  figures: wire_length_um=1.9784e+05 period_ns=0.833 setup_slack_ns=0.016686 hold_slack_ns=0.009742

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - structure, unread inputs not listed
     - 8
     - 0
   * - electrical, ports without a buffer
     - 9
     - 0
   * - Flow setup / hold WNS, routed and extracted (ps)
     - 22.7 / 9.7
     - 11.6 / 9.6
   * - Sign-off setup / hold slack (ps)
     - 30.0 / 9.4
     - 16.7 / 9.7
   * - Clock slew at TT, skew, port registers from the mean (ps)
     - 25, 9, 5
     - 26, 9, 5
   * - Utilization
     - 61.9%
     - 61.8%
   * - Router violations, final rule check
     - 0, 0
     - 0, 0
   * - Equivalence of the final netlist with the RTL
     - equivalent
     - equivalent

::

  final: utilization 61.8 %, setup wns 11.6 ps, tns 0.0 ps, hold wns 9.6 ps
  final checks: 0 rule markers

The other figures of the whole run were: IR drop 0.66% (limit 1.5%), no SLVT
cell, 81 mW at the workload, and 19,923 markers of the deck in rules that stock
blocks also break, which sign-off does not judge.

The equivalence check (``make slice-equiv``) proved the final netlist equal to
the RTL in 15 s, with ``scan_en`` held low and ``scan_out`` left out. With paired
registers it ended with no answer, because the spare flops have no partner in
the RTL. A copy of the netlist with one ``NAND2x1`` turned into a ``NOR2x1`` was
found not equivalent (exit 1).

The finishing stage's own checks were seen to fail on bad input. Given the
report of an earlier trial route with 18 markers, the rule check stopped with
``final checks failed: 18 rule markers``. Without the LVT cell layouts, the GDS
merge listed the cells that had none, exited with 1 and wrote no GDS.

Still open
----------

The mutants check stays open in ``signoff/pending``: 25 of 30 mutants were
caught (83.3%, at least 85% needed, 80% of the control mutants). The survivors
are a stuck bit of the odd declaration mask in lane 2's declaration queue, the
tile RAM's write clock inverted, an inverted compare of the scoreboard's done
index, a stuck bit of the declared-after compare and of the head-tag compare in
the merge lane, and, among the control mutants, the stale-tag drop and the load
condition of lane 3's declaration queue. They need sharper bench tests. The
record check is open until a whole run on the final layout is recorded.

Not checked in this round: the checks of the whole run that the rebuilt layout
could move but that were not run again (drc, power, ir, gatesim, equiv and rtl
at sign-off), and the shift mode in the equivalence check. The router warns that
the stacked register files in each column abut with pins or obstructions close
together. Sign-off's routing, drc and lvs passed on them.
