Interface
=========

This document gives what the block shows at its ports and registers, with enough detail to
build a model and a testbench from it alone. The sizing parameter ``LIGHTS`` (lights per pixel)
is 5 in this revision, and the RTL elaborates for 2 to 5. All times are in ``core_clk`` cycles
unless a ``cfg_clk`` cycle is named. This is revision A0, and the metal-only revision A1
differs only as its own section gives ("Revision A1").

Clocks and resets
-----------------

``core_clk`` runs at 1.2 GHz (833 ps). ``cfg_clk`` is ``core_clk`` gated by ``cfg_clk_en``, so
it rises on exactly those ``core_clk`` edges before which ``cfg_clk_en`` was high. The clock
controller must toggle ``cfg_clk_en`` every cycle (high, low, high, ...) whenever ``core_clk``
runs, in reset too, which gives 600 MHz with a 50% share of ``core_clk`` high time. The AXI4-Lite
master is clocked by a gate of its own with the same enable, so both sides share every edge.

Both resets are active low. Each is synchronized to its own clock on assertion and on release,
so every internal effect of a reset starts and ends on a clock edge. A reset pin must stay low
for at least 16 ``core_clk`` cycles (``core_rst_n``) or 8 ``cfg_clk`` cycles (``cfg_rst_n``), and
both clocks must run throughout.

.. list-table:: Reset timing, counted in cycles of the reset's own clock
   :header-rows: 1

   * - Event
     - Cycles after the pin changes
   * - Port readies of the domain are low (from a register)
     - at most 3 after the pin falls
   * - ``flush_valid`` (``core_rst_n``), ``axi_bvalid`` and ``axi_rvalid`` (``cfg_rst_n``) are low
     - at most 5 after the pin falls
   * - Logic of the domain is in reset
     - from 4 after the pin falls
   * - Logic leaves reset
     - 4 after the pin rises
   * - Port readies may rise
     - 8 or more after the pin rises (``core_rst_n``), 5 or more (``cfg_rst_n``)

A transfer that completes while its ready is still high is accepted. One accepted before the
logic enters reset is lost with the rest of that domain's state. No port accepts a transfer
while the logic behind it is in reset.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n`` alone
     - Result and raster input buffers, credits, both tile buffers and every slice, the
       packer and the flush register (``flush_valid`` goes low), errors not yet added to a
       counter
     - All registers of the configuration block, the texture bus (it has no reset), AXI4-Lite
       transfers in progress
   * - ``cfg_rst_n`` alone
     - ``CONTROL``, ``STATUS`` sticky bits, error counters, AXI4-Lite transfers in progress
     - Everything on ``core_clk``; errors that occur during the reset are not counted

After both resets the block is idle with both tile buffers free, and the first tile must use
buffer 0.

Ports of ``hac_top``
--------------------

Every input is sampled and every output is driven by ``core_clk`` unless the table names
``cfg_clk``. Valid/ready pairs transfer on an edge where both are high. A source must hold valid
and data until the transfer, and may not depend on ready to raise valid. Every ready is a
register output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - west
     - Block clock
   * - ``core_rst_n``
     - in
     - 1
     - west
     - Reset of everything on ``core_clk``
   * - ``resN_valid``, ``resN_data``, ``resN_ready`` (N = 0 to 3)
     - in, in, out
     - 1, 40, 1
     - west
     - Shadow-ray results, any order
   * - ``rast_valid``, ``rast_data``, ``rast_ready``
     - in, in, out
     - 1, 144, 1
     - west
     - Raster declarations, one 2x2 quad a beat, in raster order
   * - ``tex_in_valid``, ``tex_in_data``
     - in
     - 1, 512
     - west
     - Texture return bus in
   * - ``tex_out_valid``, ``tex_out_data``
     - out
     - 1, 512
     - east
     - Texture return bus out, two cycles after in
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - west
     - Scan. ``scan_en`` is 0 in functional mode
   * - ``flush_valid``, ``flush_data``, ``flush_addr``, ``flush_last``, ``flush_ready``
     - out, out, out, out, in
     - 1, 256, 15, 1, 1
     - east
     - Released pixels to tile memory, two a beat, in raster order
   * - ``cfg_clk_en``
     - in
     - 1
     - east
     - Enable of the ``cfg_clk`` gate, never reset
   * - ``cfg_rst_n``
     - in
     - 1
     - east
     - Reset of the configuration block
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - east
     - AXI4-Lite write address (``cfg_clk``)
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - east
     - AXI4-Lite write data (``cfg_clk``)
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - east
     - AXI4-Lite write response (``cfg_clk``)
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - east
     - AXI4-Lite read address (``cfg_clk``)
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - east
     - AXI4-Lite read data (``cfg_clk``)

AXI4-Lite has no protection signals here; an interconnect that carries them drops them at the
block.

Result format
-------------

.. list-table:: ``resN_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``x``
     - Pixel column in the tile
   * - 9:5
     - ``y``
     - Pixel row in the tile
   * - 12:10
     - ``light``
     - Light, 0 to ``LIGHTS`` - 1
   * - 15:13
     - ``sample``
     - Sample index, 0 to 7
   * - 16
     - ``hit``
     - The shadow ray hit an occluder
   * - 32:17
     - ``distance``
     - FP16 distance to the occluder. Read only when ``hit`` is 1; the sign bit is ignored
   * - 38:33
     - ``tag``
     - Tile tag. Bit 33 (``tag[0]``) selects the tile buffer
   * - 39
     - reserved
     - Ignored. The ray unit may drive any value

Raster format
-------------

A beat declares one quad, the pixels (2qx + dx, 2qy + dy) for dx and dy in 0 and 1. Pixel p of
the quad is p = 2dy + dx.

.. list-table:: ``rast_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``qx``
     - Quad column (pixel x = 2qx + dx)
   * - 7:4
     - ``qy``
     - Quad row
   * - 13:8
     - ``tag``
     - Tile tag. Bit 8 (``tag[0]``) selects the tile buffer
   * - 14
     - ``last``
     - Last quad of the tile
   * - 15
     - ``group``
     - Light group. Lights 4j to 4j + 3 are declared by a beat of group j
   * - 143:16
     - ``mask``
     - Expected sample mask of pixel p, slot s: bits 16 + 8(4p + s) + 7 to 16 + 8(4p + s). Slot s
       is light 4 x ``group`` + s. Slots of lights at or above ``LIGHTS`` are ignored

Tiles are declared in order, quads of a tile in increasing quad index ``{qy, qx}``, and a quad
may be skipped. Consecutive tiles use alternate tile buffers, starting with buffer 0 after
reset. A beat is dropped and counted in ``ERR_RASTER`` when it starts a tile in the wrong
buffer or has a quad index not above the previous one in its tile. A dropped beat that has
``last`` set still ends its tile if that tile is open. A beat that starts a tile in the wrong
buffer is accepted only once the buffer that the next tile must use is free, and is then
dropped and opens no tile. Within a tile only the first beat's tag counts, so a later beat with
another tag still belongs to the open tile.

At ``LIGHTS`` up to 4 every beat has group 0, and a beat with group 1 is dropped and counted
as well.

At ``LIGHTS`` = 5 every quad takes two beats in a row, group 0 (lights 0 to 3) and then group 1
(light 4 in slot 0, slots 1 to 3 ignored), with the same quad index. Only a group 0 beat can
start a tile, and only a group 1 beat can end one, so ``last`` is ignored on a group 0 beat.
The accepted beats are paired in order: a group 0 beat and the beat right after it form a pair
when that beat has group 1 and the same quad index. A group 0 beat that is not followed so is
dropped alone, and so is a group 1 beat that is not the second beat of a pair. A pair is then
checked as one quad, against the rules above, and dropped whole when its first beat starts a
tile in the wrong buffer or its quad index is not above the previous one. Every dropped beat
counts once in ``ERR_RASTER``, so a dropped pair counts twice. For example, the beats (q3, g0),
(q5, g0), (q5, g1), (q6, g1) declare quad 5 and drop the other two beats, counting 2.

Pairing does not change when a tile opens or ends. Both happen as the beats are accepted, before
the beat after them is known, so a group 0 beat that starts a tile in the buffer that the next
tile must use opens it with its own tag even when it is then dropped alone, and the pair that
follows belongs to that tile. A lone group 0 beat that opens a tile, followed by a lone group 1
beat with ``last``, gives a tile that declares nothing and is flushed with every pixel released
as if declared with empty masks. A group 0 beat waits in the block for the beat after it, and is
dropped and counted only when that beat has been accepted. While no tile is being declared, the
port takes no beat, of either group, until the buffer that the next tile must use is free. In
revision A0, while a tile is being declared, ``rast_ready`` is low for at most one cycle in a
row, once a quad while a group 0 beat waits for its partner.

The ray unit may launch a quad's rays from the cycle after its last beat transfers (the group 1
beat at ``LIGHTS`` = 5). The block accepts a beat that starts a tile only once that tile's
buffer is free, so every accepted quad can complete. At ``LIGHTS`` = 5 a quad counts as
declared, for the results that wait for it, once both of its beats have been accepted and
paired.

Flush format
------------

A beat carries the pixels (2k, y) and (2k + 1, y) of one tile.

.. list-table::
   :header-rows: 1

   * - Port and bits
     - Content
   * - ``flush_data[127:0]``
     - Pixel (2k, y)
   * - ``flush_data[255:128]``
     - Pixel (2k + 1, y)
   * - ``flush_addr[14:0]``
     - ``{tag[5:0], y[4:0], k[3:0]}``
   * - ``flush_last``
     - 1 on the tile's last beat (y = 31, k = 15)

Within a pixel's 128 bits, light l takes bits 24l + 23 to 24l: visibility in the low 8 bits and
the FP16 mean blocker distance in the high 16. Bits 127 to 24 x ``LIGHTS`` are 0. Beats leave in
raster order, 512 a tile, and tiles in the order that they were declared.

Results of a pixel
------------------

Each pixel and light has a record with the expected mask E from its declaration, the received
mask R, the hit mask H, the minimum occluder distance M (FP16) and a distance sum S.

A declaration sets E, clears R, H and S, and sets M to +infinity (0x7C00). A result for sample i
with ``hit`` = 0 sets R[i]. One with ``hit`` = 1 also sets H[i], lowers M to its distance if
smaller, and adds its fixed-point distance to S. The fixed-point distance is

  ``d_fix = min(8191, floor(16 |d| + 1/2))``,

so four fraction bits and a ceiling that keeps eight samples inside 16 bits. Infinity and NaN
give 8191. M compares the 15 low bits of the FP16 codes as unsigned numbers.

A pixel is released once it is declared and R covers E for every light. A pixel that its tile
never declared is released as if declared with empty masks once the tile's last quad has been
seen. For a released pixel and light, with e = popcount(E) and h = popcount(H):

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - visibility
     - 255 if e = 0, else ``floor(255 (e - h) / e + 1/2)``
   * - mean blocker distance
     - 0x0000 if h = 0. Otherwise S / (16 h) rounded to FP16, to nearest with ties to even,
       and then raised to M if it lies below M

The last rule keeps the mean at or above the nearest occluder where the fixed-point sum has
clipped a far distance or rounded a near one down.

Errors
------

A result is dropped, and changes no record, in the cases below. Each drop counts once in its
counter.

.. list-table::
   :header-rows: 1

   * - Counter
     - Case
   * - ``ERR_LIGHT``
     - ``light`` is ``LIGHTS`` or more
   * - ``ERR_TILE``
     - ``tag`` is not the tag of a tile that is open in the buffer that ``tag[0]`` selects
   * - ``ERR_UNDECLARED``
     - The pixel was skipped by its tile, or has been released already
   * - ``ERR_UNEXPECTED``
     - The sample is not in E
   * - ``ERR_DUPLICATE``
     - The sample is already in R
   * - ``ERR_RASTER``
     - A raster beat dropped, as listed under the raster format

A tile is open from its first accepted beat until its last flush beat transfers. ``ERR_LIGHT``
and ``ERR_TILE`` are judged, in that order, when a result leaves its port's buffer. A result for
an open tile whose quad has not yet been declared waits at its port, and its port accepts at
most one more result until it goes on. The other checks are made at the merge, in the order of
the table, so a result counts once. A result that reaches its record after the pixel was
released counts in ``ERR_UNDECLARED``, and one that arrives before counts as unexpected or
duplicate, so for a late result that meets its pixel's release the counter is free.

A tile closes only once every pixel has been released, that is, once R covers E everywhere, so
any result of the tile that is still on its way to its record then is a copy of a received
sample or an unexpected one. Such a late result left its port while its tile was open, and it
can reach its lane after the tile's last flush beat, when its buffer may already hold tile
n + 2. It is dropped and counted once, but which of ``ERR_TILE``, ``ERR_UNDECLARED``,
``ERR_UNEXPECTED`` and ``ERR_DUPLICATE`` takes it is free, because it depends on how long it
waits in its lane. The total of those four counters is exact, and no record changes.

The raster stream must give tile n + 2 a tag other than tile n's, since both use the same
buffer. When it takes the same tag, a late result of tile n that reaches its lane once tile
n + 2 has declared the pixel is checked against tile n + 2's record, and merges into it if the
sample is expected there and not yet received. Tags taken from a counter that steps by one at
every tile meet the rule, since a tag then returns only after 64 tiles.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Several results for different samples of one record in one cycle, on any ports
     - Each is merged once. The order among them is free, and the record is the same in
       every order
   * - Two results for one sample of one record, with the same or a different hit or distance
     - The first to reach the record merges and the other counts in ``ERR_DUPLICATE``. Which
       one is first is free while both are in the block
   * - A result and the declaration of its record
     - A result is only sent once its quad is declared, so it always merges into the new
       record
   * - A result for a record whose pixel is being released
     - The release reads the record only after R covers E, so the result is a duplicate or
       unexpected sample, and is dropped
   * - A late result of tile n and the opening of tile n + 2 in its buffer
     - The result is dropped and counted in one of four counters, which one is free (see
       "Errors")
   * - A late result of tile n and tile n + 2's declaration of its pixel under the same tag
     - Not allowed. The result is dropped or merges into tile n + 2's record, depending on
       when it reaches its lane
   * - A declaration and a merge for one lane's write port in one cycle
     - The declaration writes first
   * - A release read and a merge read on one lane's read port in one cycle
     - The release reads first
   * - An AXI4-Lite read and write accepted in the same ``cfg_clk`` cycle, same register
     - The read returns the value before the write
   * - An error and the clear of its counter in the same ``cfg_clk`` cycle
     - The counter becomes the number of errors of that cycle. An error is never lost
   * - An error and a clear of its ``STATUS`` bit
     - The clear takes away only the errors that the configuration block has taken before
       the clear's ``cfg_clk`` edge, and the bit stays set for any taken at that edge. An
       error decided in the clear's own ``cfg_clk`` cycle reaches the block later, within the
       4 ``core_clk`` cycles given under "Registers", and sets the bit again then, so a read
       right after the clear can return the bit as 0. An error is never lost
   * - Flush back-pressure
     - Releases stop once the return queues are full, then results stop once the lane
       queues are full. Nothing is dropped

Throughput and latency
----------------------

With four lights at four samples and a result offered on every port in every cycle, a tile
completes every 4,096 cycles or faster in steady state. A result that has no other result ahead
of it in its lane, and meets no declaration or release on its lane's ports, is written to its
record within 8 cycles of its transfer at the port.

Texture bus
-----------

``tex_out_valid`` in cycle n + 2 equals ``tex_in_valid`` of cycle n, and ``tex_out_data`` equals
``tex_in_data`` of cycle n when that was valid and otherwise holds the last valid beat. The bus
has no reset and passes data through either reset. ``tex_out_valid`` is known two cycles after
``tex_in_valid`` is.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks shift at up to 100 MHz, ``cfg_clk`` on every
``core_clk`` edge. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` through the flops of the top
and slice i. The lengths are given by the layout and listed in the runs. ``scan_out`` is 0 in the
RTL, before the chains are stitched.

Registers
---------

The configuration block decodes ``axi_awaddr[11:2]`` and ``axi_araddr[11:2]``; the two low bits
are ignored. Every access takes one beat; a write applies only to byte lanes whose
``axi_wstrb`` bit is set. An address that the table does not list reads 0 and gets ``SLVERR``
(2'b10) on either channel; every listed address gets ``OKAY``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4843_0501
     - 0x4843 in bits 31:16, ``LIGHTS`` in 15:8, revision 1 in 7:0
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - Bit 0 ``count_en``: error counters count while 1. Bits 31:1 read 0
   * - 0x008
     - ``STATUS``
     - RW1C, RO
     - 0x0000_0000
     - Bits 5:0 sticky error flags, in the order ``ERR_LIGHT``, ``ERR_TILE``, ``ERR_UNDECLARED``,
       ``ERR_UNEXPECTED``, ``ERR_DUPLICATE``, ``ERR_RASTER``; set by any error of that kind
       whether ``count_en`` is set or not, cleared by writing 1. Bit 6 is reserved and reads 0.
       Bits 9:8 (RO) are 1 while tile buffer 0 or 1 is open. Others read 0
   * - 0x010 to 0x024
     - ``ERR_LIGHT``, ``ERR_TILE``, ``ERR_UNDECLARED``, ``ERR_UNEXPECTED``, ``ERR_DUPLICATE``,
       ``ERR_RASTER``
     - RO, write clears
     - 0
     - 16-bit error counts in bits 15:0, stopping at 0xFFFF. Bits 31:16 read 0. A write with
       ``axi_wstrb[0]`` set clears the counter, whatever the data

``STATUS`` bits 9:8 and the counters see an error or a tile change at most 4 ``core_clk`` cycles
after it is decided: when a result leaves its port's buffer, when a raster beat leaves the
decoder's buffer, or at the merge. Clearing a counter while ``count_en`` is 0 sets it to 0.

AXI4-Lite handshakes: ``axi_awready`` and ``axi_wready`` are high together for one cycle, the
``cfg_clk`` cycle after one in which ``axi_awvalid`` and ``axi_wvalid`` are both high and
``axi_bvalid`` and ``axi_awready`` are low, and ``axi_bvalid`` follows in the next cycle.
``axi_arready`` is high for one cycle, the cycle after one in which ``axi_arvalid`` is high and
``axi_rvalid`` and ``axi_arready`` are low, and ``axi_rvalid`` follows in the next cycle. Each side
holds its response until the master's ready.

Revision A1
-----------

A1 is a metal-only revision of A0 with two changes: a lane's write port serves a merge first
while three or more of its results wait, and ``STATUS`` bit 6 becomes a sticky flag for a
raster beat that waits for a tile buffer that is still flushing. Everything that this section
does not list is as in A0, and the ``ID`` register reads 0x4843_0501 in both revisions, so
software cannot tell them apart by it.

.. list-table:: ``STATUS`` in A1
   :header-rows: 1

   * - Bits
     - A0
     - A1
   * - 5:0
     - Sticky error flags, RW1C
     - As in A0
   * - 6
     - Reserved, reads 0, a write has no effect
     - ``TARGET_FLUSHING``, a sticky status flag, RW1C. Set when a raster beat waits at the
       port for the tile buffer of the next tile while that buffer is still flushing, cleared
       by writing 1 with ``axi_wstrb[0]`` set. Not affected by ``count_en``
   * - 9:8
     - Tile buffer 0 or 1 open, RO
     - As in A0

Bit 6 is set by every ``core_clk`` cycle in which ``rast_valid`` is high, no tile is being
declared, and the buffer that the next tile must use still holds a tile whose last flush beat
has not transferred or has transferred in the cycle before. No tile is being declared after
reset, and from the cycle after a tile's ending beat transfers until the next beat that starts
a tile transfers. Tiles use the buffers in turn, buffer 0 first after reset. The beat's own
fields do not matter, and ``rast_ready`` is low in every such cycle, so the condition lasts for
as long as the beat waits. A condition of any single cycle sets the bit.

The bit is set in normal operation and is not an error. Whenever the raster unit runs ahead of
the flush, the first beat of a tile waits for the buffer of the tile two before it, so in
steady streaming the bit is set in every tile. In the throughput workload, for example, tile
2's first beat waits for buffer 0 from about cycle 1,540. Software reads the bit as a sign
that the raster unit ran ahead, and a bench must expect it set in such runs.

Bit 6 is set two or three ``core_clk`` cycles after the condition, as the table gives for a
condition in the ``core_clk`` cycle that ends at ``core_clk`` edge t. A read returns the bit
as it was before the ``cfg_clk`` edge at which the read is accepted (``axi_arvalid`` and
``axi_arready`` high), so the first read that returns it set is accepted at the next
``cfg_clk`` edge after the set.

.. list-table:: From the condition to a read, A1
   :header-rows: 1

   * - Edge t
     - Bit 6 set at edge
     - First read that returns it set, accepted at edge
   * - A ``cfg_clk`` edge
     - t + 2
     - t + 4
   * - Not a ``cfg_clk`` edge
     - t + 3
     - t + 5

A beat that still waits after a clear sets the bit again.

.. list-table:: Requests that meet, A1
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A declaration and a merge for one lane's write port in one cycle
     - The merge writes first while that lane's ingress queue holds three or more results at the
       start of the cycle (its entry 2 is valid). Otherwise the declaration writes first. A
       merge that drops its result never takes the port
   * - A condition for ``STATUS`` bit 6 and a clear of the bit accepted at ``cfg_clk`` edge E
     - The clear takes away only what was handed over before E. A condition in the
       ``cfg_clk`` cycle before the clear's (the ``core_clk`` cycles that end at E - 3 and
       E - 2) is handed over at E, and the bit stays set. A condition in the clear's own
       ``cfg_clk`` cycle (ending at E - 1 or E) sets the bit again at E + 2, so a read
       accepted at E + 2 returns 0 and one accepted at E + 4 returns 1

While a lane holds declarations, its slice's declaration queue fills to its four entries, and
then the raster port stalls (``rast_ready`` low) until the lane writes them. A result port
whose head is for a quad behind the waiting beat stops with it, and so do the results behind
that head. Nothing is dropped. The formats and the ports' timing constraints are as in A0, but
the cycles in which readies rise and flush beats leave can differ. For the same accepted beats
and results, the flush beats carry the same data and addresses in the same order as in A0.

.. list-table:: What a reset of one domain alone does to ``STATUS`` bit 6, A1
   :header-rows: 1

   * - Reset
     - Bit 6
   * - ``core_rst_n`` alone
     - Kept. A condition that the configuration block has not yet taken when the core logic
       enters reset is lost, and none can occur until two tiles have been opened again
   * - ``cfg_rst_n`` alone
     - Cleared, reads 0 after the reset. A condition taken while the configuration logic is in
       reset is lost, and a beat that still waits after the reset sets the bit again
