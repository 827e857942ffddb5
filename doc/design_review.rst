Design review
=============

The plan was reviewed before design work by reading it against the requirements alone. The
review worked concrete cases through the plan and recomputed its budgets, and reported only
faults that it could show. A second round of cases came from a later reading of the plan.
Every fix of those two rounds is in the specification. No requirement was eased.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gating the texture valid flop with its own valid holds a single beat in stage 1 with
       its clock stopped, so the register file receives it in every later cycle, and the
       gated valid never sees its reset.
     - high
     - Both valid flops run on the free clock. Only the 512 data flops of a stage are gated,
       by the valid that loads them.
     - Bench run ``directed``: single beats and gaps checked cycle by cycle. The four-state
       simulation after reset. Port-register skew of the gated stages in placed timing.
   * - R2
     - A pixel declared with an empty mask for one light never completes, so its slice's
       release pointer stops and the raster stream stalls for good. 0/0 and sum/0 were
       undefined.
     - high
     - A record write that leaves R covering E marks the light done, which an empty
       declaration does once written. Undeclared pixels of an ended tile are released as
       empty. Visibility 255 for no expected samples, mean 0 for no hits.
     - Bench runs ``workload`` and ``directed`` (partial and empty masks, skipped quads).
       Record-protocol model.
   * - R3
     - A result for a buffer that is still flushing, or one that overtakes its declaration,
       merges into the old record and is then overwritten, so the pixel never completes.
     - high
     - Results are sent only once their quad is declared. E0 waits while a declaration for
       its word is queued. Drop checks on tag and declared bit in E2.
     - Bench runs ``errors`` and ``directed`` (results ahead of their quad, buffer reuse).
       Record-protocol model.
   * - R4
     - A fixed window of forwarded writes misses a write when E2 is held behind several
       declarations, so a sample is lost.
     - high
     - E1 and E2 take every write to their word into their copy, held or not.
     - Lane-pipeline model with holds and both write orders. Bench run ``directed``
       (same-word results behind declarations).
   * - R5
     - Eight results for one lane cannot all be written within eight cycles of acceptance.
     - medium
     - The bound is the pipeline's, for a result that meets nothing in its lane. Loaded
       latency is reported.
     - RTL assertions on each stage. Bench runs ``workload`` and ``directed`` (burst of eight
       into one lane).
   * - R6
     - The planned slice outline was 62.8% full at synthesis, before hold cells, spares,
       taps and growth.
     - high
     - The outline is derived again from the first synthesis at 0.125 um2 a cell and 10%
       growth.
     - The project's utilization check on the placed and routed slice.
   * - R7
     - The spine was sized without the power grid's straps and the router's adjustment.
     - medium
     - The spine is sized from the tracks that remain, about 75 um.
     - Global-route overflow and congestion map of the first top placement.
   * - R8
     - The budgets used fast-corner clock-to-output.
     - medium
     - Budgets rebuilt from the SS Liberty, texture stages placed by hop budget.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty.
   * - R9
     - Change (a) did not fit 30 spare gates while lanes moved in lockstep.
     - medium
     - Each lane has its own declaration queue, and its ingress queue is compacted, so
       "three or more waiting" is one valid bit. About four gates a lane.
     - The A1 ECO run and its equivalence check.
   * - R10
     - A reset ``cfg_clk_en`` stops ``cfg_clk`` in a core reset alone, and a ready with a
       synchronous reset still accepts at the edge after reset asserts.
     - medium
     - ``cfg_clk_en`` drives the gate directly and is never reset. Readies drop from a
       register before the logic enters reset.
     - Bench runs ``core_reset``, ``cfg_reset`` and ``both_resets``.
   * - R11
     - Eight far hits overflow the 16-bit sum, and a duplicate sample adds its distance
       twice.
     - medium
     - The fixed-point distance is clamped at 8191. A duplicate is dropped and counted.
     - Bench runs ``directed`` (far distances) and ``errors`` (duplicates).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The decoder registers the first quad of tile N + 2 while its buffer still holds tile
       N, which lacks one sample. A result of N + 2 then waits at its port ahead of N's last
       result, so N never completes and the block hangs.
     - high
     - The raster port accepts a beat that starts a tile only once that tile's buffer is
       free, so every accepted quad can be declared. Results for an unopened tile cannot
       arrive, and waiting results always go on.
     - Bench run ``directed`` (tile N short of one sample with N + 2 offered). Record-protocol
       model.
   * - S2
     - In A1 a lane with three queued results keeps its write port, so an empty-mask pixel
       set done at its declaration is released before its record is written, and the reducer
       reads the record of the tile two earlier.
     - high
     - Done is set only by a record write. Release clears declared and done.
     - Bench run ``directed`` (empty masks over old records). Lane-pipeline model with the
       A1 order.
   * - S3
     - An asynchronously asserted reset pulls a ready low just before the neighbour's clock
       edge, so the neighbour sees a half-accepted transfer.
     - high
     - Reset assertion is synchronized too. Each ready drops from a register one cycle
       before the logic behind it is reset.
     - Every bench run checks that readies change only after a clock edge. Runs
       ``core_reset``, ``cfg_reset`` and ``both_resets``.
   * - S4
     - Resetting the texture valid flops loses beats that only pass through, and the bus has
       no ready.
     - medium
     - The texture valid flops have no reset. They are known two cycles after their input.
     - Bench runs ``core_reset`` and ``both_resets`` with continuous texture traffic. The
       four-state simulation.
   * - S5
     - A result for a sample outside the expected mask is merged, so a pixel whose expected
       samples all missed reports a blocker distance.
     - medium
     - The merge drops it and counts it in ``ERR_UNEXPECTED``.
     - Bench run ``errors``.

Revision A1
-----------

This round read the requirements and the Revision A1 section of the specification alone, with
the parts of the specification and of the Interface document that the section cites or that a
case needed. It worked the cases through the plan cycle by cycle where timing mattered and
recomputed the section's figures. The fixes of A1-1 to A1-9 were then taken into the
specification and the Interface document, and the flag gained a register beside the decoder
(A1-1). Cases A1-10 to A1-13 hold and are kept because they confirm figures that the
verification of A1 relies on. The cell counts of A1-12 are those of the first plan; the
specification's "Spare cells" gives the counts after A1-1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1-1
     - The flag's two flops sit at opposite ends of the die, ``flushing_seen`` beside the
       raster decoder on the west side and bit 6 beside the configuration block on the east
       side, across most of the die's 467 um. Two new single-cycle paths therefore cross the
       die: ``cfg_clk_en`` from its east pin, after its input delay, to the gates of
       ``flushing_seen``, and ``flushing_seen`` to the gates of bit 6. The second has 833 ps,
       because ``flushing_seen`` also changes at ``core_clk`` edges that are not ``cfg_clk``
       edges. A metal-only change can add no buffer, and the ten cells counted have no
       repeater. The A0 path from ``flush_ready`` across the die to the decoder missed by
       45.1 ps at SS (top-place-1) with repeaters placed freely. Moving ``flushing_seen`` east
       does not help, because ``target_flushing`` comes combinationally from ``rast_valid``,
       whose 415 ps input delay leaves about 390 ps.
     - high
     - Register ``target_flushing`` in a spare flop on a ``core_clk`` leaf beside the decoder
       and build ``flushing_seen`` on a ``core_clk`` leaf beside the configuration block, so
       that ``cfg_clk_en`` and the hand-over stay local. The new flop needs no reset gate,
       because the condition is 0 from the first cycle of core reset. Only a flop-to-flop path
       then crosses the die, with a whole cycle, and spare inverter pairs along the spine act
       as repeaters where the route needs them. Count them, give every new path its budget at
       SS with OCV in the specification, and check hold at FF on the short path from
       ``flushing_seen`` to bit 6. Bit 6 is then set two or three ``core_clk`` cycles after
       the condition, which both documents must say. The change stays well inside 30 cells.
     - Specification, Revision A1, "Target-still-flushing flag", "Timing of the flag" and
       "Spare cells". Interface, Revision A1 (the cycles from the condition to a read). The
       A1 RTL's ``u_decoder.target_flushing_q``. The timing at SS and FF is to be assigned to
       the A1 sign-off run
   * - A1-2
     - The Interface document's A1 table says that a condition for bit 6 and a clear of the
       bit in the same ``cfg_clk`` cycle leave the bit set. That holds only for a condition in
       the first ``core_clk`` cycle of that ``cfg_clk`` cycle. Take ``cfg_clk`` edges at
       ``core_clk`` edges 0, 2, 4 and 6, a clear accepted at edge 4, and a condition only in
       the cycle that ends at edge 4. ``flushing_seen`` takes it at edge 4, while bit 6 takes
       the clear and the old ``flushing_seen`` (0) at that edge and is cleared. It is set
       again at edge 6, so a read accepted at edge 6 returns 0. A bench written from the
       Interface document reports a fault there.
     - medium
     - Word the row as the specification's table does. A clear removes only what was handed
       over before its edge, and a condition in the last ``core_clk`` cycle of the clear's
       ``cfg_clk`` cycle sets the bit at the next ``cfg_clk`` edge. The A0 row for bits 5:0
       uses the same words and should be checked against the pending counts in the same way.
     - Interface, Revision A1 ("Requests that meet, A1"), and the A0 row for bits 5:0 under
       "Ordering and shared resources"
   * - A1-3
     - A0 was timed with ``merge_first`` at a constant 0, so ``decl_grant`` followed the
       declaration queue's request, a register output, and the tie blocked every path into
       the grant from E2. In A1 the grant depends on whether E2 writes, which comes from the
       drop checks on E2's forwarded record inside the one-cycle merge loop. The grant selects
       the macro's write address and data between declaration and merge, shifts the
       declaration queue and sets done bits, and ``entry_valid[2]`` now reaches the holds of
       E0 to E2 and the ingress queue's pop through a spare inverter up to 15 um away. No
       slack is known for any of these paths, and no cell on them can be resized.
     - medium
     - Before the change is scripted, time A0's routed slice at SS with OCV with the tie's
       net treated as a switching input, and give the worst slack through ``decl_grant`` in
       the specification. If it is negative, the write select must come from registered state
       only, for example by letting a valid E2 keep the slot whether or not it drops. That
       rule needs the wait argued again, since dropped results would then delay declarations.
     - The first ECO missed setup at SS by 150 ps through ``decl_grant`` (eco-slice-1), so
       the provision became a register that holds 0, which the timer does not take as a
       constant (specification, "RTL freeze" and "Write-port order"). A0's flow now times
       these paths, and A1's slice meets setup at SS by 15.66 ps, as A0 does (eco-slice-2)
   * - A1-4
     - The change cuts the output net of each lane's ``merge_first`` tie and of
       ``u_config.status_spare``, and it connects spare cells whose inputs were tied in A0. M1
       is a routing layer at both levels, so a tie placed beside its load can be joined to it
       by an M1 wire alone, and a spare cell's inputs can be tied in M1. Either cut changes
       M1, and A1 then differs from A0 on a layer through M1. The specification does not say
       how this is excluded.
     - medium
     - State that every cut and every new connection is made on V1 or above. Before
       scripting, check A0's routed database for a wire on M2 or above between the driver and
       each load of every net to be cut, and for inputs tied through V1 or above on every
       spare cell to be used. Choose other spares where the check fails.
     - Specification, Revision A1, "Cuts and connections", with the check there that A0's
       finished layouts hold no M1 wire in any signal net
   * - A1-5
     - The count of ten cells for bit 6 assumes that A0's routed top holds a tie,
       ``u_config.status_spare``, on bit 6 of the ``STATUS`` read path ahead of the read-data
       register, and a driven net ``target_flushing`` in the decoder. The provision list under
       RTL freeze names only the lane ties, ``decl_grant`` and ``status_write``. A bit that
       reads 0 at every address is a constant to synthesis, which can drop its mux input and
       its read-data flop and drive ``axi_rdata[6]`` from a tie, and a net with no load is
       removed unless it is kept. One inverter then cannot connect bit 6, which would need
       the ``STATUS`` decode and a ``cfg_clk`` register from spares.
     - medium
     - Name both in the provision list with the way synthesis and layout keep them. Confirm
       in A0's routed netlist that the tie feeds a read-mux input in front of the bit 6 read
       register and that ``target_flushing`` has a driver, and recount the cells if either is
       missing.
     - Specification, "RTL freeze" and Revision A1, "Provisions in A0", confirmed in A0's
       routed top netlist
   * - A1-6
     - The specification says that A0 only ever uses entry 0 of a declaration queue, because
       at five lights a slice gets a push at most every other cycle and writes it at once.
       The shift of entries 1 to 3, and E0's wait on a word held in them, have therefore
       never held a declaration in any A0 run, and the lane model stops at two entries. The
       directed test in Protocol models that fills a queue with four declarations in
       consecutive cycles cannot be made in A0 either. A1 first uses this logic, for example
       when a result for the word of entry 3 reaches E0 while entries 0 to 2 wait behind
       merges, and a fault in it sits in A0's frozen cells.
     - medium
     - Give the A1 bench directed cases that fill all four entries behind merges, with a
       result for each entry's word (both rows, both buffers) reaching E0 while the entry
       waits, and run the mutants of the queue and of E0's probe on A1. Say in the
       specification that A0's runs do not reach this logic.
     - Specification, Revision A1, "Declaration queue in A1". The bench's directed cases and
       the mutants on A1 are to be assigned
   * - A1-7
     - Bit 6 is set in normal operation. In the throughput workload the raster port declares
       tile 0 in about 770 cycles and tile 1 in the next 770, and tile 2's first beat is
       offered near cycle 1,540 while tile 0, whose results take about 4,096 cycles, still
       holds buffer 0. The bit is then set in every tile for as long as the raster stream
       runs ahead. The section builds it like the error flags and does not say this, so
       software or a bench that reads it as an error is wrong.
     - low
     - Say in both documents that the bit records raster run-ahead and is set in normal
       streaming, and that the requirement's "still flushing" is read as "last flush beat not
       yet transferred". The throughput run then expects the bit set.
     - Specification, Revision A1, "Target-still-flushing flag". Interface, Revision A1. The
       throughput run's check of the bit is to be assigned
   * - A1-8
     - "What A1 does not change" lists the ports and their timing as in A0. In the section's
       own example ``rast_ready`` stays low for about 65 cycles where A0 keeps taking beats.
       A result port whose head is for a quad behind the waiting beat then stops whole, so
       results for other lanes do not all keep going as "Declaration queue in A1" says, and
       releases and flush beats move with them. A bench that compares A1 with A0 cycle by
       cycle reports these as faults.
     - low
     - Say that formats and port timing constraints are unchanged, that the cycles of
       readies and flush beats can differ, and that flush data, addresses and order are the
       same for the same accepted beats and results. Correct the sentence on other lanes.
     - Specification, Revision A1, "Declaration queue in A1" and "What A1 does not change".
       Interface, Revision A1
   * - A1-9
     - The section says a long wait needs the ray unit to send one lane more than one result
       a cycle throughout. Its own example keeps entry 2 valid from cycle 8 to cycle 128 with
       one result a cycle, which a single port can deliver once a short burst on two ports has
       filled the queue to three. One port at full rate can therefore hold a lane's
       declarations for as long as it lasts, up to the bound of 2,048 merges.
     - low
     - Correct the condition to one result a cycle after a burst that fills three entries.
       The bound and the conclusion stand.
     - Specification, Revision A1, "Declaration queue in A1"
   * - A1-10
     - A lane holds four declarations behind merges while the raster port stalls for every
       slice. Checked for a lost declaration, a deadlock and the depth of the queue.
     - none
     - None needed. The top's four credits a slice bound what a slice holds to the queue's
       four entries. The merges that pass a waiting declaration need no declaration, and each
       sets a new sample of a record already written, at most 2 x 128 x 8 = 2,048. A result
       for a waiting quad stops at E0, E1 and E2 are empty two cycles later, and the four
       entries are written in the next eight. Recomputed: five credits in the loop leave three
       results in the queue at one a cycle, three entries and the decoder's one quad cover
       about 48 cycles at a declaration every 12, covering 2,048 would take about 170 entries,
       and a tile takes 768 cycles at the raster port. Neither protocol model has two lanes
       sharing a declaration credit, so this rests on the argument until a bench run covers it.
     - Bench run ``directed`` (A1): the declaration queue fills, the raster port stalls and resumes, nothing is lost
   * - A1-11
     - An empty-mask declaration waits behind merges (case S2), or has written row 0 and
       waits for row 1.
     - none
     - None needed. Declared bits are set at the push and done bits only by a record write,
       so an unwritten row is neither released as done nor as undeclared in an ended buffer.
       A written row 0 may be released while row 1 waits, and E0 waits on both rows until the
       entry retires.
     - Bench run ``directed`` (A1): an empty-mask declaration waits behind merges at the release pointer
   * - A1-12
     - Bit 6 at the ports and across resets: back-pressure inside a tile, the first tiles
       after reset, the decoder holding a tile's ending beat, the cycle after the last flush
       beat, one ``core_clk`` cycle between ``cfg_clk`` edges, and each reset alone.
     - none
     - None needed. Inside a tile a tile is being declared, so credits and A1's stall never
       set the bit. After a core reset both buffers are free, so the first two tiles cannot
       set it. With the ending beat still in the decoder and the next buffer free the port is
       full but the condition is false. A beat first offered in the cycle after the last
       flush beat sets it once and is accepted a cycle later. ``flushing_seen`` holds a
       one-cycle condition to the next ``cfg_clk`` edge. Core reset alone keeps the bit and
       cfg reset alone clears it. The cell counts hold: five inverters for the order, and for
       bit 6 three gates for ``flushing_seen`` and its reset from QN and ``cfg_clk_en``, at
       most four for the bit with the clear and its reset, and one inverter to the read path.
     - Bench run ``axi`` (A1): bit 6 set, cleared, set against clear, one-cycle conditions and each reset alone
   * - A1-13
     - The eight-cycle bound and the throughput target of 4,096 cycles a tile under the A1
       order.
     - none
     - None needed. A result that meets nothing in its lane passes the same pipeline. In the
       throughput workload a lane of lights 0 to 3 gets about 0.125 results a cycle and uses
       its write slot 640 times a tile (512 merges and 64 declarations of two rows), so entry
       2 is seldom valid and declarations seldom wait.
     - to be assigned
