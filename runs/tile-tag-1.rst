Tile tags from the decoder: both levels laid out again
=====================================================

A result for a skipped pixel counted in ``ERR_TILE`` in place of ``ERR_UNDECLARED`` while its
tile was still being declared. Each slice kept a tag per tile buffer, loaded from the
declaration beats that it received, so a slice that owned no column of the tile's quads so far
still held an older tag, and E2 dropped the result as a tile error. The bench's
``skipped_quad_case`` (c2383e2) shows it. On the RTL of 964893e the directed run fails in both
of the case's variants, in A0 and in A1, and in both simulators::

  ERROR cycle 97284: skipped quad, result after the skip: ERR_TILE rose by 1 and ERR_UNDECLARED by 0, expected 0 and 1
  ERROR cycle 97284: skipped quad, result after the skip: STATUS bits 5:0 read 000010, expected ERR_UNDECLARED's bit alone
  ERROR cycle 98828: skipped quad, result before the skip: ERR_TILE rose by 1 and ERR_UNDECLARED by 0, expected 0 and 1

7ba0c98 drives a new slice input, ``tile_tag``, from the decoder's record of each buffer's tag,
and the slice registers it. The directed run then passes, with the other ten bench runs, in
the simulator and in the four-state simulator, in A0 and A1.

The change adds 12 input pins to the hardened slice, so both levels were laid out again from
synthesis, and both A1 changes were made again by their ECO scripts on the new A0 databases.

A scan link behind a hold buffer (tag-slice-1, tag-slice-2)
------------------------------------------------------------

The first layout of the mend (tag-slice-1, work tree on 62a550d) had a synchronous reset on the
slice's new tag register, which the committed RTL does not have. A0's slice closed (+17.7 ps
setup, +10.3 ps hold in the flow's final report), but A1's placement check failed::

  FAIL   chain scan_in                4356 scan flops, not reaching scan_out, _04190_ feeds 2 scan inputs
  FAIL   chain_cover                  1657 of 6013 scan flops on no chain ...
  FAIL   spare_flops                  63 of 81 on a chain ...

The write-port change moves every functional reader of each lane's hold-low register onto the
QN of ``entry_valid[2]``, and it skipped only the scan inputs that the register drives directly.
In this layout the shift-mode hold repair had put a buffer between lane 2's register and the
next scan input, and the change moved that buffer too::

  lane 2: _30702_/A2 from _06570_ to _04190_
  lane 2: hold4798/A from _06570_ to _04190_

dab2ff9 leaves in place any buffer or inverter whose tree reaches only scan inputs. The same
RTL, laid out again in a scratch clone at four threads (tag-slice-2), gave the same A0 slice
(``hold4798`` again on that link, the same final report) and an A1 slice that moves only the
five gate pins and passes the chain, chain-cover and spare-flop items (6,013 scan flops on the
chain, 81 of 81 spare flops). The committed RTL's slice has no hold buffer on any of the five
links, so the skip is not exercised in the layouts of 7ba0c98.

The layouts of 7ba0c98
----------------------

The slice, the top and both A1 levels were built at eight threads in the work tree, and again
from an empty ``build/`` in a whole run of 7ba0c98 (``make -j2 -k signoff`` on a clean clone,
15:32 to 17:40, the signoff-7ba0c98 rows of the table). The four final DEFs of the two builds
are byte-identical. That run's verdicts were PASS for the slice, OPEN for A1's slice (frozen,
tool) and A1's top (frozen and drop, tool; levels), and FAIL for the top, whose mutants check
passed its bars (26 of 30, 16 of 20) and failed only because nothing failed under its pending
row any more (001443d removed the row). The signoff target then skipped the own checks, which
ran by hand in the same clone: all passed but flat timing.

.. list-table:: The flow's final reports, SS setup and the worst hold of both corners
   :header-rows: 1

   * - Level
     - 964893e (layouts of 29cc12f, rebuilt in a scratch clone at four threads)
     - 7ba0c98
   * - Slice
     - +15.7 ps, +10.0 ps, 61.8%
     - +17.6 ps, +8.4 ps, 61.9%
   * - Top
     - +25.6 ps, +17.7 ps
     - +1.6 ps, +19.9 ps
   * - A1 top
     - +25.6 ps, +17.7 ps (eco-top-3)
     - +1.7 ps, +19.9 ps

The top lost most of its setup margin. Its worst paths are now port inputs, whose budgets
count from the register nearest the mean clock arrival. In sign-off (timing alone, on the
work tree's layouts of 7ba0c98, tag-top-1) setup was +4.0 ps at SS and hold +19.5 ps at FF::

  0.0040  cfg_clk_en -> u_errors.pending[11]
  0.0066  flush_ready -> u_packer.flush_data[156]
  0.0079  flush_ready -> u_packer.flush_last
  0.0766  u_errors.pending[0] -> u_config.counter[11] (cfg_clk)

and the whole run's flat timing across both levels (check-flat_timing, top-signoff-7ba0c98)
failed at SS::

  FAIL flat_timing: -3.8 (limit 0)
  -3.8 cfg_clk_en u_errors.pending[11]
  -1.5 cfg_clk_en u_errors.pending[8]
  -0.9 flush_ready u_packer.flush_data[156]

Surplus hold cells (tag-top-2)
------------------------------

The failing paths carry the hold repairs' cells: two delay cells and a buffer on the trunk from
``cfg_clk_en`` to the pending counts, and five cells on the trunk from ``flush_ready`` to the
flush register, 194 ps at SS. The setup repair that runs between the two hold repairs then
rebuilt the logic behind them. Extracted, the hold paths through those cells kept 47 to 74 ps at
FF, against the 30 ps margin that the repairs work to. A probe of the routed database gave, for
example::

  hold18393 HB1xp67  setup 1.7 ps | SS hold 122.5 delay 34.0 | FF hold 47.6 delay 16.2
  hold27444 BUFx2    setup 4.6 ps | SS hold 183.1 delay 39.6 | FF hold 74.3 delay 19.0

At the pending counts the clock also arrives between 494.5 and 519.5 ps at SS, against 491.1 to
500.3 ps in 964893e's top, so the delay on the shared trunk serves the late registers and costs
the early ones.

2760590 adds a step to the routing stage after detailed routing: it extracts, removes one at a
time the hold repair's cell on a setup path under 20 ps that leaves the most hold slack, while
every hold path through it keeps 30 ps at both corners, and routes the touched nets again. A
removed cell's net has no parasitics until it is routed again, so later choices see less hold
slack than they will have. On this top it removed 22 cells (14 HB1xp67, 5 BUFx2, 2 BUFx6f and
1 BUFx3), none with less than 31.4 ps of hold left::

  hold cell hold19323 (BUFx3_ASAP7_75t_L) removed, 56.5 ps of hold left, setup 18.4 ps
  ...
  hold cell hold18393 (HB1xp67_ASAP7_75t_R) removed, 31.4 ps of hold left, setup 4.0 ps
  hold cell hold19002 (HB1xp67_ASAP7_75t_R) removed, 44.0 ps of hold left, setup 14.2 ps

The router ended with no violation after the incremental routes.

.. list-table:: The top of 7ba0c98's RTL before and after the step
   :header-rows: 1

   * - Figure
     - 7ba0c98
     - 2760590
   * - Flow's final report, setup at SS, hold at both corners
     - +1.6 ps, +19.9 ps
     - +20.8 ps, +19.9 ps
   * - Flat timing, setup at SS, hold at FF (check-flat_timing)
     - -3.8 ps, +8.4 ps
     - +15.3 ps, +8.4 ps
   * - Sign-off setup at SS, hold at FF
     - +4.0 ps, +19.5 ps
     - see ``signoff-2760590.rst``

A1 at the top took 15 spare cells (3 SDFHx1, 6 BUFx2, 3 AO22x1, 2 NOR2x1, 1 INVx1), one
BUFx2 more than on 29cc12f, because the repeaters are placed by distance on the new placement,
and rerouted 30 nets. A1's slice moved one gate pin in each lane, as before, and rerouted 10
nets.

Not run: any layout of the variant with a reset on the tag register beyond tag-slice-2. The
step's hold figures come from the same session as its choices, with both corners loaded, and
are checked afterwards only by sign-off and flat timing, one corner a session.
