Slice revision A1: write-port order
===================================

This run takes the slice's finished A0 layout (``build/hac_slice/final.odb`` of
2026-12-23, built on efbbbd5 with the write-port provision) through
``flow/hac_slice/eco.tcl`` (``make slice-a1-final``) on the work tree of 5a43080.
In each of the five lanes the net that the provision's tie drives
(``g_lane[l].u_merge_lane.u_merge_first.u_cell``) moves to a spare inverter whose
input is the QN of ``g_lane[l].u_lane_queue.entry_valid[2]``. The flop holds the
RTL's value, so the inverter gives ``entry_valid[2]``. The ties stay in place,
unconnected. The script takes about 12 s at four threads.

::

  spare spare_37_invx1 (INVx1) at 4.62 um from (23.31, 59.45)
  lane 0: g_lane\[0\].u_lane_queue.entry_valid\[2\]$_SDFF_PP0_/QN (_04179_) through spare_37_invx1 to _06694_
  ...
  nets rerouted: 15
  final checks: 0 rule markers

The 15 rerouted nets are the five ``merge_first`` nets, the five QN nets and the
five tie nets that lost an inverter input. The router ended with no violation
and the finished layout's rule check with no marker. Equivalence of the A1
netlist with the patched RTL (``make slice-a1-equiv``) ended ``EQUIVALENT (exit
0)``. The slice's A1 abstract is the same as A0's, comment lines aside.

Timing
------

The change misses setup at SS by 150 ps, at 1,063 endpoints. In A0 the tie held
``merge_first`` at 0, so the timer took the grant logic behind it as constant and
no path from ``merge_request`` or ``entry_valid[2]`` through ``decl_grant`` was
timed or repaired at any stage of A0's flow. With the inverter in place these
paths are live. The worst starts at E2's tag, goes through the tag compare and
``merge_request`` into the declaration grant, and ends at the declaration
credits::

  g_lane[1].u_merge_lane.e2_tag[0]$_DFFE_PP_/QN   319.3
  _29311_/Y (OR2x2)                                683.2
  _29433_/CON (FAx1)                               911.6
  credit_pending[1]$_SDFF_PP0_/D                  1137.1   required 987.0   slack -150.0

The path through the inverter itself, from ``entry_valid[2]`` to the same
credit register, ends at -67.0 ps. The other misses are the declaration queue's
entries (-139 ps), ``e1_record`` and ``e2_record`` (-107 ps and -74 ps), the
register files' write address and data (-75 ps) and the lane queue's entries
(-28 ps), all behind ``decl_grant``. Thirty spare gates cannot rebuild that
fan-out, so the miss stays with this revision. A fix has to come from A0, whose
synthesis and repair would have to see ``merge_first`` as a live signal, for
example driven by a flop that holds 0 instead of a tie cell.

.. list-table::
   :header-rows: 1

   * - Figure (one corner a session, own parasitics)
     - A0
     - A1
   * - Setup WNS, TNS at SS
     - +19.8 ps, 0
     - -150.0 ps, -40,256 ps
   * - Hold at SS
     - +24.8 ps
     - +24.8 ps
   * - Setup, hold at FF
     - +228.4 ps, +9.0 ps
     - +228.4 ps, +9.0 ps
   * - Spares used
     - none
     - 5 INVx1
   * - Router violations, final rule markers
     - 0, 0
     - 0, 0

Spares and metal
----------------

The spare count (``make a1-spares``) reads both DEFs and gave 5 gates and no
flop for the change, against the specification's 30, with 76 INVx1 and 81 of
every other kind left. The script was seen to fail on the top's A1 DEF with a
limit of 3 (``FAIL a1_spares_top: 17 (limit 3)``) and on a copy of that DEF with
one BUFx2 added (``failed: cells differ: 1 added, 0 removed, 0 resized``).

The frozen check of sign-off (``signoff run signoff/hac_slice_a1.toml --only
frozen``) passed placement, base layers, clock tree, pins, outline and ports,
and failed M1::

  fail layer/M1: 14 changes: _04171_ (VIA12 new at 57.051 86.175), _04179_ (VIA12
       new at 19.359 58.707), _04195_ (VIA12 new at 56.187 84.285), ...

The router reached 32 pins through VIA12 cuts at new places and left 34 old
ones. A look at each of them found its M1 enclosure inside the pin's own M1
shape, so the M1 drawn should be the same, but the check counts a via's M1
shape as M1. With the configuration's layers cut to V0 and M1, a copy of the
script that destroys only the wires of nets that lost a pin gave 13 changes,
and one that destroys none gave 12, with no router violation either way. What
is left are the cuts on the ten pins that change net (each inverter's input
and output), without which no spare can be reached. The
FEOL layers of the configuration's ``layers`` list (LVTN to Active) ended as
errors, because the check reads only V0 and the metal and cut layers of the
DEF. The slice can therefore not meet the frozen M1 item as configured, and
this stays open.

Not run
-------

Sign-off of the A1 slice beyond the frozen check, the bench on the A1 netlist
and the slice's A1 views in the top's flat timing were not run.
