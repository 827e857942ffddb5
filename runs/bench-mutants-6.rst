bench-mutants-6: a late result in E1 as its pixel is declared again under the same tag
======================================================================================

Survivor 24 of the slice's draw holds bit 0 of E1's word at 0 in lane 0, where E1's declared
bit takes a declaration pushed in the same cycle (``e1_declared_after``). It differs from the
design only in a cycle in which E1 holds a word with bit 0 set (x = 8 or 24 in slice 0) while a
declaration of the same buffer is pushed for that word's own quad or for the quad at x - 8 in
the same rows. Within one tile neither can happen. Quads are declared in increasing index, the
quad at x - 8 comes first, and a result leaves the arbiter only once its quad is declared, so
the slice has pushed the declaration before the result arrives (specification, "Result
ingress and arbiter"). A result of an earlier tile of the same buffer normally carries another
tag and is dropped as a tile error in E2 whatever its declared bit says.

The tags are the raster stream's to choose, and nothing in the interface keeps tile n + 2 from
taking tile n's tag. A result of tile n that the arbiter sends in the last cycles of n, and that
reaches E1 as tile n + 2 pushes its pixel's declaration, then has a current tag in E2. The
push sets the declared bit at once, but the lane writes the new record from its declaration
queue one edge later, so E2 still holds tile n's record, and the result is checked against
it. For a second copy of a sample that tile n has merged, that check gives a duplicate. The
model takes each result at its port and counts the copy as a duplicate of tile n too, so it
predicts this case without any change. With the mutant the copy misses the push and is dropped
as undeclared.

The case
--------

``reused_tag_case`` is the last case of the ``directed`` run. Tile T expects sample 0 of light 0
at pixel (8, 0), which is word 1 of slice 0, and gets it. Tile U, in the other buffer, expects
every sample of light 0 at (0, 0) and (0, 1). Tile T2 takes T's tag and expects sample 0 at
(8, 0) again. T's last flush beat is held while five results of U and then a second copy of T's
sample enter lane 0, and it goes as the copy leaves the arbiter. The copy reaches E1 in the
cycle of T2's push, is dropped as a duplicate, and T2's own result merges. The case reads
``ERR_UNDECLARED``, ``ERR_DUPLICATE`` and ``STATUS`` against the model, and T2's flush beat is
checked as every beat is.

The case passes only in that one cycle. A scratch copy of the bench, outside the repository,
printed lane 0 of slice 0 through hierarchical references and took the number of results of U
ahead of the copy from a plusarg. With the unchanged RTL the probe showed the copy in E1 with
the push, its declared bit not yet set and set after the edge, and its drop in E2 while the
declaration waited for the write port::

  PROBE cycle 1412 push 1 base 01 buf 0 | e1 1 word 01 tag 16 capt 0 lookup 0 after 1 | ...
  PROBE cycle 1413 push 0 base 01 buf 0 | e1 0 word 01 tag 16 capt 0 lookup 1 after 1 | e2 1 word 01 tag 16 decl 1 drop 1 grant 0 | dreq 1 ...

The sweep below shows what each timing gives. The copy and T2's own result carry different
distances (0x3C00 and 0x4000), so that a copy which comes late fails in T2's flush beat.

.. list-table::
   :header-rows: 1

   * - Results of U ahead of the copy
     - Copy in E1
     - Unchanged RTL
     - Survivor 24 in lane 0
   * - 3, 4
     - before the push
     - fails, ``ERR_UNDECLARED`` reads 1
     - fails the same way
   * - 5 (the case)
     - in the cycle of the push
     - passes
     - fails, ``ERR_UNDECLARED`` reads 1
   * - 6, 7
     - after the push
     - fails, T2's flush beat carries the copy's distance
     - fails the same way

The check was seen to fail on a scratch copy of the RTL in which only lane 0 of each slice used
word bit 0 = 0 in that compare. The ``directed`` run failed in Verilator and in the simulator
with the same counter reads. The sign-off check's own run of mutant 24 gave::

  reused tag: copy taken at cycle 92799, T2's declaring beat at cycle 92803
  ERROR cycle 95490: read of 018: 00000001, expected 00000000
  ERROR cycle 95496: read of 020: 00000001, expected 00000002
  ERROR cycle 95502: STATUS read 00000036, expected 00000032 in bits other than 9:8
  BENCH FAIL (6 errors)

Results
-------

With the unchanged RTL all eleven runs of ``design.json`` passed in ``make bench`` (Verilator,
16.64 s in all, ``directed`` 5.91 s), and the ``directed`` run passed in the simulator. ``signoff run signoff/hac_slice.toml --only
bench,coverage,mutants -j 4`` on the commit that added the case gave::

  PASS  bench        12 of 12 items passed, 183 s
  PASS  coverage     3 of 3 items passed, 186 s
  PASS  mutants      2 of 2 items passed, 362 s
  SIGNOFF PARTIAL hac_slice (not signed off): 3 passed; not run: lock, design, gatesim, ...

with the mutants items "93.333 % (at least 85), 28 of 30 caught" and "75 % (at least 70), 15 of
20 caught", and survivor 24 caught by ``test=directed,seed=8``. Coverage stays at 98.9% of
lines and 98.6% of branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release runs of 11215d7)
     - With the case
   * - Survivor 24 of the slice's draw
     - survived
     - caught, ``directed`` run
   * - Mutants of the slice's draw, all and control
     - 27 of 30 (90%), 15 of 20 (75%)
     - 28 of 30 (93.3%), 15 of 20 (75%)
   * - ``directed`` run in Verilator, simulated time
     - 76 us (about 91,000 cycles)
     - 80 us (about 96,000 cycles)
   * - Sign-off bench check, simulation time, slice (9 runs)
     - 14.53 s (bench-mutants-4)
     - 12.85 s
   * - Bench budget of the slice's design file
     - 32 s
     - 32 s, unchanged

The survivors left are 5, 8, 101, 102, 105, 107 and 109, with the reasons that bench-mutants-4
gives.

A1
--

A1's bench no longer applied: its patch replaces the end of the ``directed`` run, where the new
case is called. ``eco/bench.patch`` was made again as the difference from the new A0 bench to
the A1 bench that the old patch gave (``diff -u`` with the ``a/`` and ``b/`` labels, which
reproduces the old patch from the old benches exactly). ``make a1-sources`` yields the same A1
files as before, byte for byte, and all nine runs of A1's slice design file passed in Verilator
on them. A1's ``directed`` run therefore does not run the new case. It already replaces A0's
late-result cases and the flush hold that they use with its own order cases and hold.

Weaknesses
----------

* The model mis-predicts a legal neighbour of this case. With six or seven results of U ahead,
  the copy reaches E1 after T2's push, reads T2's new record, and merges into it, as the drop
  checks in E2 give for a current tag. T2's own result is then the duplicate. The model still
  counts the copy against T, so it expects T2's own distance in T2's flush beat. Both rows of
  the sweep above fail on the unchanged RTL for that reason. The model was not changed. A late
  result under a reused tag is judged against whichever tile holds the tag when the result
  reaches its lane, and the interface says nothing about whether a tag may come back two tiles
  later.
* The case depends on the cycle at which the copy reaches E1. A change of the pipeline's or
  the decoder's timing makes it fail (as a counter read or a flush beat) rather than pass
  without reaching the cycle, but then it must be aimed again.
* The stale-tag case draws T2's tag at random and expects it to differ from T's. The two
  match for about 1 seed in 32, and that case would then fail (reading, not run). Seed 8 does
  not draw a match.

Function checks on every configuration
--------------------------------------

``signoff run signoff/NAME.toml --only bench,coverage,mutants,gatesim`` ran on all four
configurations from a clone of f26443a (the case and this record), with the layouts of 29cc12f,
which the case does not touch, and A1's sources made again by ``make a1-sources``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - bench, coverage, gatesim
     - Mutants, all and control
     - Before (29cc12f)
   * - hac_slice
     - pass, pass (98.9%, 98.6%), pass (18 items)
     - 93.3%, 75% (survivors 5 and 8; control 101, 102, 105, 107, 109)
     - 90%, 75%
   * - hac_slice_a1
     - pass, pass (98.9%, 98.6%), pass (18 items)
     - 86.7%, 80%
     - 86.7%, 80%
   * - hac_top
     - pass, pass (99.5%, 98.6%), pass (22 items)
     - 83.3%, 80%, still open (survivors 0, 1, 14, 23 and 24 of its draw)
     - 83.3%, 80%
   * - hac_top_a1
     - pass, pass (99.5%, 98.6%), pass (22 items)
     - 100%, 95%
     - 100%, 95%

The top's draw holds none of the slice's merge-lane compare, so its figure does not move.
These are the runs slice-function-f26443a, slice-a1-function-f26443a, top-function-f26443a and
top-a1-function-f26443a.

Not checked
-----------

* The scratch mutant was made by hand, and the sign-off draw was not run with another seed.
* No whole run or release run has been made on a commit with the case. Its function checks
  ran on every configuration (above), and its layouts are those of 29cc12f.
* The run times were measured on a shared machine, one run each.
