Design review
=============

The plan was reviewed before design work by reading it against the requirements alone. The
review worked concrete cases through the plan and recomputed its budgets, and reported only
faults that it could show. A second round of cases came from a later reading of the plan.
Every fix below is in the specification. No requirement was eased.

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
