slice-route-1 to -4: the mirrored register files' pins
======================================================

The first detailed route of the slice left 1,215 violations, every one of them on
M4 at the pins of the mirrored columns 0 and 2. The R0 columns routed clean.

.. list-table::
   :header-rows: 1

   * - Rule (M4)
     - Column 0 pins
     - Column 2 pins
   * - End-of-line spacing
     - 202
     - 202
   * - Metal spacing
     - 202
     - 202
   * - Corner spacing
     - 102
     - 102
   * - End-of-line keep-out
     - 98
     - 98

A typical marker lies between the wire at ``rdata_out[2]`` of lane 0, buffer 0
and the VDD rail, from (8.366, 0.648) to (8.389, 0.672) um.

The register file's pins are 24 nm wide, 24 nm short of the ends of its own M4
supply rails. At an R0 pin the router comes in on M4 from the west and drops to
M5 outside the macro. At a mirrored pin it dropped a via onto the pin itself,
on an M5 track 10 nm from the pin's outer edge, and the via's M4 enclosure broke
the spacing to the rail. The M3 and M5 tracks (36 and 48 nm pitch) meet a pin
in a pattern that repeats every 0.144 um, so the cure is to place each mirrored
column where its pins meet the tracks as the R0 pins do.

.. list-table::
   :header-rows: 1

   * - Run
     - Column 0 west edge (core)
     - Column 2 west edge (core)
     - Violations
     - Where
   * - slice-route-1
     - 0
     - 50.976 (abutting column 1)
     - 1,215
     - pins of columns 0 and 2
   * - slice-route-2
     - 0.008
     - 50.984
     - 1,622
     - pins of columns 0 and 2
   * - slice-route-3
     - 0.012
     - 50.988
     - 18
     - obstructions of columns 1 and 2, 12 nm apart
   * - slice-route-4
     - 0.012
     - 51.132 (0.156 um from column 1)
     - 0
     -

In slice-route-2 the parasitic extraction refused the layout (two nets touching
others), so no routed timing was taken. slice-route-3 timed at 12.0 ps
of setup slack and 9.2 ps of hold slack with extracted parasitics, but its two
back-to-back columns stood 12 nm apart. An intermediate try with column 2 moved
60 nm clear of column 1 broke the track pattern again at column 2 (265
violations). slice-route-4 keeps column 2 a whole number of 0.144 um steps from
column 0, and routes without a violation in 10 s of detailed routing (against
76 to 128 s for the runs with violations)::

  route: utilization 59.1 %, setup wns 8.4 ps, tns 0.0 ps, hold wns 8.2 ps

Not checked: why the router treats the mirrored pins differently. The cure
depends on the track pattern, so a change of the tracks or of the macro's view
needs this check again.

slice-route-1 also stopped at the fill step (no filler for the LVT rows): the fill list now names the fillers and decaps of both flavours.
