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
   * - ``decl_valid``, ``decl_data``
     - in
     - 1, 144
     - A raster beat in the raster format, with the tile's tag. Sent to the slices that own one
       of the quad's columns, and to every slice when ``last`` is set. ``last`` is only set on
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
it" is a named net (``target_flushing``), so that a later revision can record it.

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

The write slot serves the declaration queue first and E2 second. An E2 that loses the slot
holds, and E0 and E1 hold with it. Every write to a word is taken by E1 and E2 into their copy
of that word when they hold the same buffer and word, whether the write comes from a
declaration or from a merge, and whether or not they are holding. The macro returns the old
word when one word is read and written at the same edge, so a read issued at the edge of a
write is covered in the same way. No fixed window of past writes is needed.

The merge loop is one cycle: from the E2 record register through the forwarding choice, the
minimum and the sum to the macro's write data and to the E2 register's own input for a
following result on the same word.

Drop checks in E2, in order: the buffer's current tag differs from the result's (``err_tile``,
for a result that reached the slice just as its tile closed); the pixel is not declared
(``err_undeclared``); the sample is not in E (``err_unexpected``); the sample is in R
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
``core_clk``: each kind has a pending count that adds the dropped results of every lane and of
the arbiter in each cycle. At a ``core_clk`` edge where ``cfg_clk_en`` is high, which is a
``cfg_clk`` edge too, the configuration block adds the pending counts into its counters and
sticky bits and the pending counts restart. The two clocks share that edge, so the transfer is
an ordinary timed path. A reset of either domain alone therefore loses no count that the other
has taken.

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
