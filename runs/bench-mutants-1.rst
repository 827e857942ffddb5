bench-mutants-1: the bench against the surviving mutants
========================================================

The first mutant check of the top (``signoff run signoff/hac_top.toml --only mutants``, at
02aa3e1 with the bench fix of ee9ebd7) caught 23 of 30 mutants over all modules, against 26
needed, and 15 of 20 in control logic. Most survivors only slowed the block or sat in queue
entries and credit values that the runs never reached: the bench printed the tile figure
without holding it to 4,096 cycles, and it could not offer raster beats back to back, so no
declaration queue ever held more than one entry.

The bench now fails the workload run above 4,096 cycles a tile, and a new run (``stress``)
declares back to back, aims all four ports at one lane while its slice writes declarations
and expects exactly the 18 results that the lane queue, E1, E2 and the port buffers hold,
sends a duplicate into every lane, and passes a tile's last flush beat through the packer's
skid entry.

.. list-table::
   :header-rows: 1

   * - Figure
     - 02aa3e1
     - a4de7c4
   * - Runs, total time
     - 8, 27.3 s
     - 9, 27.8 s
   * - Mutants caught, all modules
     - 23 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 15 of 20
     - 18 of 20

Four mutants still survive, and are listed here as weaknesses of the bench:

* An arbiter credit bit that gives a lane extra credit for a few cycles while it empties. It
  would show only if a declaration stall began at that moment, which needs raster beats held
  back until a given number of results is accepted.
* One done bit (slice 6, buffer 0, word 101, light 1) that shows only if the release pointer
  waits at that word while that light is incomplete. Catching every such bit needs a tile for
  each light and buffer with results in raster order behind the pointer.
* A declaration-queue load condition that matters only with three entries left when a
  declaration arrives. With four credits a slice and two write cycles an entry the queue never
  holds more than three, so no port traffic reaches it.
* The merge lane's compare of a declaration write with the E2 word. It matters only when a
  result of the previous tile in the same buffer, with the same tag, is still in E2 when the
  word is declared again, which the specification leaves undefined.

The slice's own draw (slice-signoff-1, before this change) caught 25 of 30 and has not been
run again.
