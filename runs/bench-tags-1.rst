bench-tags-1: the bench's tiles keep to the interface's tag rule
================================================================

The Interface, section "Errors", now says that tile n + 2 must take a tag other than tile n's,
because a late copy of a result of tile n can otherwise merge into tile n + 2 (6104363). The
bench drew each tile's tag at random (five random bits and the buffer bit), so tile n + 2 took
tile n's tag about once in 32 tiles. No run had failed on it, since a failure also needs a late
copy in the few cycles around the reuse, but the random runs drove a stream that the interface
no longer allows.

Since 81f0a1b a draw that equals the last tag of its buffer is stepped on by one in its
drawn bits. The random calls are the same, so a run changes only where a draw collided. The
raster beats that start a tile in the wrong buffer, which open no tile, take their tag from a
draw that records nothing, and the stale-tag case records its derived tag for T2. The
reused-tag case still gives T2 the tag of T, on purpose (bench-mutants-6).

A scratch copy of the bench printed every stepped draw. Over the eleven runs of
``make bench`` it stepped seven::

  test=backpressure,seed=2    1
  test=both_reset,seed=5      1
  test=directed,seed=8        3
  test=lanes,seed=11          1
  test=stress,seed=9          1

Results
-------

``make bench`` passed all eleven runs (13.2 s). ``eco/bench.patch`` was made again by
``make a1-bench-patch`` and differs only in its line offsets. On a clean clone of 81f0a1b,
``signoff run signoff/NAME.toml --only design,bench,coverage,mutants -j 4`` (after
``make a1-sources``) gave, for each configuration:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench, coverage
     - Mutants, all / control
     - Before (release 1.2)
   * - hac_slice
     - 12 of 12, lines 98.9%, branches 98.6%
     - 93.3% / 75%
     - 93.3% / 75%
   * - hac_slice_a1
     - 12 of 12, lines 98.9%, branches 98.6%
     - 96.7% / 90%
     - 96.7% / 90%
   * - hac_top
     - 14 of 14, lines 99.4%, branches 98.6%
     - 83.3% / 80% (open, as before)
     - 83.3% / 80%
   * - hac_top_a1
     - 14 of 14, lines 99.5%, branches 98.6%
     - 100% / 95%
     - 100% / 95%

``signoff run signoff/NAME.toml --only gatesim -j 4`` then ran the new bench on the netlists of
release 1.2 (6104363), one configuration after another, in a clone checked out at 81f0a1b::

  hac_slice     PASS  gatesim      18 of 18 items passed, 629 s
  hac_slice_a1  PASS  gatesim      18 of 18 items passed, 593 s
  hac_top       PASS  gatesim      22 of 22 items passed, 238 s
  hac_top_a1    PASS  gatesim      22 of 22 items passed, 200 s

Not checked
-----------

* The rule is kept by the stimulus. No check of the bench reads the tags that it sends, and
  the reused-tag case breaks the rule on purpose.
* The layouts were not made again, since no input of them changed; release 1.2's sign-off
  runs hold the bench of 6104363.
