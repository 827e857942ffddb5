bench-mutants-2: the bench at five lights against the surviving mutants
=======================================================================

At five lights, with the bench shortened to 27.9 s (0adefd5), the top's mutant check
(``signoff run signoff/hac_top.toml --only mutants``) caught 25 of 30 mutants over all
modules, against 26 needed, and 17 of 20 in control logic. The survivors sat in the
arbiter's credit count, the scoreboard's done bits and the declaration and lane queues.

Two cases join the ``stress`` run. A credit tile sends one quad row's results a lane at a
time from all four ports at once, and every one of the 40 lanes must take exactly 16 results
in 6 cycles: the 8 that its credit allows and the 8 that the port buffers then hold. Two paced
tiles, one in each buffer, expect a single hit sample of one light in each pixel and send the
results in release order, eight at a time with 17 cycles between, so that each slice's release
pointer waits at its word while the pixel's other lights are done. Each case was first seen to
fail on a copy of the RTL with the mutation applied by hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0adefd5
     - with the two cases
   * - Runs, total time
     - 10, 27.9 s
     - 10, 27.9 s (``stress`` 5.4 s instead of 3.5 s)
   * - Mutants caught, all modules
     - 25 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20

Five mutants survive, and no legal traffic reaches them at five lights:

* Three in the declaration queue (an entry-valid select stuck at 1 or at 0, and the load of
  entry 3 with its kept-valid term inverted). At five lights an entry is pushed only by a
  declaring group 1 beat, which follows its group 0 beat, so pushes are at least two cycles
  apart. An entry pushed at t writes its two rows at t + 1 and t + 2 and pops at t + 2, so the
  queue never holds more than entry 0, and the mutated terms stay 0 either way. At four lights
  every beat pushes and these terms were reached.
* One in the lane queue (the free start of entry 7 with its kept-valid term inverted). It acts
  only when all eight entries are held, none leaves and a result arrives, but the lane's credit
  keeps queue entries and results in flight at 8 or fewer.
* One in the merge lane (``decl_hits_e2`` stuck at 0). E2's record register matters only
  while E2 holds a result behind a declaration of its own word. A word is declared once a tile,
  and its next declaration belongs to the buffer's next tile, which cannot start before this
  tile is flushed, and that needs the held result merged first.

These reasons come from reading the RTL against the specification; the mutants were not proved
equivalent by a tool. Coverage was not measured again after the two cases were added, which
only add traffic and keep every check.

bench-mutants-3 later checked the five with sequential equivalence from reset. None was proved,
and a directed simulation reached the lane-queue mutant with legal traffic at five lights, so
the reason given above for it is wrong.
