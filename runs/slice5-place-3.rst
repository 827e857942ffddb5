slice5-place-3: scan halves split at a macro column
===================================================

In slice5-place-1 the scan chain's west half reached the core's centre, inside
valley B, so each of its 10 um strips below the band swept over columns 1 and 2
on M6. The halves now meet in the middle of the macro column nearest the core's
centre (column 2 at five lights), and the west half ends at the back-to-back
pair. At four lights that is column 2 as well, and only flops in the band change
halves.

::

  place: utilization 60.8 %, setup wns -18.7 ps, tns -18.7 ps, hold wns 33.1 ps
  scan chain length: 5940
  cts: utilization 61.5 %, setup wns 4.6 ps, tns 0.0 ps, hold wns 8.0 ps

The global route of the placed database left one gcell over by one track at
the west edge of column 1 (22 um up), and so did that of the clock tree
database (20 um up). Its nets are the reducer's record capture, so the
crossing of the records is what is left. We judged one track in one gcell small
enough to route, because each of these runs showed 0 to 2 such gcells and the
detailed router had the rest of the slice at 32% of its tracks. The routing
stage's own global route then reported four gcell edges over by one track each
at the same place, all with free tracks, and the router finished with no
violation (slice5-route-1). This goes against the rule of routing only without
overflow, and is written down here for that reason.

The placement check passed every target on the placed DEF. It was also run on a
copy of that DEF with the lower macro of column 4 turned from N (R0) to FN (MY),
and failed as it should::

  FAIL   orient g_lane\[4\].u_merge_lane.g_buffer\[0\].u_tile_ram.u_macro MY (column 4 wants R0)
  failures: 1

Not tried: turning the macros MX so that the read data of both macros of a
column lies nearer the band, which would need the pins checked against the M4
tracks again.
