Top revision A1 on the top of 5a241b1
=====================================

This run takes the top's finished A0 layout of 5a241b1 (hold repaired ahead of
the last setup repair, top-route-6) through ``flow/hac_top/eco.tcl``
(``make top-a1-final``) with the slice's A1 views of eco-slice-2. The script is
that of eco-top-1, and it built the flag the same way, one spare flop for each of
the RTL's three registers. It took 14 spare cells and rerouted 29 nets::

  spare spare_3_2_flop_core (SDFHx1) at 11.91 um from (63.29, 160.78)
  spare spare_18_2_flop_core (SDFHx1) at 12.26 um from (367.57, 167.72)
  spare spare_20_2_flop_cfg (SDFHx1) at 52.11 um from (367.57, 167.72)
  tap net25090 of cfg_clk_en at 13.99 um
  nets rerouted: 29
  final checks: 0 rule markers

The nearest free flop on ``cfg_clk`` stood 52 um from the point that the script
aimed at (eco-top-1 found one at 14 um), and why the nearer ones were not free
was not looked into. Its paths met timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (5a241b1)
     - A1
   * - Setup WNS, TNS at SS (the flow's final report)
     - +26.9 ps, 0
     - +26.9 ps, 0
   * - Hold (both corners)
     - +13.7 ps
     - +13.7 ps
   * - Spares used (``make a1-spares``)
     - none
     - 14: 3 SDFHx1, 5 BUFx2, 3 AO22x1, 2 NOR2x1, 1 INVx1
   * - Router violations, final rule markers
     - 0, 0
     - 0, 0

Spares left, by kind: SDFHx1 101, AO22x1 89, AOI22x1 92, BUFx2 87, INVx1 91,
NAND2x1 92, NOR2x1 90, OAI22x1 92, XOR2x1 92.

Layers through M1
-----------------

``make a1-frozen-layers`` merged and XORed 19 layers through M1 of the A1 GDS
against A0's (be9c16c's whole run) and found no difference. Sign-off's frozen
check still counts the new V1 vias' enclosures on M1 (``signoff/pending``).

Equivalence
-----------

The proof of eco-top-1 (from both resets, mode ``replace``) ended
``INCONCLUSIVE (exit 2)`` on this netlist twice, once in the work tree and once
in the whole run of be9c16c, each after about 2,550 s, with "no relation
between the registers was found". A run with 32 reset ticks was stopped at
780 s. In mode ``reset``, which claims both designs alike after the reset, the
same job ended::

  Verdict: EQUIVALENT (exit 0): ... mode reset, with registers free ...;
  the run starts from a reset, 16 ticks of core_clk: core_rst_n=0, cfg_rst_n=0

in about ten minutes at three threads, so the A1 top's rule now claims that
(655efb2). Sign-off's own ``equiv`` and ``rtl`` checks passed on this netlist
(``signoff run signoff/hac_top_a1.toml --only equiv,rtl``), with 64 of 19,499
compare points of the error counts resting on random cycles.

Later runs of the same proof on the A1 top of 355b80e's layouts (the same netlist):

.. list-table::
   :header-rows: 1

   * - Where
     - Mode, threads
     - Verdict
   * - work tree, be9c16c
     - reset, 3
     - ``EQUIVALENT (exit 0)`` in about 10 minutes
   * - CI on a clean clone of 8f1abc9 (loaded machine)
     - reset, 8
     - ``INCONCLUSIVE (exit 2)``, search spent at 2,970 s
   * - work tree, 655efb2
     - reset, 8
     - no answer after 14 minutes, stopped
   * - work tree, 655efb2
     - reset, 3
     - ``EQUIVALENT (exit 0)`` in about 12 minutes

The search's outcome depends on its thread count, so the A1 top's rule runs it at three
threads (a398dab).
