Top clock tree and routing on the real slice views
==================================================

This run takes the placement of top-place-1 through the clock tree, routing and
the finishing stage to a merged GDS. Timing is from extracted parasitics of the
routed layout, in the functional mode, with the slices timed by their Liberty
views.

Clock tree
----------

The tree builder balances the slices' clock pins against the top's registers with
the insertion delay of the slice views, and clocks the pins about 200 ps early
(253 to 262 ps against a mean of 461.1 ps at SS). With the trial views it had left
250 ps between the west and the east registers, and here the registers of
``core_clk`` spread over 39.8 ps at SS. Setup repair now runs with
``-skip_last_gasp``, because its last step moves registers onto other leaves.

The tree builder also gave 37 spare flops leaves of their own or hung them on
leaves that clock only slices or clock gates. A spare flop there was clocked up to
150 ps before the mean, which an ECO could not use. Each such flop now moves to the
nearest leaf of its clock that drives a working register, and leaf buffers left
without a load are removed.

Port registers against the mean clock arrival, after routing:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Registers, earliest to latest (ps)
     - Worst port register off the mean (ps)
   * - ``core_clk``
     - SS
     - 461.1
     - 433.2 to 473.0
     - 15.9 (``u_texture_west.out_valid``)
   * - ``core_clk``
     - FF
     - 257.9
     - 237.7 to 268.4
     - 10.5
   * - ``cfg_clk``
     - SS
     - 458.1
     - 454.4 to 463.3
     - 5.2
   * - ``cfg_clk``
     - FF
     - 258.3
     - 255.0 to 261.1
     - 3.3

The limit is 30 ps. A first measurement with ``extract_parasitics`` but without
``-for_timing`` read 34 ps for ``u_texture_west.out_valid``. That run had left
every wire unannotated, and it is not a result.

Spares
------

The spare gates were first placed at their grid point and left to the legalizer,
which moved some of them up to 12.7 um away, and seven cells ended 15.46 um from
the nearest cluster. The gates and the tie of each cluster now stand side by side
in one row at the grid point and are fixed before legalizing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Legalized with the rest
     - Fixed in place, flops on working leaves
   * - Spare cells (ties left out), share
     - 768, 2.90%
     - 768, 2.53%
   * - Farthest logic cell from a cluster
     - 15.46 um
     - 14.01 um
   * - Spare flops on a leaf without working registers
     - 14
     - 0

The first column is on the first slice views, the second on the rewritten ones.

Scan chains and port buffers
----------------------------

The first whole sign-off run on this layout failed three items that the flow
then changed:

::

  fail macros: 8 of 2536 macro inputs differ from the synthesised netlist:
       g_slice[7].u_slice/scan_in, g_slice[6].u_slice/scan_in, ...
  fail port_buffers: 40 ports meet logic with no buffer or pad between:
       axi_araddr[10], axi_araddr[11], axi_araddr[2], ...
  fail unread_input: 33 unread inputs not listed under [[allow]]

The chains had run from ``scan_in[i]`` through the top's flops into slice i, which
rewires a macro input that the equivalence check compares, and which the list of
inserted ports cannot name. They now run from ``scan_in[i]`` into the slice as the
RTL has it, and from the slice's ``scan_out`` through the top's flops to
``scan_out[i]``, with a buffer of its own in front of the port. Synthesis had put
buffers between six slices' ``scan_out`` and their ports, and the stitching
removes them. A first try that left them in place gave six dangling buffers and
six ports with two drivers, both found by the structure check.

A buffer on every input (``buffer_ports``) left the result ports 5.8 ps short at the
routing stage, so the placement script now adds one only on inputs that still
drive logic after repair (347 of them). The 33 unread inputs are the two low
address bits and the AXI4-Lite data and strobe bits that no register holds, and
are listed with that reason. The routing stage repairs hold with 20 ps in hand
instead of 10.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - TNS at SS
     - Hold at SS
     - Hold at FF
   * - Clock tree (estimated wires)
     - -67.4 ps
     - -795.5 ps
     - +12.5 ps
     - +4.7 ps
   * - Routed and filled (extracted)
     - +9.3 ps
     - 0
     - +17.5 ps
     - -1.1 ps

The miss behind the tree is the path from ``flush_ready`` to the decoder's ready
register (see top-place-1), which the routing stage's repair closes. The two
hold misses at FF are the paths from ``scan_in[3]`` and ``scan_in[2]`` into their
slices (-1.1 and -1.0 ps by the views), which hold repair with 20 ps in hand did
not close after extraction. Global routing ended with no overflow (M4 35.2%,
M6 41.4%, M7 2.7%). The router left 0 violations, and the check after fill found
no rule marker. Every M7 wire runs north to south (2,926 segments on 1,563
nets).
The flow from synthesis to the merged GDS takes about three minutes with four
threads.

Flat timing
-----------

The flat timing check (``make check-flat_timing``) links the top's and the
slice's routed netlists with their own parasitics. On the first slice views it
missed where the levels meet:

::

  func SS  setup WNS  -80.3 ps  TNS -1164.7 ps   hold +1.9 ps
  func FF  setup WNS +168.4 ps                   hold -9.5 ps, TNS -335.6 ps

  Startpoint: g_slice[0].u_slice/u_reducer.ret_data[16]$_DFF_P_
  Endpoint: u_packer.g_queue[0].entry[16]$_SDFFE_PP0P_
   475.9  475.9   clock network delay (propagated)
   129.4  605.3 v g_slice[0].u_slice/u_reducer.ret_data[16]$_DFF_P_/QN
   116.7  721.9 ^ g_slice[0].u_slice/_24319_/Y (INVx1_ASAP7_75t_R)
    82.8  804.7 ^ g_slice[0].u_slice/rebuffer2318/Y (BUFx3_ASAP7_75t_R)
   ...
   -80.3   slack (VIOLATED)

Timed through the slice's view, the same path reached ``ret_data[16]`` at 559.9 ps
and met with +169.9 ps. Those views had been written from an earlier routing of
the slice than the database that the flat check read. Their clock tree path gave
155 ps at SS against about 217 ps in the slice's current tree, so the top's tree
clocked the slices too late for their own registers. Once the views were written
again from the slice's current database (clock tree path about 205 ps) and the top
was run again on them, the check passes:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS, stale views (ps)
     - Setup WNS, current views (ps)
     - Hold WNS, stale views (ps)
     - Hold WNS, current views (ps)
   * - func SS
     - -80.3
     - +9.8
     - +1.9
     - +20.3
   * - func FF
     - +168.4
     - +192.6
     - -9.5
     - +3.0
   * - shift SS
     - +358.7
     - +304.9
     - +1.9
     - +20.3
   * - shift FF
     - +378.8
     - +351.9
     - -9.5
     - +3.0

Flat timing reads hold at FF at +3.0 ps where the views read -1.1 ps on the
slices' scan inputs, so the views' hold arc on that pin is a few picoseconds
pessimistic.

The top's own timing by the views did not see the gap, so every change of the
slice's layout must be followed by new views and a new top run before the top's
figures mean anything.

Sign-off
--------

The early check on the final placement passed (SIGNOFF PARTIAL, no failure). The
whole run on the final layout, with DRC left out as advised for a top, had these
verdicts when this record was written:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, size, placement, structure, design, grid, equiv, crossings, macros,
       lvs, parasitics, corners, routing, power, bench, coverage, rtl
   * - FAIL
     - slack (cfg_rst_n to its synchronizer, -53.7 ps at SS in both modes),
       electrical (no buffer on cfg_rst_n), ir (1.11% on VDD and 1.19% on VSS
       against 1.0%, at the east edge)
   * - not finished
     - clocks, gatesim, mutants, levels, goals, faults, record

Each failure has a row in the pending list. The flow's own timer reads the
cfg_rst_n path at +366 ps, so the miss comes from how the pin's delay against the
generated ``cfg_clk`` is counted, which is not yet understood. The drop is worst
under the flush register, which now gathers at the east edge beside its port.

Not checked
-----------

DRC was not run. The last whole run had not finished clocks, gatesim, mutants,
levels, goals, faults and record. The path from ``flush_ready`` to the decoder's
ready register closes only at the routing stage.
