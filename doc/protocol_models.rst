Protocol models
===============

The record protocol is the block's main hazard: results come back out of order, a result may
reach the block before the slice has written its declaration, tile buffers are reused while
results are in flight, and every lane reads a record and writes it back three stages later. We
checked it with two small Murphi models before writing the RTL. Both are in ``model/murphi/``
and run with the Rumur model checker.

* ``record_protocol.m`` follows the messages: raster beats, results, declarations, merges,
  releases and flush beats, one step at a time, with the pipeline folded into one merge step.
* ``lane_pipeline.m`` follows one merge lane cycle by cycle: its ingress and declaration
  queues, E0 to E2 with their holds and forwarding, the write slot in A0 and A1 order, and the
  release read.

Running them
------------

``make model`` translates each model to C, compiles it with ``cc -O2 -mcx16``, and runs it on
one thread with a limit of 300 s and 4 GB. It fails on any error the model reports, on a
deadlock, on a time-out, and when ``rumur`` is missing (``make model-deps`` installs the Debian
package). ``make model-faults`` builds each model with each of its deliberate bugs (the
``FAULT`` constant) and passes only if the model reports the error named in ``model.mk``. Both
run outside CI. The output is in ``build/model/``, one log per run.

.. list-table:: Runs with Rumur 2025.02.02
   :header-rows: 1

   * - Model
     - States
     - Time
     - Memory
   * - ``record_protocol``
     - 5,513,079
     - about 140 s
     - about 290 MB
   * - ``lane_pipeline`` (A0 and A1)
     - 3,230,486
     - about 65 s
     - about 230 MB

Record protocol model
---------------------

The model holds the raster source, the decoder with its two-entry buffer and per-buffer record,
one result port with its two-entry buffer, the arbiter, and one slice with one lane: the
per-buffer tag, declared, done and ended bits, the declaration queue, the ingress queue, the
records of both buffers, the release pointer, a one-pixel return stage and the packer. Every
step is atomic, and any enabled step may follow any other, so every relative timing of the
units is covered. The one timing fact that the model takes as given is the specification's
claim that a declaration reaches the slice before any of its results: the decoder's send and
the slice's push are one step.

Size. The slice has two pixels in one column, (0, 0) and (0, 2), so they lie in two quads that
a tile may declare or skip independently. Each pixel has two samples and takes the masks empty,
sample 0 only, or both. Three tiles are declared in sequence (tags 0, 1 and 2), so tile 2
reuses buffer 0 while tile 1 may still be open. Queues are two deep. This is the smallest size
at which all of these meet: a result reaches the arbiter before its beat leaves the decoder; a
result reaches the lane while its declaration is still queued; a tile's first beat is offered
while its buffer still flushes; a late or duplicate result of tile 0 meets tile 2 in the same
buffer; and a tile ends with a pixel undeclared.

The ray unit sends every sample that a declaration expects, from the step after its beat is
accepted, and may send one bad result in the run: a duplicate, a sample that is not expected, a
pixel that its tile skipped, or a result for a tile that has closed.

Checks:

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - Data
     - At release, the record's expected and received masks equal what the raster stream
       declared for that pixel. An owed result is never dropped, and a bad one is never merged
   * - Ownership
     - A declaration never writes a record that its buffer's previous tile has not released. A
       merge writes only a record of its own tile, and a release reads only one. An open buffer
       holds the oldest or the second oldest unflushed tile
   * - Order
     - Flush pixels leave in raster order, and tiles in the order they were declared
   * - Deadlock
     - Every run ends with every tile flushed. Every step except the final rest consumes work,
       so the state graph has no cycles and the deadlock check alone shows that every tile
       completes

Lane pipeline model
-------------------

The model steps one lane a clock cycle at a time. The ingress queue, declaration queue, E1 and
E2 registers, the macros and the scoreboard bits follow the specification (Slice: merge lane,
and Slice: scoreboard and release). A read returns the word as it was before any write at the
same edge. E1 and E2 take the write of the edge at which they move, and also, while they hold,
every write to their word. The write slot serves declarations first in A0. In A1 it serves a
merge first while the ingress queue holds three or more results at the start of the cycle.
Both revisions are start states of one run.

Size. There are two buffers with one quad column each, so four records, and each buffer is
declared once. Buffer 0 takes any of the three masks on each row, and buffer 1 both samples on
both rows. Up to four results arrive, up to three at one edge, into a three-entry queue, and
the declaration queue has two entries of two write cycles each. This is the smallest size at
which A1 reverses the order: a merge holds in E2 while the other buffer's declaration writes,
and three results for that buffer wait behind it. It also lets a duplicate follow its original
at every distance, and a release read take the read slot between them.

Checks:

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - Data
     - Every record written by E2 equals the declaration folded with every accepted result for
       that word, in acceptance order, and every drop is one that this fold predicts. A
       released record equals the same fold
   * - Done
     - A pixel is done only when every expected sample has been received
   * - Deadlock
     - A lane that holds work moves in every cycle: a write, a stage that moves or drops, or a
       release read. The work is finite, so no livelock is possible either

What the models found
---------------------

Each counterexample below is a deliberate fault in ``make model-faults``, except where noted,
and each is a directed test for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Fault and trace
     - Test
   * - Record model, fault 3. A buffer opened only when its first beat left the decoder, as the
       specification (Raster decoder) first had it. Trace: a tile's first beat is accepted, its
       result arrives, and the arbiter drops it as a closed tile before the beat leaves. The
       pixel never completes and the block stalls
     - Send a burst of beats to quads of one column pair, so that the next beat waits in the
       decoder for declaration credit, and make that beat the first of a new tile. Offer its
       results on the cycle after the beat transfers, and check that the beat was still waiting
       when they arrived. No ``ERR_TILE`` is counted, and every flush beat matches the reference
       model
   * - Record model, fault 2. E0 did not wait for a queued declaration of its word. Trace: a
       result merges before its declaration is written and is dropped on the old record
     - Fill one lane's declaration queue with four declarations in consecutive cycles, then
       send a result for the last quad as early as the arbiter allows. It merges
   * - Record model, fault 1. The decoder took a tile's first beat while the buffer was still
       open. Trace: two one-beat tiles, then the third tile's first beat while tile 0 still owns
       buffer 0
     - Two one-beat tiles with ``flush_ready`` low, then offer the third tile's first beat.
       ``rast_ready`` stays low until tile 0's last flush beat transfers
   * - Record model, fault 4. The release pointer waited at a skipped pixel (Design review,
       empty masks). The run deadlocks
     - A tile that declares only its last quad. Every other pixel flushes with visibility 255
       and mean 0x0000 in every light
   * - Lane model, fault 1. A read at the edge of a write to its word kept the macro's old data.
       Trace: a result and its duplicate, whose E0 reads are two cycles apart because a release
       read took the slot in between. The duplicate is merged a second time
     - Two results for one record with 0 to 4 cycles between them, once as two samples and once
       as a duplicate, with and without a release or a declaration on that lane in between.
       Both samples are in the record, ``ERR_DUPLICATE`` counts once and the sum holds one
       distance
   * - Lane model, fault 2. A result that moved into E2 missed the write of that edge. Trace: a
       result and its duplicate in consecutive cycles
     - Covered by the test above at a gap of 0 cycles
   * - Lane model, fault 3. In A1 a declaration yielded whenever three results waited, even when
       E2 held nothing to write. Trace: a declaration, then three results for its quad at one
       edge. E0 waits for the declaration and the lane stops
     - In A1, a declaration followed in the next cycle by four results for its quad column on
       all four ports. The lane keeps going and every result merges

The models also showed one thing that no fault covers. With ``HELD_SNOOP`` set to false, so
that a held E1 or E2 no longer takes writes to its word, the lane model still passes in both
orders with exactly the same state count, so the held snoop never changes a stage's copy. E2
holds only while a declaration writes, and a declaration never writes a word that has a result
past E0. What closes the case of forwarding while E2 is held (Design review) is the forwarding
at each stage's move, which faults 1 and 2 remove.

What we had to decide
---------------------

These points were open or unclear in the specification and the interface, and the models use
the choice given here.

* A tile is open from the acceptance of its first beat, as the interface document says, and
  not from the time the beat leaves the decoder. The decoder then also clears the buffer's last
  quad index and its "last quad sent" flag, so a result of the new tile waits for its quad.
  This also keeps the decoder's "buffer free" test correct for any depth of its beat buffer.
* E0 waits while any entry that covers its word is in the declaration queue, until both rows of
  the entry have been written, not only while its own row is unwritten.
* The A1 test for three or more results uses the queue as it stands at the start of the cycle
  (the valid bit of entry 2).
* A done bit is set at the edge of the write, and the release pointer reads a word no earlier
  than the next cycle, so a release read never meets a write to the same word.
* When E1 holds, it keeps its read data in its own register. The macro's read data changes on
  the next read, and a release read can take the read slot while E1 holds. The lane model is
  too small to reach this case, because it needs a third record in one buffer, so this choice
  rests on the specification's wording and not on a run.

Two points are left for the specification and the testbench:

* A bad result that passes the arbiter while its tile is open, and reaches E2 after its pixel
  was released or after the tile closed, is counted as ``ERR_UNDECLARED``, or as ``ERR_TILE``
  once the next tile has declared a quad in that buffer. The interface's table would count
  ``ERR_TILE`` whenever the tile has closed. The testbench must accept either counter for such
  a result until the documents agree.
* The tag is only compared, never ordered. A result of tile t that is still inside the block
  when tile t + 64 opens in the same buffer would merge into the new tile. The block relies on
  a result leaving its lane within tens of cycles while a tile takes at least 512 flush beats.
  A result that the ray unit sends before its quad's beat is accepted cannot be told from a
  good one either, and the models exclude both.

What the models leave out
-------------------------

Both models stayed within the time limit at the sizes above, so nothing was cut after a run.
The sizes themselves leave out the following.

Record model: more than one slice and light, so the packer's pairing of columns and the
declaration credit of several lanes; hit flags, distances and the reduction; raster beats that
the decoder drops (``ERR_RASTER``) and ``ERR_LIGHT``; the reuse of buffer 1 and the wrap of the
tag; a second bad result in one run; a pixel's samples sent out of order; resets. The merge is
one step, so the pipeline's timing is only in the lane model.

Lane model: the reuse of a buffer and the tag check in E2; a second quad column in a buffer;
partial masks in buffer 1; more than four results or three at one edge, and orders of one
edge's results other than sorted; the full depths of 8 and 4 (the model uses 3 and 2, so the
result behind a declaration in fault 2 of the record model cannot reach E2 before the
declaration is written, and the lane model cannot show that E0's wait is needed); the release
pointer's order (any done word may be read); hit flags and distances, so the record is only its
expected and received masks.
