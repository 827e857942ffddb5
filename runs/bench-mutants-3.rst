bench-mutants-3: equivalence checks of the five surviving mutants
=================================================================

The five mutants of the top's draw that survive the bench (bench-mutants-2) were each applied
to a copy of the RTL and checked with sequential equivalence from reset, to turn the reasons
given there into proofs where the tool allows. ``tools/mutant_proofs/prove.sh MUTANT SCOPE
FOLDER`` builds the two copies, synthesizes the mutant as the flow does (registers kept, three
threads), writes the reference of the unchanged copy and runs the job file of the scope. The
claim is the mode that starts both designs after the reset (8 cycles of ``core_rst_n`` and
``cfg_rst_n`` low at the top, 2 of ``rst_n`` for a module), with registers free, ``scan_en`` at
0 and a budget of 3,600 s. Only exit 0 counts as a proof.

Two scopes were used. The module alone has every input free. At the top the mutant's own slice
is built from its RTL, with the mutant in its lane only, and the other seven slices are boxes
bound to the slice's slow Liberty view, as in the top's own equivalence check. The boxes'
outputs are free and shared by both designs, so an equivalent verdict there would hold for the
real block, while a difference would still have to be checked against real slices. Note that
every mutant of the draw sits inside a slice, so the top with all eight slices as boxes holds
none of them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 16 26 20

   * - Mutant
     - Change
     - Scope
     - Verdict
     - Time (wall, 3 threads)
   * - 33
     - In the lane queue of slice 2, light 4, ``free_start[7]`` reads ``kept_valid[7]``
       for ``!kept_valid[7]``
     - module
     - ``NOT-EQUIVALENT (exit 1)`` at ``entry_valid[7]``, frame 10
     - 2.6 s
   * -
     -
     - top, slice 2 open
     - ``INCONCLUSIVE (exit 2)``, budget used with no relation found
     - 42 min
   * - 93
     - In the merge lane of slice 4, light 1, ``decl_hits_e2`` is stuck at 0
     - module
     - ``NOT-EQUIVALENT (exit 1)`` at the tile RAM's ``wdata_in[55]``, frame 11
     - 3.6 s
   * -
     -
     - top, slice 4 open
     - ``INCONCLUSIVE (exit 2)``, budget used with no relation found
     - 45 min
   * - 1
     - In the declaration queue of slice 2, light 4, ``kept_valid[1]`` takes
       ``entry_valid[2]`` with or without a pop
     - none
     - not run, reachable in A1
     -
   * - 97
     - In the declaration queue of slice 2, light 3, ``kept_valid[2]`` keeps
       ``entry_valid[2]`` on a pop
     - none
     - not run, reachable in A1
     -
   * - 100
     - In the declaration queue of slice 4, light 0, ``load[3]`` needs ``kept_valid[3]`` set
       instead of clear
     - none
     - not run, reachable in A1
     -

The module runs show that the jobs fail on a mutant that free inputs reach. The top runs
ended without an answer. The line of mutant 33 reads::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
  share at 2502 s; no-proof no relation between the registers was found

and that of mutant 93 is the same with 2687 s. Both logs name a register of the mutated lane
as a suspect (``entry_valid[7]`` and ``e2_record[0]``), and both say that no trace was found in
which the designs part. So none of the five is proved equivalent. The
mutant top with one open slice is 47,400 cells (33) and 47,116 cells (93) at synthesis, each
with 11,221 registers, and the full top with eight open slices was not tried.

Lane queue (33)
---------------

bench-mutants-2 gave the wrong reason for this one. The mutated term is not only active when
all eight entries are held. With seven entries kept, no pop and one result arriving, the
unchanged queue writes entry 7 and the mutant drops the result. The lane's credit allows that
state, because the results in E1 and E2 have already returned theirs. Reading the RTL, the
queue must see no pop in the cycle of the arrival and in the four cycles before it. E2 gives
way in every cycle without a declaration write, and a slice takes at most one declaration in
three cycles, so a held E2 cannot stall the queue that long. The queue can be empty for most of
that time, though, and then only the last two cycles need a stall, which the head's probe of
the declaration queue and a release read can give.

A directed simulation of both RTL copies, not committed, reached it with legal traffic (cycles
count from the start of the run, with the resets released at cycle 10). The tile declares the
16 quads of row 0 with empty masks, except that quad (13, 0) expects sample 0 of light 4 at
x = 26. Quad (1, 1) then expects all samples of light 4 at x = 2 and ends the tile.
``flush_ready`` stays low until cycle 60, and the result for x = 26 enters port 3 at cycle 64,
so that its credit is still on its way back. From the cycle after the group 1 beat of quad
(1, 1) transfers (cycle 67), eight results for (2, 3) are offered, two on each port. Four reach
the lane together and find the head's row 1 record still being written, three follow, and the
last one arrives in a cycle with a release read:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lane queue held (entry 7 to 0)
     - Arriving
     - Pop blocked by
   * - 73
     - 00001111
     - 3
     - head's word still being declared
   * - 74
     - 01111111
     - 1
     - release read
   * - 75, RTL
     - 11111111
     -
     -
   * - 75, mutant
     - 01111111
     -
     -

The RTL flushed all 512 beats of the tile (last at cycle 1,418). The mutant flushed 49 and no
more in the 3,000 cycles of the run, because the lost sample never arrives and the lane keeps
one credit less. So
mutant 33 is reachable at five lights. It stays a survivor, and the bench needs a case that
holds a lane queue at seven entries with one result arriving in a cycle without a pop.

Merge lane (93)
---------------

``decl_hits_e2`` matters only while E2 holds a result, so while a declaration takes the write
port, and that declaration is for E2's own word. A result that can merge is not stale, so its
tag is the slice's current tag of that buffer, which the declaration's own beat has just set.
The same word cannot be declared twice in one tile, because the raster decoder drops a quad
index that is not above the previous one. A result is sent only once its quad is declared, and
the lane queue keeps it at the head while its word still has a declaration queued, so it never
reaches E2 ahead of its own declaration. A later tile with the same tag in the same buffer can
open only after this tile is flushed, and that needs the held sample merged first. This is a
reading of the RTL, not a proof, and the top-scope check above did not decide it.

Declaration queue (1, 97, 100)
------------------------------

These were not checked. At five lights the raster buffer passes at most two beats in three
cycles, and only a group 1 beat pushes, so one slice takes a declaration at most every third
cycle. An entry pushed in cycle t writes its two rows in t + 1 and t + 2 and leaves in t + 2,
so only entry 0 is ever used and the three mutated terms read entries 1 to 3, which stay 0.
This is a reading of the RTL. In revision A1 a merge write-back can go ahead of a declaration
while three or more results wait in the lane queue, so declarations wait and entries 1 to 3
fill. The three mutants are expected to be reachable there, so no equivalence proof was tried.

Not checked
-----------

* No top-scope proof decided. The full top with eight open slices was not run.
* The probe of mutant 33 is a simulation of one case, and its testbench is not part of the
  repository. The bench case that it points to is not written yet.
* The probe's runs printed assertion failures at the first four clock edges in both copies,
  while the reset had not yet reached the slices, and none later.
* Every run holds ``scan_en`` at 0.
