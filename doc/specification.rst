Sunyani-HAC specification
=========================

Sunyani-HAC is the ray-query hit accumulator of one shader core. The ray unit returns
shadow-ray results out of order on four 40-bit ports. The raster stream declares, in order,
which samples of each pixel and light will come back. The block merges every result into the
record of its pixel and light, releases a pixel once every light has all of its expected
samples, reduces it to an 8-bit visibility and an FP16 mean blocker distance per light, and
flushes the tile to tile memory in raster order, two pixels a beat. What the ports and
registers show is given in the Interface document; this document describes
how the block is built to do it.

The block is built in ASAP7 at 1.2 GHz as a top level, ``hac_top``, with eight copies of one
hardened slice, ``hac_slice``. Slice s owns every column x with x mod 8 = s of the 32x32 tile,
so 128 pixels. It holds one merge lane per light, each with two 128x64 register-file macros, one
for each tile buffer. With ``LIGHTS`` = 5 a slice has 10 macros and the block 80.

Data flow
---------

A result enters at its port's two-entry input buffer on the west edge. The arbiter sends it
over the spine to all slices once its lane has a credit and its quad has been declared, and
slice x mod 8 takes it into the ingress queue of its light. The lane reads the pixel's record,
merges the result and writes the record back. The scoreboard marks a pixel and light done when
a write leaves R covering E. The release pointer of each slice walks its pixels in raster order;
the reducer reads a released pixel from every lane and returns one light's 24 bits a beat to the
packer, which pairs columns 2k and 2k + 1 into flush beats.

The raster decoder registers each beat, sends it to the two slices that own the quad's columns,
and sends a tile's last beat to all eight, which then treat their undeclared pixels as declared
with empty masks. With five lights a quad comes as two beats, group 0 for lights 0 to 3 and
group 1 for light 4. The decoder pairs them and sends both, and the owning slices declare the
quad to all five lanes when the group 1 beat arrives.

Slice interface
---------------

The slice's ports all face the spine. ``rst_n`` is synchronous and comes from the top's reset
controller through one register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 1, 1
     - The slice's scan chain. ``scan_out`` is 0 in the RTL
   * - ``slice_id``
     - in
     - 3
     - Tied at the top to the slice's number
   * - ``result_valid``, ``result_data``
     - in
     - 4, 160
     - The four results sent in this cycle, result i in bits 40i + 39 to 40i. The slice takes
       each valid one whose x[2:0] equals ``slice_id``. The top has already dropped results
       with ``light`` of ``LIGHTS`` or more
   * - ``lane_credit``
     - out
     - ``LIGHTS``
     - A one-cycle pulse on bit l for each entry that lane l takes out of its ingress queue.
       The top starts each lane's credit at 8
   * - ``tile_tag``
     - in
     - 12
     - The tag that the decoder holds for each tile buffer, buffer b in bits 6b + 5 to 6b. It
       changes in the cycle after a tile opens in the buffer. The slice registers it, four
       cycles before the first result of that tile can reach E2
   * - ``decl_valid``, ``decl_data``
     - in
     - 1, 144
     - A raster beat in the raster format, with the tile's tag, of which the slice reads only
       bit 0 (the buffer). Sent to the slices that own one of the quad's columns, and to
       every slice when ``last`` is set. ``last`` is only set on
       a beat that ends the tile, so never on a group 0 beat at five lights. A beat with
       ``group`` and bit 24 (``RAST_END_ONLY``, pixel 0, slot 1, bit 0) both set declares
       nothing and only ends the tile. The decoder sends one for a dropped beat that ends an
       open tile, and clears bit 24 on every group 1 beat that declares a quad
   * - ``decl_credit``
     - out
     - 1
     - A one-cycle pulse for each beat received: at once for a beat that puts nothing into
       the declaration queues (a group 0 beat at five lights, a beat for other columns, an
       end of tile), otherwise once every lane has written the declaration. The top starts
       each slice's credit at 4
   * - ``ret_valid``, ``ret_data``, ``ret_last``
     - out
     - 1, 24, 1
     - Released pixels, ``LIGHTS`` beats each with light 0 first, visibility in bits 7:0 and
       the mean in 23:8. ``ret_last`` marks the last light
   * - ``ret_credit``
     - in
     - 1
     - A one-cycle pulse for each beat that the packer takes out of the slice's return queue.
       The slice starts its credit at 2 x ``LIGHTS`` (10), two pixels
   * - ``err_tile``, ``err_undeclared``, ``err_unexpected``, ``err_duplicate``
     - out
     - ``LIGHTS`` each
     - A one-cycle pulse on bit l for each result that lane l drops, by kind

Result ingress and arbiter
--------------------------

Each port has a two-entry buffer whose ready is high while it holds at most one entry, so the
ready is a register output and a port can still take one result every cycle. The arbiter looks
at the four buffer heads in every cycle. A head is dropped and counted when its light is out of
range or its tile is not open. Otherwise it is sent when its quad is declared and its lane
(slice x mod 8, light) has a credit left after the heads of lower-numbered ports that go to the
same lane in that cycle. A head that cannot go waits, and only its own port waits with it.

A quad counts as declared once the decoder has sent it, which the decoder shows per tile buffer
as the index of the last quad sent and a flag for "last quad sent". With five lights the quad
is recorded only when its group 1 beat goes out, so a result for light 4 cannot overtake the
beat that declares it. A result whose quad index ``{y[4:1], x[4:1]}`` is at or below that index,
or whose tile has sent its last quad, may go. The decoder sends a declaration at least one cycle
before any of its results can leave the arbiter, and the declaration reaches the slice in fewer
cycles than the result, so the slice has always pushed the declaration before the result
arrives.

A tile is open for the arbiter while the decoder holds its buffer and the packer's registered
``tile_done`` for it is low. The tile therefore closes at the edge where its last flush beat
transfers, as the Interface document gives, although the decoder frees the buffer one cycle
later.

Credits: each of the 8 x ``LIGHTS`` = 40 lanes has a credit count at the top, held as an 8-bit
thermometer code, starting at 8, lowered for each result sent and raised for each
``lane_credit`` pulse. The light field (3 bits) selects the lane directly, and a light of
``LIGHTS`` or more reads no credit.

Raster decoder
--------------

The decoder keeps, on its input side, whether a tile is being declared (a beat has started one
and its last quad has not arrived) and which buffer the next tile must use. Its ready is high
when its two-entry buffer has room and either a tile is being declared or the next tile's
buffer is free. The raster unit therefore can only hand over a beat that the block can finish,
and a result never waits for a quad that cannot be sent.

A beat that starts a tile opens its buffer with the beat's tag as soon as it is accepted at
the port, so a result that the ray unit returns in the next cycle already finds its tile open.
The decoder's record of each buffer's tag goes to the arbiter, the packer and every slice.
With five lights only a group 0 beat starts a tile and only a group 1 beat ends one. The input
side decides this for each beat as it arrives, before any pairing, so a group 0 beat that later
turns out to be unpaired still opens its tile.

Each beat leaves the buffer when the slices it goes to all have a declaration credit, and uses
one credit of each. The decoder then records the quad index and, for a last beat, the end of
declaration. A beat that breaks a rule is dropped instead and counted in ``ERR_RASTER``. A
dropped beat that ends an open tile still goes to all eight slices, as an end of tile that
declares nothing (``group`` and bit 24 set, quad 0xFF, masks 0), so a quad that was declared
earlier keeps its records. The buffer is free again once the packer has sent the tile's last
flush beat, and its quad index and end-of-declaration flag are cleared then.

The packer registers ``tile_done`` before the decoder sees it. The path from ``flush_ready``
through ``tile_done`` and the free rule to the ready register crossed the whole die in one
cycle and missed by 45.1 ps at SS in the top's placed timing (top-place-1). With the register,
a buffer becomes free for the next tile one cycle later, and the quad index and flag are
cleared in that same cycle, before a beat for the new tile can be accepted. The arbiter masks
the buffer with the registered ``tile_done``, so results see the tile close as before.

The decoder's term for "the next tile's buffer is still flushing while a beat is offered for
it" is a named net (``target_flushing``), so that a later revision can record it. Revision A1
records it in ``STATUS`` bit 6 ("Revision A1").

Pairing with five lights
------------------------

The decoder's buffer holds two entries and shows both to the output side. A group 0 head waits
until the second entry is filled. Its ready stays up while it waits: the buffer has room, and
the waiting beat is either inside a tile or was accepted under a free rule that nothing but a
new tile can undo. A pause in the raster stream between the two beats therefore only delays
the pair. The output side then decides on the group 0 head:

.. list-table::
   :header-rows: 1

   * - Head and second entry
     - Outcome
   * - Group 0, second entry is group 1 with the same quad index, and the quad passes the
       start and order checks
     - The group 0 beat goes out now, and the group 1 beat in the next pop
   * - Group 0, same pair, but the first beat started a tile in the wrong buffer or the quad
       index is not above the last one sent
     - Both beats are dropped, one a pop
   * - Group 0, any other second entry
     - The group 0 beat is dropped alone
   * - Group 1 that is not the second beat of a pair
     - Dropped alone, and sent as an end of tile if it has ``last`` and its tile is open

The pair is checked once, as one quad, on its group 0 beat, and a register carries the verdict
to the group 1 beat. The quad index and the end of declaration are recorded only when the group
1 beat goes out. The decoder pops one entry a cycle, so at most one beat is dropped in a cycle
and ``ERR_RASTER`` takes one pulse for each. A quad takes about three cycles at the port, two
for its beats and one while the full buffer drops its ready, so about 770 cycles for the 256
quads of a tile, well inside the 4,096 cycles that its results take.

A group 0 beat goes out with ``last`` cleared, and a declaring group 1 beat with bit 24
cleared, so the slices never have to look at the unused slots. Assertions in the decoder check
that a group 0 beat goes out only as the first of a pair and is followed by its partner, that
the quad progress never moves on a group 0 beat, and that the port stays open while a group 0
head waits.

Texture bus stages
------------------

Two stages of 513 flops carry the bus across the spine. The valid flops run on the free clock
and have no reset, so the bus passes through either reset and the valid is known two cycles
after its input is. Each stage's 512 data flops sit behind a clock gate whose enable is the
valid that loads them, placed beside its stage. Stage 1 is placed about 110 um from the west
edge and stage 2 about 80 um from the east edge, from the budgets below.

Slice: ingress queues
---------------------

Each lane has an 8-entry queue that takes up to four results in one cycle and gives one. It is
kept compacted toward its head, so entry i is valid only if every entry below it is, and "three
or more results waiting" is the valid bit of entry 2. Before a result is written, its FP16
distance becomes the 13-bit fixed-point value of the interface document, so the conversion is
outside the merge loop.

Slice: declaration queues
-------------------------

A declaration that reaches the slice sets the declared bit of its pixels at once, and puts one
entry into every lane's 4-entry declaration queue. An entry holds the buffer, the word address
of the column's two pixels (rows 2qy and 2qy + 1) and their two expected masks for that lane.
Each lane writes its entries in order, one record a cycle, so it needs two write cycles for an
entry. Lanes do not move in lockstep. The slice retires a declaration, and pulses
``decl_credit``, once no lane still holds it.

With five lights the declaration is the pair of beats. The group 0 beat only loads a holding
register with the column's masks for slots 0 to 3 (64 flops) and returns its credit at once.
The group 1 beat then pushes the entry into all five queues: lanes 0 to 3 take their masks
from the holding register (slot = light) and lane 4 from slot 0 of the group 1 beat. The
declared bits are set by that push, so a pixel can only be released once all five lanes have
their declaration. One holding register is enough because the decoder sends a quad's two beats
one after the other with no other beat between them, which assertions in the slice check. The
end-of-tile beat that declares nothing is told from a declaring group 1 beat by bit 24, and
pushes nothing.

A last beat also marks the tile's buffer as ended in the slice. A pixel that is not declared
when the buffer is ended is released with empty masks and is never read.

Slice: merge lane
-----------------

The lane has a read slot and a write slot on its pair of macros in every cycle. The record
address is ``{y, x[4:3]}``, and the buffer selects the macro.

* E0: the head of the ingress queue reads its record, unless a declaration for the same buffer
  and word is still in the lane's declaration queue, or the release reads in this cycle.
* E1: the read data arrives about 240 ps after the edge.
* E2: the read data, registered, is merged with the result and written back. The merge checks
  the drop rules, ORs the masks, takes the FP16 minimum and adds the fixed-point distance.

The write slot serves the declaration queue first and E2 second (revision A1 changes this
order, see "Revision A1"). An E2 that loses the slot holds, and E0 and E1 hold with it. Every
write to a word is taken by E1 and E2 into their copy of that word when they hold the same
buffer and word, whether the write comes from a declaration or from a merge, and whether or
not they are holding. The macro returns the old word when one word is read and written at the
same edge, so a read issued at the edge of a write is covered in the same way. No fixed window of past writes is needed.

The merge loop is one cycle: from the E2 record register through the forwarding choice, the
minimum and the sum to the macro's write data and to the E2 register's own input for a
following result on the same word.

Drop checks in E2, in order: the result's tag differs from the buffer's tag on ``tile_tag``
(``err_tile``, for a late result whose buffer has since opened another tile); the pixel is not
declared (``err_undeclared``); the sample is not in E (``err_unexpected``); the sample is in R
(``err_duplicate``). A dropped result does not take the write slot.

Slice: scoreboard and release
-----------------------------

For each buffer the scoreboard has 128 declared bits, 128 x ``LIGHTS`` done bits and an ended
flag, all in flops. A lane sets its done bit on every write of a record, declaration or merge,
that leaves R covering E, so a pixel with an empty mask is done only once its record has been
written. The release pointer walks the slice's words in order, ``{y, x[4:3]}`` from 0 to 127 of
one buffer and then of the other, and releases a word when it is declared and done in every
lane, or undeclared in an ended buffer. Release clears the word's declared and done bits.
Word 127 of a buffer is released only once the buffer is ended, and leaving it clears the ended
flag. Without that rule a slice could release all of its words before a last beat that belongs
to another slice arrives, and the late flag would then end the buffer's next tile early.

Slice: reducer and return
-------------------------

A release of a declared pixel takes the read slot of every lane in one cycle. The reducer
registers the records, computes visibility by table and the mean by dividing the sum by the
hit count (1 to 8) with a remainder for the rounding, and converts it to FP16. The results go
into a return stage that sends one light a beat while the slice has return credit. A release
reserves ``LIGHTS`` beats of credit, out of 2 x ``LIGHTS`` (10), and waits while the return path
cannot take a whole pixel.

Packer
------

The packer has one return queue of 2 x ``LIGHTS`` beats (10) for each slice, so two pixels. It
takes pixels in raster order: for row y and k = 0 to 15, the pixel of slice (2k) mod 8 and then
that of slice (2k + 1) mod 8. Once both pixels are complete it forms the flush beat in the flush
register, which holds it until ``flush_ready``. Light l of a pixel goes to bits 24l + 23 to 24l,
and bits 127 to 24 x ``LIGHTS`` (120) are 0. It counts beats to give ``flush_addr`` and
``flush_last``, and raises ``tile_done`` for the tile's buffer from a register in the cycle after
the last beat transfers (see the raster decoder for the reason). The tile tag comes from the
decoder's record of the buffer.

Configuration block
-------------------

The AXI4-Lite slave and the registers run on ``cfg_clk``. Errors are counted first on
``core_clk``: each kind has two pending counts, one for slices 0 to 3 with the arbiter and the
decoder and one for slices 4 to 7, which add their dropped results in each cycle and stop at
255. At a ``core_clk`` edge where ``cfg_clk_en`` is high, which is a ``cfg_clk`` edge too, the
configuration block adds the pending counts into its counters and sticky bits and the pending
counts restart. The two clocks share that edge, so the transfer is an ordinary timed path. A
reset of either domain alone therefore loses no count that the other has taken.

Clocks and resets
-----------------

``cfg_clk`` comes from one clock gate on ``core_clk`` whose enable is the ``cfg_clk_en`` port and
whose test enable is ``scan_en``. Its latch is the only storage, so ``cfg_clk`` keeps its edges
through a core reset.

Each reset has a controller on its own clock: a two-flop synchronizer (both edges), then a
register that drops the domain's readies, then the register that resets the logic, one cycle
later. On release the logic leaves reset first and the readies follow once the slices are out of
reset too. The kit's scan flops have no asynchronous reset, so every flop resets synchronously.
The slices get the core reset through one more register on the spine.

Size and the number of lights
-----------------------------

The first synthesis of the slice at SS, with every register kept, gave these counts for each
``LIGHTS`` that the RTL builds:

.. list-table::
   :header-rows: 1

   * - ``LIGHTS``
     - Slice cells
     - Macros a slice
   * - 2
     - 13,806
     - 4
   * - 3
     - 19,246
     - 6
   * - 4
     - 23,835
     - 8

Each light adds about 5,000 cells, so 5 lights, at about 28,900 by that slope, come nearest
the planned 30,000, and ``LIGHTS`` is 5. Five lights need the two-beat declaration of a quad
("Pairing with five lights"). The slice then synthesizes to 28,892 cells with 5,932 registers
(commit 63e934b, the flow's synthesis at SS, in which four lights give 23,779). The top's own
logic is 18,707 cells with 5,359 registers at five lights (16,526 at four in the first
synthesis), against a planned 37,000. It grows little with ``LIGHTS``, because its largest
parts are the texture stages (1,026 flops) and the packer, whose return queues now hold
2 x ``LIGHTS`` beats. The planned sizes are corrected to the measured ones: about 29,000 cells
a slice and 18,700 at the top, 250,000 at synthesis for the block.

Outline
-------

The slice's outline comes from its routed cell area at 62% utilization. At five lights cells,
taps and the tree are estimated at 5,078 um2 from the synthesized area and the ten macros take
2,809 um2, so the core needs (5,078 + 2,809) / 0.62 = 12,722 um2. With five macro columns of
8.36 um, two pairs back to back and a last column at the east edge, this gives a core of
110.16 x 116.64 um and a die of 110.268 x 117.18 um (Slice floorplan, "Outline"), two rows
more than the estimate, which the spare cells need. The routed slice fills 61.9% of it. The top then takes four slices, three 8.1 um channels and 0.864 um at
either end, 467.1 um, and two slice rows with a 75.06 um spine between them, 309.42 um, so
1.51:1 (Top-level floorplan).

Power and drop
--------------

The block may lose 2.5% of the supply on each rail in static drop, 1.5% in the slice and
1.0% in the top. Each level is judged by sign-off's drop check on its own grid, static, at TT
(0.7 V), with the power of the testbench's workload run (``+test=workload +seed=1``). The
register files have no power model beyond their Liberty figure, so each counts with that
figure plus the 2 mW that the limits add.

.. list-table::
   :header-rows: 1

   * - Level
     - Power, and the current it draws at 0.7 V
     - Where the grid is fed
     - VDD
     - VSS
     - Run
   * - Slice
     - 100.9 mW (85.8 mW of it the ten register files), 144 mA
     - the 220 points of each net where the top's M7 straps cross the slice's M6 supply
       pins (``scripts/landing_points.py``)
     - 1.06%
     - 0.84%
     - slice-signoff-2760590
   * - Top, own cells
     - 21.4 mW of its own cells (31 mA), with each slice drawing its 100.9 mW through the
       top's straps
     - the top's M7 straps, along their whole length
     - 0.56%
     - 0.62%
     - ``check-ir_top_cells`` on top-signoff-2760590, and the same on top-a1-signoff-2760590
       (A0's grid)
   * - Sum of the two
     -
     -
     - 1.68% (1.06% and 0.62%), limit 2.5%
     -
     - ``check-ir_drop_sum``

The slice's figure includes the drop along its M6 straps between the top's landings, with
the cells' own spread of current. Sign-off's drop check at the top draws each slice's whole
current from one node of each supply pin at the slice's centre, which sends it along a single
0.288 um M6 strap and reads far more than either level's metal does (3.47% on VDD in
top-signoff-2760590 and top-a1-signoff-2760590, as in every run since 47db76b at the command's
version 1.6d, ``runs/ir-levels-2.rst``). That item stays open as a fault of the command, and the project's check
``check-ir_top_cells`` reads the top's own cells from the same run's voltages in its place.
A1 changes no supply metal, so A1's top run judges A0's grid too, and reads the same 3.47%.
The sum adds the slice's worst drop to the worst of the top's own cells. It leaves out the
drop of the top's M7 straps at the landing points under the slices' current, which only the
lumped check sees, so it is an estimate and not a bound. No flat or dynamic analysis has been
run.

RTL freeze
----------

The RTL is frozen at commit d70f5bb, the first whose bench passes at sign-off. A later change
to ``rtl/`` needs a reason from a report, a review case or a failing test, and is listed here.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``LIGHTS`` = 5, with the two-beat declaration of a quad in the decoder and the slice,
       and every width and count that assumed at most four lights
     - The first synthesis counts in "Size and the number of lights", which put 5 lights
       nearest the planned size (63e934b)
   * - The packer's ``tile_done`` registered before the decoder
     - The path from ``flush_ready`` to the decoder's ready register missed by 45.1 ps at SS
       in the top's placed timing (top-place-1) and by 6.7 ps in sign-off (top-route-2)
       (63e934b)
   * - Provisions for the metal-only revision: in each merge lane the write-port grant reads a
       tie cell (``merge_first``) and ``decl_grant`` is a net of its own, and the configuration
       block keeps its ``STATUS`` write strobe (``status_write``) by name. They join the two
       provisions that the RTL has held since the freeze, the tie ``u_config.u_status_spare``
       that ``STATUS`` bit 6 reads and the kept net ``u_decoder.target_flushing``, and the
       top's floorplan now keeps that tie as one cell on one net (3abecf2). All of them leave
       A0's function unchanged ("Provisions in A0")
     - The revision's trial on the five-light netlist: ``decl_grant`` equalled the declaration
       queue's request, so synthesis had folded the grant into the queue's own shift and probe
       logic, and no set of its readers could be moved to a new grant in metal. The provision
       nets also lost their names in three of five lanes in layout, so the layout now keeps the
       tie cells and the two top-level nets as they are
   * - The write-port provision gates ``three_waiting`` (the lane queue's ``entry_valid[2]``)
       with a register that holds 0 (``hac_hold_low``, a kit flop whose D is tied low), in
       place of the tie on ``merge_first``
     - A1's change on the tie provision missed setup at SS by 150 ps at 1,063 endpoints
       (eco-slice-1). With the tie, the timer took the grant logic behind it as constant, so
       no path from E2's request or ``entry_valid[2]`` through ``decl_grant`` was timed or
       repaired in A0. A register's output is no constant, so A0's synthesis and repair now
       build and time that logic, and A1 moves the register's loads onto the QN of
       ``entry_valid[2]``
   * - Each slice takes the tag of each tile buffer from the decoder on its own port,
       ``tile_tag``, in place of a register loaded from the declaration beats that it receives
     - A result for a skipped pixel counted in ``ERR_TILE`` in place of ``ERR_UNDECLARED``
       while its tile was still being declared. A slice that owns no column of the tile's
       quads declared so far has received no beat of the tile, and so held the tag of the
       tile two before in the same buffer, or its reset value (``skipped_quad_case`` of the
       bench)

Revision A1
-----------

A1 is a metal-only revision of A0's routed layout, for the ray and raster units' next stepping,
while A0 ships as it is. It makes exactly two functional changes, each with at most 30 of the
spare cells placed in A0 at its level: the write-port order of every merge lane in the slice,
and a sticky ``STATUS`` bit at the top for a raster beat that waits for a tile buffer that is
still flushing. No instance is added, moved or resized, the clock tree is unchanged and
nothing changes on any layer through M1 ("Cuts and connections"). The A1 RTL is A0's with the
patch ``eco/rtl.patch``, which ``make a1-sources`` applies to a copy under ``build/a1/src/``.
The Interface document gives what A1 changes at the ports and registers in its own section
("Revision A1").

Write-port order
~~~~~~~~~~~~~~~~

In A1 a lane's write slot serves E2 first while the lane's ingress queue holds three or more
results, and the declaration queue first otherwise. The test is the valid bit of entry 2 of the
ingress queue as it stands at the start of the cycle. The queue is packed toward its head, so
that bit is set exactly when three or more results wait, the head included, and results in E1
and E2 do not count. Only an E2 that will write competes for the slot. An empty E2, or one that
drops its result, leaves the slot to the declaration as in A0.

.. list-table:: Write slot of one lane in one cycle
   :header-rows: 1

   * - Declaration queue
     - E2
     - Ingress queue
     - A0
     - A1
   * - Entry waiting
     - Result to write
     - Three or more
     - Declaration, E2 holds
     - E2, the declaration waits
   * - Entry waiting
     - Result to write
     - Two or fewer
     - Declaration, E2 holds
     - Declaration, E2 holds
   * - Entry waiting
     - Empty, or dropping its result
     - Any
     - Declaration
     - Declaration
   * - Empty
     - Result to write
     - Any
     - E2
     - E2

Nothing else in the lane changes. E1 and E2 take every write to their word into their copy
whichever request has the slot, and the lane-pipeline model checks both orders (Protocol
models). E0 still waits while any entry of the declaration queue covers its word.

The grant's timing is A0's. In A0 ``merge_first`` is ``three_waiting`` gated by a register
that holds 0, and no tie, so the timer treats the gate's inputs as switching and A0's
synthesis and repair time every path from E2's request and from ``entry_valid[2]`` through
``decl_grant``, although the register keeps them from changing the function. A1 moves the
register's functional loads onto the QN of ``entry_valid[2]``'s own register, whose output
already reaches the same gate, so A1's paths are A0's with the register's wire replaced by a
branch of ``entry_valid[2]``'s net. The slice's ECO run gives the slack of both revisions at
SS and FF.

Declaration queue in A1
~~~~~~~~~~~~~~~~~~~~~~~

In A0 a lane writes each declaration within two cycles of its push, and a slice receives a
push at most every other cycle, so only entry 0 of a declaration queue is ever used. A proof at
the top shows this for A0 (Own checks, "Declaration-queue proofs"): entries 1 to 3 stay empty,
and the five lanes of a slice hold the same entries. No A0 run has therefore put a declaration
into entries 1 to 3, shifted one out of them, or made E0 wait on a word that one of them holds. In A1 a declaration can wait behind merges, and the next
declarations for that slice fill entries 1 to 3 for the first time. That logic sits in A0's
frozen cells, so the A1 bench must reach it: its directed cases fill all four entries behind
merges, and bring a result for each entry's word (both rows, both buffers) to E0 while the
entry waits.

The slice pulses ``decl_credit`` only once every lane has written a declaration, so while one
lane holds declarations the top's four credits for that slice run out. The decoder's next beat
for that slice then waits at the head of its buffer, later beats wait behind it, and once the
buffer is full ``rast_ready`` stays low. Nothing is dropped and the declarations keep their
order. Results for quads that are already declared keep going, but a result port whose head is
for a quad behind the waiting beat stops whole. Results for other lanes behind that head wait
with it, and the releases and flush beats that depend on them come later.

A declaration waits only in cycles in which E2 writes a merge while entry 2 of the ingress
queue is valid. Three or more results stay in the queue only while the top's credits are the
limit, that is while a result for the lane waits at a result port whenever a credit comes
back. A popped entry's credit then spends five cycles outside the queue: the lane's
``lane_credit`` register, the arbiter's register of it, the arbiter's credit count (the result
is sent in that cycle), the broadcast register and the slice's input register. The new result
is in the queue in the sixth cycle. With the lane merging one result a cycle, five of the
eight credits are therefore always outside the queue and three results are in it, so entry 2
stays valid for as long as the supply lasts. The credits do not bound the wait. A release read
in the slice does interrupt it: E0 reads nothing in that cycle, E2 is empty two cycles later,
and a waiting declaration writes one row.

What bounds the wait is the work left. A result whose word still has a declaration queued is
never read, so every merge that passes a waiting declaration sets a new sample of a record that
is already written, at most 8 for each record. A lane can thus pass at most 2 x 128 x 8 = 2,048
merges, in the extreme case of two tiles in which every sample of this lane is expected and
none has arrived, and only while no word of the slice is released. One port is enough to keep
the wait going: once a short burst on two ports has put three results into the ingress queue,
one result a cycle keeps entry 2 valid, as in the example below. At four results a cycle
spread over the 40 lanes a lane gets about 0.1 results a cycle, and its queue seldom holds
three. The wait also ends by itself once a result for one of the waiting quads reaches the head
of the ingress queue: E0 waits for its declaration, the lane pops nothing, E1 and E2 are empty
within two cycles, and the declaration takes the slot.

``DECL_QUEUE_DEPTH`` stays 4, which A0's cells fix. The depth does not have to cover the wait:

* No declaration is lost, because the top's four credits a slice bound the declarations that a
  slice holds, as in A0, and the queue's and the slice's assertions check it.
* There is no deadlock. The merges that keep a declaration waiting need no declaration, only
  results from the ports. A port whose head waits for an undeclared quad stops only itself and
  feeds no lane, so once the lane's supply ends, or holds only results of waiting quads, the
  queue drops below three or stops at E0, and the declarations are written.
* The depth only sets how long a wait the raster port rides out before it stalls. At the full
  raster rate a quad takes about three cycles at the port and a slice owns one quad in four of
  a row, so a slice receives a declaration about every 12 cycles. Entries 1 to 3 and the
  decoder's buffer then cover a wait of about 50 cycles. Covering the extreme wait would need
  about 2,048 / 12, some 170 entries. That is not needed, because the raster stream has slack:
  a tile's 256 quads take about 770 cycles at the port, against 4,096 cycles for its results
  at the throughput target, so the port can lose about 3,300 cycles a tile before it limits
  throughput.

For example, take lane 4 of slice 0 while tile 0 is being declared. Of its first 32 quads
(rows ``qy`` 0 and 1), the eight with ``qx`` a multiple of 4 give slice 0 sixteen records in
which lights 0 and 4 expect all 8 samples, and these have been written. From cycle 0 the ray
unit offers the 128 light 4 results for these records on ports 0 and 1 in every cycle. No
light 0 result comes, so no word of the slice is released. The arbiter sends two a cycle in
cycles 1 to 4, which uses all eight credits, and they reach the ingress queue two a cycle in
cycles 4 to 7. The lane pops one a cycle from cycle 4, so the queue holds five in cycle 7 and
three from cycle 9 on. The first returned credit is used in cycle 7, and from then on one
result is sent, and one arrives, in every cycle, which one port alone could supply. Meanwhile
the raster stream declares the rest of tile 0 at the port's full rate. A declaration reaches
lane 4 of slice 0 in cycle 16 and waits in entry 0, and the next three, 12 to 16 cycles apart,
take entries 1 to 3 by cycle 56. The fifth finds no credit for slice 0, the decoder's buffer
fills, and ``rast_ready`` stays low from cycle 65. The ports take the last result in cycle 125,
the queue holds two in cycle 130, and the four declarations take the slot in cycles 130 to
137, two rows each, while E2 holds. ``rast_ready`` rises again in cycle 135. The raster port
has stalled for 70 cycles, and the lane has written a merge in every cycle from cycle 6 to
cycle 129.

Target-still-flushing flag
~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS`` bit 6 (``TARGET_FLUSHING``) is a sticky flag, set when a raster beat waits at the
port for a tile buffer that is still flushing, and cleared by writing 1, like the error flags
of bits 5:0. It is built the way those flags are, with the condition registered on
``core_clk`` and held until the next ``cfg_clk`` edge, where the configuration block ORs it
into the sticky bit.

The bit records that the raster stream runs ahead of the flush, which is normal operation and
not an error. In the throughput workload the raster port declares tile 0 in about 770 cycles
and tile 1 in the next 770, so tile 2's first beat is offered near cycle 1,540, while tile 0,
whose results take about 4,096 cycles, still holds buffer 0. The bit is then set in every tile
for as long as the raster stream runs ahead, and a throughput run must expect it set. "Still
flushing" is read as "its last flush beat has not yet transferred", and the registered
``tile_done`` adds the cycle after that beat.

The decoder's ``target_flushing`` is ``rast_valid & ~declaring & buffer_open[next_buffer]``. At
the ports this is a beat offered at the raster port, and not yet accepted, while no tile is
being declared and the buffer that the next tile must use still holds a tile whose flush has
not finished:

* No tile is being declared after reset, and from the cycle after a tile's ending beat
  transfers (at five lights, a group 1 beat with ``last``, declaring or dropped) until a beat
  that starts the next tile transfers.
* Tiles use the buffers in turn, buffer 0 first after reset, so once tile n has ended, tile
  n + 1 must use the buffer of tile n - 1.
* That buffer counts as flushing from the transfer of its tile's first beat up to and
  including the cycle after its last flush beat (``flush_last``) transfers. The packer's
  ``tile_done``, which frees the buffer in the decoder, comes from a register, so the buffer is
  free one cycle after the arbiter has seen the tile close.
* The beat's own fields do not matter, since the decoder looks at a beat only once it has
  accepted it. Any beat counts, whatever its group, tag and quad, although it is normally the
  first beat of tile n + 1.

In every such cycle ``rast_ready`` is low, because the decoder takes a beat outside a tile only
once that buffer is free. The beat therefore waits at the port, and the condition holds in
every cycle that it waits, up to the cycle after tile n - 1's last flush beat. A beat first
offered in that very cycle makes a condition of one cycle. A beat offered once the buffer is
free, and every beat inside a tile, never sets the bit. For example, after tiles 0 and 1 have
ended, tile 2's first beat is offered while tile 0 still flushes in buffer 0. If tile 0's last
flush beat transfers in cycle T, the condition holds up to cycle T + 1, and the beat is
accepted in cycle T + 2.

The decoder sits by the raster port on the west side of the die and the configuration block by
the AXI4-Lite port on the east side, about 390 um apart. The condition is therefore registered
beside the decoder first, so that only a flop-to-flop path crosses the die, and the hand-over
to ``cfg_clk`` stays beside the configuration block. Three new registers carry the flag:

.. list-table::
   :header-rows: 1

   * - Register
     - Placed
     - Clock and reset
     - Next value
   * - ``u_decoder.target_flushing_q``
     - Beside the decoder
     - ``core_clk``, none
     - ``target_flushing``
   * - ``u_errors.flushing_seen``
     - Beside the configuration block
     - ``core_clk``, core reset
     - ``target_flushing_q | (flushing_seen & ~cfg_clk_en)``
   * - ``u_config.flushing_status`` (``STATUS`` bit 6)
     - Beside the configuration block
     - ``cfg_clk``, cfg reset
     - ``(flushing_status & ~(status_write & axi_wdata[6])) | flushing_seen``

``target_flushing_q`` needs no reset. The first ``core_clk`` edge of a core reset clears the
decoder's state, so the condition is 0 from the second cycle of the reset on (it can still be
1 in the first) and ``target_flushing_q`` is 0 from the second edge. ``flushing_seen`` is held
at 0 for the whole reset, which lasts far longer than two cycles, so nothing that
``target_flushing_q`` holds in between reaches it.

``status_write`` is a write to ``STATUS`` with ``axi_wstrb[0]`` set, the same strobe that
clears bits 5:0. ``flushing_seen`` takes ``target_flushing_q`` at every ``core_clk`` edge and
holds it until a ``core_clk`` edge at which ``cfg_clk_en`` is high, which is the next
``cfg_clk`` edge. At that edge the configuration block takes it and ``flushing_seen``
restarts. The two clocks share the edge, so the hand-over is an ordinary timed path, as for
the pending error counts. Bit 6 is thus set two ``core_clk`` cycles after the edge that ends
the condition's cycle when that edge is a ``cfg_clk`` edge, and three cycles after it when it
is not. The Interface document gives the cycles of the set, of a read and of a clear
("Revision A1"). This gives the outcomes below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A condition of a single ``core_clk`` cycle between two ``cfg_clk`` edges
     - Not lost. ``target_flushing_q`` takes it and ``flushing_seen`` holds it until the next
       ``cfg_clk`` edge
   * - A write of 1 to bit 6 (``STATUS``, ``axi_wstrb[0]`` set)
     - Clears it at the write's ``cfg_clk`` edge. A 0 in ``axi_wdata[6]`` leaves it
   * - A condition near a clear
     - The clear takes away only what was handed over before its edge. A condition handed
       over at that edge keeps the bit set, and a later one sets it again at a later
       ``cfg_clk`` edge
   * - The beat still waits after a clear
     - The bit is set again two or three cycles later
   * - Cfg reset alone
     - Bit 6 is 0 while the configuration logic is in reset and reads 0 after it. A condition
       handed over while that logic is in reset is lost, and ``flushing_seen`` goes on as before
   * - Core reset alone
     - Bit 6 keeps its value. ``flushing_seen`` is cleared and its capture restarts after the
       reset, so a condition that the configuration block has not taken when the core logic
       enters reset is lost, as errors not yet added to a counter are. After the reset both
       buffers are free
   * - ``CONTROL.count_en``
     - Has no effect on bit 6

Timing of the flag
~~~~~~~~~~~~~~~~~~

The flag adds the paths below at the top. Only the second crosses the die.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Clocks
     - Budget
   * - ``rast_valid`` and the decoder's state
     - ``target_flushing_q``
     - ``core_clk``
     - The port's 415 ps input budget, as for A0's raster inputs. The decoder's gate and the
       spare flop are neighbours
   * - ``target_flushing_q``
     - ``flushing_seen``
     - ``core_clk``
     - A whole cycle across the die, with spare repeaters
   * - ``cfg_clk_en``
     - ``flushing_seen``
     - ``core_clk``
     - The port's 375 ps input budget. The port and the flop are both at the east edge
   * - ``flushing_seen``
     - Bit 6
     - ``core_clk`` to ``cfg_clk``
     - A short path, for which hold counts
   * - ``status_write``, ``axi_wdata[6]``
     - Bit 6
     - ``cfg_clk``
     - Local, with the AXI4-Lite input budget of half a ``cfg_clk`` cycle
   * - Bit 6
     - The ``axi_rdata[6]`` register
     - ``cfg_clk``
     - Local, through A0's read gate

Every path is a register-to-register path or a port path of A0's constraints, checked as A0's
are. At SS a path must arrive within 833 ps less the 25 ps setup uncertainty, with 5% OCV: the
launch clock, the clock-to-Q, the wires, repeaters and gates at 105%, and the capture clock at
95%, apart from the part of the tree that both share. Hold is checked at FF with the 8 ps hold
uncertainty and the same derates. The crossing from ``target_flushing_q`` to ``flushing_seen``
is long but has the whole cycle, where A0's path from ``flush_ready`` to the decoder had to
cross after a 375 ps input delay. Spare buffers, or pairs of spare inverters, of the clusters
along the spine serve as its repeaters, and the ECO places as many as the route needs within
the count under "Spare cells". The path from ``flushing_seen`` to bit 6 is the one to watch for
hold, because the ``cfg_clk`` leaves come later than the ``core_clk`` leaves beside them. In
A0's routed top the scan link from each such cluster's ``core_clk`` spare flop to its
``cfg_clk`` spare flop needed hold buffers. A spare buffer in series is the remedy. The ECO's
timing at SS and FF measures every path of the table. The A1 top's sign-off run met setup
with +17.0 ps at SS and hold with +19.2 ps at FF over all its paths, these among them
(top-a1-signoff-2760590).

Provisions in A0
~~~~~~~~~~~~~~~~

A1 reads and rewires these nets and cells of A0. Each is kept by name through synthesis and
layout, because synthesis would fold a constant input away and drop a net with no load, which
would leave nothing to rewire in metal. The top's provisions were confirmed in A0's routed top
netlist made with the floorplan of 3abecf2, and the slice's ties in A0's routed slice netlist.

.. list-table::
   :header-rows: 1

   * - Provision
     - Level
     - Kept by
     - In A0's routed netlist
   * - The register ``u_merge_first.u_flop`` in each lane, whose D is tied low and whose QN
       gates ``three_waiting`` into ``merge_first``, and ``decl_grant`` as a net of its own
     - Slice
     - Kit cells instantiated ``dont_touch`` in the RTL (``hac_hold_low``). The slice's
       floorplan keeps the tie on the register's D, and the scan swap gives the register its
       scan twin as any other
     - Five registers, one a lane, each with one functional load (an OAI21 of the grant)
       beside its scan link
   * - ``u_config.status_write``, the ``STATUS`` write strobe
     - Top
     - ``keep`` in the RTL, and ``dont_touch`` on the net in the top's floorplan
     - Driven, and read by the clears of bits 5:0
   * - The tie ``u_config.u_status_spare`` that ``STATUS`` bit 6 reads
     - Top
     - A ``dont_touch`` tie in the RTL. The top's floorplan marks the tie and its net
       ``u_config.status_spare`` ``dont_touch``, so that repair keeps one cell on one net
     - ``u_config.u_status_spare.u_cell`` drives ``u_config.status_spare``, whose only loads
       are two inputs (B2 and B3) of one AO332 of the ``STATUS`` read multiplexer
       (``_19269_``). That gate reaches the D pin of ``u_config.axi_rdata[6]`` through an OR3
       (``_19273_``)
   * - ``u_decoder.target_flushing``
     - Top
     - ``keep`` in the RTL, and ``dont_touch`` on the net in the top's floorplan
     - Driven by an AND3 of the decoder (``_31340_``), about 45 um from the west edge, with no
       load

Cuts and connections
~~~~~~~~~~~~~~~~~~~~

Every cut and every new connection of A1 is made on V1 or above, and no shape on M1 or below
is added, removed or changed. A net is cut by removing a V1 via or wire on M2 or above, and a
spare cell is joined by new V1 vias on its pins and wires on M2 or above. A0's layout allows
this everywhere, because its detailed router never routes on M1. Its bottom routing layer is
M2 at both levels: the slice's routing script gives it to the detailed router, and the top's
routing layers are M2 to M7 from its setup. A0's nets therefore reach every cell pin through a
V1 via, and the spare cells' inputs reach their cluster's tie the same way. In A0's finished
layouts of both levels every M1 entry of a signal net is a V1 via, and none is an M1 wire.

A new V1 via on a pin brings its M1 enclosure, which lies inside the pin's own M1 shape, so
the drawn M1 is unchanged. Sign-off's frozen check counts such an enclosure as an M1 change,
which no metal-only change that reaches a cell pin can avoid, and that item stands open as a
fault of the command. The project's check ``make a1-frozen-layers`` stands in. It merges
every drawn layer through M1 of the A1 GDS and of A0's and XORs them, and any polygon left
fails it.

Spare cells
~~~~~~~~~~~

The spare cells have no reset pin and the scan flops give only QN, so both resets and every
inversion are made of spare gates. The counts below are those of the logic as written, from
A0's routed netlists. The ECO run gives the cells used.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Cells
     - Count
   * - Write-port order
     - Slice
     - None. The functional loads of each lane's ``u_merge_first.u_flop`` QN move to the QN of
       the lane queue's ``entry_valid[2]`` register, which has the same polarity
     - 0
   * - ``STATUS`` bit 6, flops
     - Top
     - Scan flops for ``target_flushing_q`` on a ``core_clk`` leaf beside the decoder, and for
       ``flushing_seen`` and bit 6 on a ``core_clk`` and a ``cfg_clk`` leaf beside the
       configuration block
     - 3
   * - ``STATUS`` bit 6, gates
     - Top
     - Two for ``flushing_seen`` with its reset (an AOI22 and an AO22 when
       ``target_flushing_q`` arrives at the polarity of its QN, a NOR2 and an AO22 when it
       arrives inverted), an AO22 and an OAI22 for bit 6 with its clear and its reset, and an
       inverter that gives bit 6 at its true polarity to the read path in place of the
       ``u_config.status_spare`` tie
     - 5
   * - ``STATUS`` bit 6, where needed
     - Top
     - An inverter for each reset if no tap of the polarity needed is near (A0's top has taps
       of both polarities of both resets beside the configuration block), and a buffer for
       ``axi_wdata[6]``, which has no load in A0
     - Up to 3
   * - ``STATUS`` bit 6, repeaters and delays
     - Top
     - Buffers, or inverters in pairs, on the crossing (up to 12), and buffers for hold from
       ``flushing_seen`` to bit 6 (up to 2)
     - Up to 14

The top therefore uses at most 25 of its 30 cells, and the slice 5.

What A1 does not change
~~~~~~~~~~~~~~~~~~~~~~~

The ``ID`` register reads 0x4843_0501 in both revisions, revision field included. Software
cannot tell A1 from A0 by it, nor by ``STATUS`` bit 6, which reads 0 in A1 too until it is
set, so the revision must be known from outside the block. The ports, every format and the
ports' timing constraints are as in A0, and so are ``CONTROL``, ``STATUS`` bits 5:0 and 9:8,
the error counters, the resets and their lengths, the texture bus and scan. The cycles in
which readies rise and flush beats leave can differ from A0, because a lane may write a
declaration later and the raster port may stall, as in the example under "Declaration queue in
A1". A1 changes when a lane writes a record, never what a record holds, because a declaration
and a merge never meet on one word. For the same accepted beats and results, the flush beats
therefore carry the same data and addresses in the same order as in A0, and a bench that
compares the two revisions compares these rather than cycles. The bound of 8 cycles for a
result that meets nothing in its lane and the throughput target of 4,096 cycles a tile hold
for A1 as they stand.
