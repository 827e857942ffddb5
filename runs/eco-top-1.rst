Top revision A1: target-still-flushing flag
===========================================

This run takes the top's finished A0 layout (``build/hac_top/final.odb``, built
on bee77b3) through ``flow/hac_top/eco.tcl`` (``make top-a1-final``) with the
slice's A1 views of eco-slice-1, on the RTL of the A1 patch that registers the
condition at the decoder (``u_decoder.target_flushing_q``). The change sets
STATUS bit 6 when a raster quad targets a tile buffer that is still flushing.
It uses 3 spare flops and 12 spare gates and reroutes 29 nets. The script takes
about 20 s at four threads, and the proof of equivalence about 10 minutes.

How the flag is built
---------------------

Each of the three registers of the RTL has a spare flop of its own:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flop
     - Next value, as built
   * - ``u_decoder.target_flushing_q``
     - ``spare_2_0_flop_core``, at the decoder
     - ``target_flushing``, through two spare buffers
   * - ``u_errors.flushing_seen``
     - ``spare_22_1_flop_core``, at the configuration block
     - NOR(core_reset, (QN of flushing_seen | cfg_clk_en) & QN of target_flushing_q)
   * - ``u_config.flushing_status``
     - ``spare_22_1_flop_cfg``, at the configuration block
     - NOR(cfg_reset, (QN of flushing_status | clear) & QN of flushing_seen)

The clear is ``u_config.status_write & axi_wdata[6]``, an AO22 whose second pair
stays on its tie. ``axi_wdata[6]`` had no load in A0 and gets a spare BUFx2 as
its port buffer. A spare inverter on the QN of ``flushing_status`` drives the
net of the tie ``u_config.u_status_spare.u_cell`` in the STATUS read. The
resets come from the buffer trees of ``u_core_reset.logic_reset`` and
``u_cfg_reset.logic_reset``, the registers that the error counts and the sticky
bits use, and ``cfg_clk_en`` from its own tree beside the configuration block.
The registered condition crosses the spine through three spare buffers.

Every flop stores its register's value, so each QN is the complement, and the
gates are NORs and AO22s of the complements.

What decided it
---------------

The first A1 RTL had no register at the decoder, so ``flushing_seen`` had to
take both ``target_flushing`` (415 ps into the cycle, west edge) and
``cfg_clk_en`` (375 ps, east edge, 360 um away) in the same cycle. One flop
missed setup at SS wherever it stood:

.. list-table::
   :header-rows: 1

   * - Flop placed
     - Input carried across the spine
     - Setup at SS
   * - At the decoder
     - cfg_clk_en from a tap of its tree at the configuration block, no buffer
     - -87.0 ps, and the tapped INVx3 took ``u_errors.pending`` from +11.2 ps to
       -36.1 ps
   * - At the decoder
     - cfg_clk_en from its port, through three spare BUFx2
     - -98.6 ps
   * - Halfway
     - both, through two spare BUFx2 each
     - -107.0 ps (target_flushing)

The first of these was on an earlier A0 top without the provisions, the others
on the top of efbbbd5. Keeping ``flushing_seen`` as two flops whose OR is the
register (one taking the condition at the decoder, one holding the flag at the
configuration block) met timing, but the proof then found no partner for
``flushing_seen`` and ended ``INCONCLUSIVE (exit 2)``, also from reset and in
the modes that let registers move. The A1 RTL now registers the condition at
the decoder, one cycle earlier than ``flushing_seen`` takes it, and the change
follows it register for register.

On an earlier top the flop at the decoder met hold at FF by 1.5 ps, on
``rast_valid`` through the decoder's AND3 into its late clock leaf (37 ps after
the mean). Two spare buffers in front of its D gave back the top's own hold
margin.

On the top of efbbbd5 a proof from reset ended ``NOT-EQUIVALENT`` at
``axi_rdata[6]``. The floorplan's tie repair had given one of the two readers
of ``u_config.status_spare`` in the STATUS read (``_19269_/B2``) a tie of its
own, so bit 6 stayed 0 in that term. The script now moves back every pin that
read the tie's net in the synthesized netlist, and 3abecf2 keeps that tie on
one net in A0, so on this run the step finds nothing to move.

::

  spare spare_2_0_flop_core (SDFHx1) at 16.28 um from (44.77, 137.29)
  spare spare_22_1_flop_core (SDFHx1) at 13.05 um from (447.31, 141.53)
  spare spare_22_1_flop_cfg (SDFHx1) at 14.02 um from (447.31, 141.53)
  tap net20776 of cfg_clk_en at 2.27 um
  nets rerouted: 29
  final checks: 0 rule markers

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (one corner a session, own parasitics)
     - A0
     - A1
   * - Setup WNS, TNS at SS
     - +2.5 ps, 0
     - +2.5 ps, 0
   * - Hold at SS
     - +46.6 ps
     - +46.6 ps
   * - Setup, hold at FF
     - +184.9 ps, +18.5 ps
     - +184.9 ps, +18.5 ps
   * - Spares used
     - none
     - 3 SDFHx1, 6 BUFx2, 3 AO22x1, 2 NOR2x1, 1 INVx1
   * - Router violations, final rule markers
     - 0, 0
     - 0, 0

The spare count gave 15 for the change (3 flops, 12 gates), against the
specification's 30. Left at the top: 101 SDFHx1, 92 AOI22x1, 92 NAND2x1, 92
OAI22x1, 92 XOR2x1, 91 INVx1, 90 NOR2x1, 89 AO22x1 and 86 BUFx2.

Equivalence
-----------

From any power-up (the project's usual job) the proof of the A1 top ended
``INCONCLUSIVE (exit 2)`` on the A0 layout of 5c3e393, "no relation between the
registers was found", although every new register has its flop. The A0 top of
3abecf2 passed that job. From reset the A1 top passes, so its rule names both
resets (``EQUIVALENCE_RESETS``) and claims no more than that. On this run::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...;
  the run starts from a reset, 16 ticks of core_clk: core_rst_n=0, cfg_rst_n=0

The job from reset also passed on the A0 top of efbbbd5 against A0's RTL.

Metal through M1
----------------

Sign-off's frozen check, with the configuration's layers cut to V0 and M1,
passed placement, base layers, clock tree, pins, outline and ports and failed
M1 with 29 changes, most of them on the nets that the change creates::

  fail layer/M1: 29 changes: _06118_ (VIA12 new at 434.619 145.845),
       a1_flushing_seen_next (VIA12 new at 455.139 145.881),
       a1_flushing_seen_stop (VIA12 new at 454.977 145.953), ...

Each of these VIA12 cuts has its M1 enclosure inside the pin's own M1 shape (a
look, not a check), but the check counts it as M1. As at the slice
(eco-slice-1), no spare pin can be reached without one, so the frozen M1 item
stays open.

Not run
-------

Sign-off of the A1 top beyond the frozen check, the bench on the A1 netlists and
flat timing with the A1 slice were not run. The hold margin of the raster input
into the decoder's new flop was judged by the top's own timing only, not by the
flat timing check, which counts port delays from an earlier mean arrival.
