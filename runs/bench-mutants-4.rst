bench-mutants-4: the A0 order case in every slice and lane, and a stale result in E2
====================================================================================

The A0 order case of the ``directed`` run fed lane 4 of slice 0 alone, so the mutants that
give one lane of another slice A1's order (merges ahead of declarations while three results
wait) survived: survivor 104 of the slice's draw in lane 1, and survivor 14 of the top's draw,
which was taken to be the same change in slice 6, lane 3. The case now runs 41 phases. Phase 1
is as before. Each later phase floods one lane from ports 0 and 1 and a lane of the slice
beside it from ports 2 and 3, with 128 results each, while the next tile declares their
column, and that tile's results are the next phase's floods. Every lane of every slice is
flooded twice, once from each pair of ports and beside two different lanes. A phase fails
when a beat of its tile is taken after the earlier of the two floods' last results, or when
the raster port waits more than 12 cycles. When several phases fail, the bench names the lane
that all of them share.

The check was seen to fail on a scratch copy of the RTL, outside the repository, in which the
merge lane's ``merge_first`` took the hold register's output inverted wherever a per-instance
condition on ``slice_id`` and the lane number chose it. With no lane chosen the ``directed``
run passed. The first lines of each failing run::

  (a) lane 1 of every slice
  ERROR cycle 37521: write order phase 8, slice 0 lane 1 from ports 0 and 1 and slice 1 lane 2
    from ports 2 and 3: raster port took 11 of 32 beats by the floods' last result, so merges
    went first
  (b) slice 6, lane 3
  ERROR cycle 74770: write order phase 34, slice 6 lane 3 from ports 0 and 1 and slice 7 lane 4
    from ports 2 and 3: raster port took 11 of 32 beats by the floods' last result, so merges
    went first
  ERROR cycle 84764: write order: merges went first in slice 6 lane 3, flooded in each of the
    failing phases 34, 37
  (c) slice 7, lane 0
  ERROR cycle 71908: write order phase 32, slice 6 lane 4 from ports 0 and 1 and slice 7 lane 0
    from ports 2 and 3: raster port took 11 of 32 beats by the floods' last result, so merges
    went first
  ERROR cycle 84764: write order: merges went first in slice 7 lane 0, flooded in each of the
    failing phases 32, 41
  (d) slice 0, lane 4
  ERROR cycle 27475: write order phase 1, slice 0 lane 4 from port 0: raster port took 12 of 32
    beats by the floods' last result, so merges went first
  ERROR cycle 84734: write order: merges went first in slice 0 lane 4, flooded in each of the
    failing phases 1, 2, 5

Each failing phase also failed its wait limit (70 to 106 cycles against 12). Run (a) stopped at
the bench's tenth error, in phase 18. Without a mutant every phase took all of its tile's
beats, with at most 2 cycles between two of them.

A1's bench is unchanged: ``eco/bench.patch`` was made again as the difference from the new A0
bench to the A1 bench that the old patch gave, and ``make a1-sources`` yields the same A1
files as before, byte for byte. ``signoff run signoff/hac_slice_a1.toml --only design,bench``
passed (12 of 12 bench items).

Each phase costs about 1,430 cycles, nearly all of them the flush of the tile two phases back,
which must end before the next tile can declare. The ``directed`` run went from about 31,000 to
88,000 cycles, and to 91,000 with the stale-tag case below. The bench's runs were timed with ``make bench`` (three build threads) on the
shared machine, alternating between a clone of the old bench and the new one, and by the
sign-off command's bench check, which ran its runs four at a time. The design files' bench
budgets were raised by 4 s, the increase of the ``directed`` run, which both benches run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1677450
     - fec6110, the order case in every lane
     - with the stale-tag case as well
   * - ``make bench``, 11 runs, total
     - 11.05, 9.88, 10.98, 12.16, 12.15; 12.62, 11.16, 11.17 s
     - 12.54, 11.41, 15.50, 15.49, 16.67 s
     - 16.49, 16.65, 15.23, 12.89 s
   * - ``make bench``, ``directed`` alone
     - 1.89, 1.35, 1.52, 2.19, 2.01; 2.01, 1.64, 2.12 s
     - 4.85, 4.17, 5.22, 4.77, 6.57 s
     - 5.84, 6.05, 4.85, 5.00 s
   * - Sign-off bench check, simulation time, top (11 runs) and slice (9 runs)
     - 9.67 s, 10.23 s
     - 14.87 and 18.20 s, 13.52 and 13.19 s
     - 18.16 s, 14.53 s
   * - Bench budget in the design files, top and slice
     - 31 s, 28 s
     - 35 s, 32 s
     - 35 s, 32 s
   * - Mutants of the slice's draw, all and control
     - 26 of 30, 13 of 20 (slice-signoff-8f1abc9)
     - 27 of 30, 14 of 20
     - 27 of 30, 15 of 20
   * - Mutants of the top's draw, all and control
     - 25 of 30, 16 of 20 (top-signoff-8f1abc9-2)
     - 25 of 30, 16 of 20
     - 25 of 30, 16 of 20

The two columns on the right come from ``signoff run signoff/hac_slice.toml --only
design,bench,mutants,coverage -j 4 --out /var/cache/hac/benchwork_so/slice`` and the same for
``signoff/hac_top.toml`` with ``--out /var/cache/hac/benchwork_so/top``, one after the other,
on each commit's tree. The verdict lines of the runs on fec6110::

  SIGNOFF PARTIAL hac_slice (not signed off): 4 passed; not run: lock, gatesim, ...
  SIGNOFF PARTIAL hac_top (not signed off): 3 passed; open: mutants; not run: lock, gatesim, ...

and of the runs with the stale-tag case, which the folders now hold::

  SIGNOFF PARTIAL hac_slice (not signed off): 4 passed; not run: lock, gatesim, ...
  SIGNOFF PARTIAL hac_top (not signed off): 3 passed; open: mutants; not run: lock, gatesim, ...

The slice's runs passed design, bench, coverage and mutants, with its pending row removed; a
first run on fec6110's bench, with the row still in place, failed only on that row. The top's
mutants check is open on its pending row. Coverage: 98.9% of lines and 98.6% of branches on the
slice, 99.4% and 98.6% on the top, in every run.

Survivor 104 of the slice's draw (the hold register's output inverted in lane 1) is caught by
the ``directed`` run, and the slice's control share now meets its bar. Survivor 14 of the top's
draw is not the inversion: it holds the register's output ``low_n`` at 1 in ``!low_n``, which
is the value that the register takes at its first clock edge (its D input is the tie cell's 0)
and keeps. It differs from the design only before that edge, so no input can change an output,
and the top's share stays at 25 of 30, one short of its bar. The check did not prove it
equivalent: its proof cuts the kit cell out, which leaves ``low_n`` free. bench-mutants-5 proves
it equal to its module with the equivalence tool.

Survivor 98 of the slice's draw and survivor 24 of the top's
------------------------------------------------------------

Survivor 98 holds ``tag_stale`` at 0 in E2's drop of lane 0. The specification makes a result
a tile error in E2 when it reached the slice just as its tile closed, and no case sent one:
the bench's late results were all dropped at the arbiter. A result can meet a new tag in E2
when the arbiter sends it in the last cycles of its tile, results of the other buffer fill the
lane ahead of it, and the next tile of its buffer declares its word meanwhile. With the mutant,
such a result whose word the new tile expects afresh is neither dropped nor merged, and E2
holds it for good. A new case of the ``directed`` run, ``stale_tag_case``, builds exactly
that: the bench holds a tile's last flush beat until seven results of the other buffer's tile
and then a second copy of the tile's own sample have entered lane 0 of slice 0, and lets it go
as the copy leaves the arbiter. The next tile of the buffer declares the copy's pixel with that
sample expected, which the copy meets in E2. The model takes each result at its port and
counts the copy as a duplicate; the case moves that count to the tile errors and reads both
counters and ``STATUS``. A probe of a scratch copy of the RTL printed the copy in E2 with a
new tag, declared, expected and not yet received, and its drop. With the mutant in lane 0 of
every slice, and of slice 0 alone, the run failed::

  ERROR cycle 88784: read of 014: 0000001e, expected 00000002
  ERROR cycle 93797: traffic did not drain in 5000 cycles (0 beats, 0 results queued, 2 tiles open)

The sign-off draw now catches survivor 98, in the ``directed`` run. The case adds about 3,600
cycles.

Survivor 24 sets bit 1 of the value that the arbiter's lane-credit read gives a head whose
light is 5 to 7, the default ahead of the loop over the lights. Such a head has ``light_ok``
low, so it is not eligible and is never sent, whatever the read gives, and the read drives
nothing but the send. The head is dropped and counted as a light error in either design. No
input changes an output, so no bench stimulus can reach it; the check's proof did not decide it
within its time at the top, and bench-mutants-5 proves it equal to the arbiter module.

With 14 and 24 beyond any stimulus, the top's share could reach its bar only through 0, 1 or
23. Survivors 0 and 109 of the top's draw return a declaration credit one cycle early, while
the lanes write the head. A scratch copy with each of these changes passed the ``directed``
run with the raster timing of the unchanged RTL in all 41 phases (53 cycles for the 32 beats
of a one-column tile, 94 for the 64 of two columns). In A0's order each lane writes a
declaration in the two cycles after its push and the raster port passes at most two beats in
three cycles, so the slice's four credits are never the limit there (reading, which the
run above agrees with). Survivors 1 and 23 act
only in declaration-queue entries 1 to 3, which A0's order does not fill.

Survivors left
--------------

Reasons marked "reading" come from the RTL and were not probed by a simulation or a proof.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 40

   * - Draw
     - Mutant
     - Change
     - Reason
   * - slice
     - 5
     - Lane 2's declaration queue: bit 0 of entry 1's odd-row mask stuck at 0
     - At five lights a slice takes one declaration in three cycles and writes it in two, so
       entry 1 is never filled in A0's order (reading, bench-mutants-2)
   * - slice
     - 8
     - The write clock of lane 1's buffer-0 tile RAM inverted
     - The write lands half a cycle early. It shows only where a read of the same word at the
       same edge uses the RAM's data, and there E1 takes the written record instead; a
       released word is not written again in its tile (reading)
   * - slice
     - 24
     - Lane 0: bit 0 of E1's word stuck at 0 where a declaration in flight sets E1's declared
       bit
     - Needs a result for an undeclared word in E1 in the very cycle that the word beside it
       is declared. No case aims at that cycle (reading)
   * - slice
     - 101, 102, 107
     - Load of entry 3 of a declaration queue inverted or stuck at 1
     - Entries 1 to 3 are filled only in A1's order (reading, bench-mutants-3)
   * - slice
     - 105, 109
     - The retire compare stuck at 1; the probe's base compare stuck at 0
     - Matter only while a lane's declaration queue holds more than the head, in A1's order
       (reading, as listed before)
   * - top
     - 0
     - Slice 6: ``outstanding[1]`` stuck at 1 in the retire compare
     - Returns a declaration credit one cycle early while the lanes write the head; A0's order
       never runs out of credits (reading, and one ``directed`` run of a scratch copy with the
       same raster timing)
   * - top
     - 1, 23
     - A declaration queue's pop stuck at 1 in one entry's keep; one bit of an entry's shifted
       mask inverted
     - Entries 1 to 3 are filled only in A1's order (reading)
   * - top
     - 14
     - Slice 6, lane 3: the hold register's ``low_n`` stuck at 1 in ``!low_n``
     - The register's own value from its first clock edge on: no input changes an output
       (proved at module scope, bench-mutants-5)
   * - top
     - 24
     - The arbiter: bit 1 of the lane-credit read's default, the value for lights 5 to 7
     - A head of light 5 to 7 is not eligible and is dropped, so that value is never used:
       no input changes an output (proved at module scope, bench-mutants-5)
   * - top
     - 93, 97, 100, 109
     - ``decl_hits_e2``'s buffer compare; a declaration queue's pop and load terms; slice 3's
       retire compare inverted
     - As in bench-mutants-3 and the pending list: 93 by reading, the others in A1's order.
       Mutant 109 returns a credit one cycle early, as 0 does, with the same raster timing in
       one ``directed`` run of a scratch copy

Not checked
-----------

* The scratch mutants were made by hand in a copy of the RTL; the sign-off draws were not
  changed or run with another seed.
* The stale-tag case depends on the cycle at which the copy reaches E2. Its counter reads fail
  if the copy is dropped as anything but a tile error, so a change of the pipeline's timing
  shows as a failing case rather than as a silent miss.
* The budget figures in the design files were raised by the measured increase; the bench's
  runs were not timed on an idle machine.
* No whole sign-off run was made; the figures above are of the function checks alone.
