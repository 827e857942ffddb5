Runs
====

Each run that decided something has a record beside this table, and
slice-route-1 to slice-route-4 share one, as do slice-route-5 to slice-route-7,
top-cts-1 and top-route-1, top-route-2 and top-route-3 (``top-route-2.rst``),
and slice-final-1 to slice-signoff-2 (``slice-signoff-1.rst``). The slice5 runs
are of the slice at five lights on the RTL of four with ``LIGHTS`` set to 5, and
slice5-route-1 and slice5-route-2 share ``slice5-route-1.rst``, and slice5-route-3, slice5-route-4 and
top5-route-1 to top5-route-3 share ``layout5-1.rst``, and the five-light sign-off
runs share ``signoff5-1.rst``. The top's area
is that of its die, with the
slices counted in the utilization.
Timing is at SS in the functional mode, with ideal clocks at placement and
propagated clocks from the clock tree on.
Hold is at SS at placement and at SS and FF from the clock tree on. Sign-off
rows give sign-off's own slack, and their DRC count is the router's check. Overflow is
that of the routing stage's global route, or for a placement run that of a
global route of the placed database, which the placement stage itself does not
run. Runs that stopped before extraction were not timed.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (core um2, utilization)
   * - slice-place-1
     - 2026-12-22
     - 5d0c1a2 and work tree
     - place
     - -13.3
     - not recorded
     - not recorded
     - not run
     - not routed
     - 10,294, 61.8%
   * - slice-place-2
     - 2026-12-22
     - 5d0c1a2 and work tree
     - place
     - -20.7
     - -24.6
     - 33.0
     - not run
     - not routed
     - 10,901, 58.0%
   * - slice-place-3
     - 2026-12-22
     - 5d0c1a2 and work tree
     - place
     - 31.0
     - 0
     - 33.0
     - 0
     - not routed
     - 10,901, 58.1%
   * - slice-cts-1
     - 2026-12-22
     - 5d0c1a2 and work tree
     - cts
     - 12.3
     - 0
     - 6.2
     - not run
     - not routed
     - 10,901, 58.8%
   * - slice-route-1
     - 2026-12-22
     - 5d0c1a2 and work tree
     - route
     - not timed
     - not timed
     - not timed
     - 0
     - 1,215
     - 10,901, not filled
   * - slice-route-2
     - 2026-12-22
     - 5d0c1a2 and work tree
     - route
     - not timed
     - not timed
     - not timed
     - 0
     - 1,622
     - 10,901, 59.1%
   * - slice-route-3
     - 2026-12-22
     - 5d0c1a2 and work tree
     - route
     - 12.0
     - 0
     - 9.2
     - 0
     - 18
     - 10,901, 59.1%
   * - slice-route-4
     - 2026-12-22
     - 5d0c1a2 and work tree
     - route
     - 8.4
     - 0
     - 8.2
     - 0
     - 0
     - 10,901, 59.1%
   * - slice-route-5
     - 2026-12-22
     - 5d0c1a2 and work tree
     - route
     - 9.8
     - 0
     - 11.6
     - 0
     - 0
     - 10,400, 62.0%
   * - slice-route-6
     - 2026-12-22
     - 5d0c1a2 and work tree
     - route
     - 9.8
     - 0
     - 9.7
     - 0
     - 0
     - 10,427, 61.9%
   * - slice-route-7
     - 2026-12-22
     - 5d0c1a2 and work tree
     - route
     - 14.2
     - 0
     - 9.3
     - 0
     - 0
     - 10,427, 61.9%
   * - top-place-1
     - 2026-12-22
     - 9a8878a
     - place
     - -45.1
     - -45.1
     - 15.1
     - 0
     - not routed
     - 120,862, 72%
   * - top-cts-1
     - 2026-12-22
     - 9a8878a
     - cts
     - -67.4
     - -795.5
     - 4.7
     - not run
     - not routed
     - 120,862, 73%
   * - top-route-1
     - 2026-12-22
     - 9a8878a
     - route
     - 9.3
     - 0
     - -1.1
     - 0
     - 0
     - 120,862, 73.0%
   * - top-route-2
     - 2026-12-23
     - b8dbdf9
     - route
     - 3.4
     - 0
     - 5.4
     - 0
     - 0
     - 120,862, 72.9%
   * - top-route-3
     - 2026-12-23
     - 1a00b67
     - route
     - -5.5
     - -5.5
     - 6.4
     - 0
     - 0
     - 121,355, 73.0%
   * - slice5-place-1
     - 2026-12-23
     - slice-fp5 work tree
     - place
     - -18.5
     - -18.5
     - 33.1
     - 2
     - not routed
     - 12,730, 60.8%
   * - slice5-place-2
     - 2026-12-23
     - slice-fp5 work tree
     - place
     - -18.7
     - -18.7
     - 33.1
     - 0
     - not routed
     - 12,730, 60.8%
   * - slice5-place-3
     - 2026-12-23
     - slice-fp5 work tree
     - place
     - -18.7
     - -18.7
     - 33.1
     - 1
     - not routed
     - 12,730, 60.8%
   * - slice5-route-1
     - 2026-12-23
     - slice-fp5 work tree
     - route
     - 17.1
     - 0
     - 10.4
     - 4 edges by one track
     - 0
     - 12,730, 62.1%
   * - slice5-route-2
     - 2026-12-23
     - slice-fp5 work tree
     - route
     - 12.6
     - 0
     - 10.0
     - 1 edge by one track
     - 0
     - 12,790, 62.0%
   * - slice5-route-3
     - 2026-12-23
     - ae8332a
     - route
     - 12.7
     - 0
     - 10.3
     - 1 edge over its adjusted capacity by 1 track
     - 0
     - 12,790, 61.8%
   * - top5-route-1
     - 2026-12-23
     - 63e934b and work tree
     - route
     - 0.3
     - 0
     - 8.1
     - 0
     - 0
     - 144,026, 74.9%
   * - top5-route-2
     - 2026-12-23
     - ae8332a
     - route
     - 20.5
     - 0
     - 7.0
     - 0
     - 0
     - 144,026, 75.0%
   * - slice5-route-4
     - 2026-12-23
     - 41b2267
     - route
     - 20.4
     - 0
     - 9.0
     - 1 edge over its adjusted capacity by 1 track
     - 0
     - 12,849, 61.9%
   * - top5-route-3
     - 2026-12-23
     - 41b2267
     - route
     - 6.6
     - 0
     - 20.2
     - 0
     - 0
     - 144,530, 75.4%
   * - slice5-signoff-1
     - 2026-12-23
     - 0adefd5
     - sign-off
     - 27.1
     - 0
     - 8.8
     - 1 edge over its adjusted capacity by 1 track
     - 0
     - 12,849, 61.9%
   * - slice5-signoff-2
     - 2026-12-23
     - 40f30a0
     - sign-off
     - 27.1
     - 0
     - 8.8
     - 1 edge over its adjusted capacity by 1 track
     - 0
     - 12,849, 61.9%
   * - top5-signoff-1
     - 2026-12-23
     - 1172cd9
     - sign-off
     - 14.1
     - 0
     - 20.0
     - 0
     - 0
     - 144,530, 75.4%
   * - slice5-route-5 (``route-overflow-1.rst``)
     - 2026-12-23
     - 08a24bb
     - final
     - 19.8
     - 0
     - 9.0
     - 0
     - 0
     - 12,849, 61.8%
   * - top5-route-4 (``route-overflow-1.rst``)
     - 2026-12-23
     - 08a24bb
     - final
     - 2.4
     - 0
     - 9.5
     - 0
     - 0
     - 144,530, 75.5%
   * - top5-route-5 (sign-off slack and electrical, ``signoff9-1.rst``)
     - 2026-12-23
     - bee77b3
     - final
     - 2.5 (flow); sign-off slack 36 of 36 passed
     - 0
     - 18.5
     - 0
     - 0
     - 144,530, 75.5%
   * - slice-signoff-9146779 (``signoff9-1.rst``)
     - 2026-12-23
     - 9146779
     - sign-off (failed: coverage build)
     - 24.6
     - 0
     - 9.1
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - eco-slice-1 (``eco-slice-1.rst``)
     - 2026-12-23
     - 20d0632 (A1 on the slice of 08a24bb)
     - ECO
     - -150.0
     - -40,256
     - 24.8 at SS, 9.0 at FF
     - not run (incremental route)
     - 0
     - 12,849, 61.8%
   * - eco-top-1 (``eco-top-1.rst``)
     - 2026-12-23
     - 20d0632 (A1 on the top of bee77b3)
     - ECO
     - 2.5
     - 0
     - 18.5 at FF
     - not run (incremental route)
     - 0
     - 144,530, 75.5%
   * - slice5-route-6 (``eco-slice-2.rst``)
     - 2026-12-23
     - fda955c
     - final
     - 15.7
     - 0
     - 10.0
     - 0
     - 0
     - 12,849, 61.8%
   * - eco-slice-2 (``eco-slice-2.rst``)
     - 2026-12-23
     - 4818982 (A1 on the slice of fda955c)
     - ECO
     - 15.66
     - 0
     - 13.69 at SS, 9.96 at FF
     - not run (incremental route)
     - 0
     - 12,849, 61.8%
   * - top5-route-6 (``top-route-6.rst``)
     - 2026-12-23
     - fda955c
     - final
     - -119.1
     - -536.1
     - 9.2
     - 0 at the first global route, 1 edge over its adjusted capacity by 1 track at the second
     - 0
     - 144,530, 75.5%
   * - top5-route-7 (``top-route-6.rst``)
     - 2026-12-23
     - 5a241b1
     - final
     - 26.9
     - 0
     - 13.7
     - 0 at the first global route, 1 edge over its adjusted capacity by 1 track at the second
     - 0
     - 144,530, 75.5%
   * - top-route-8 (``top-route-6.rst``, trial, not taken)
     - 2026-12-24
     - 2574236 with delay cells freed for hold repair
     - final
     - 24.4
     - 0
     - 7.9 at FF (sign-off 3.6)
     - 0 at both global routes
     - 0
     - 144,530, 75.5%
   * - top-route-9 (``top-route-6.rst``, trial, taken in 29cc12f)
     - 2026-12-24
     - 75c79bd with delay cells for hold repair and at the slices' scan inputs
     - final
     - 25.7
     - 0
     - 17.7 at FF (sign-off 11.3)
     - 0 at both global routes
     - 0
     - 144,530, 75.4%
   * - slice-signoff-be9c16c (whole run of ``make -j2 signoff``)
     - 2026-12-23
     - be9c16c
     - sign-off (failed: mutants, control 13 of 20; record, wire length 2.2% over the recorded)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-signoff-be9c16c (same run)
     - 2026-12-23
     - be9c16c
     - sign-off (failed: record, no row yet; open: frozen M1)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-signoff-355b80e (``signoff-355b80e.rst``)
     - 2026-12-23
     - 355b80e
     - sign-off (failed: mutants)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-signoff-355b80e (``signoff-355b80e.rst``)
     - 2026-12-23
     - 355b80e
     - sign-off (open: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-signoff-8f1abc9 (``signoff-355b80e.rst``)
     - 2026-12-23
     - 8f1abc9 (layouts of 355b80e)
     - sign-off (open: mutants)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-signoff-8f1abc9 (``signoff-355b80e.rst``)
     - 2026-12-23
     - 8f1abc9 (layouts of 355b80e)
     - sign-off (failed: levels; open: mutants)
     - 24.2
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - top-a1-signoff-8f1abc9 (``signoff-355b80e.rst``)
     - 2026-12-23
     - 8f1abc9 (layouts of 355b80e)
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 24.5
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - top-signoff-8f1abc9-2 (``signoff-355b80e.rst``)
     - 2026-12-23
     - 8f1abc9 (layouts of 355b80e)
     - sign-off (open: mutants, drop (tool), levels)
     - 24.2
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - slice-signoff-47db76b (``signoff-47db76b.rst``)
     - 2026-12-24
     - 47db76b
     - sign-off (PASS)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-signoff-47db76b (``signoff-47db76b.rst``)
     - 2026-12-24
     - 47db76b
     - sign-off (open: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-signoff-47db76b (``signoff-47db76b.rst``)
     - 2026-12-24
     - 47db76b
     - sign-off (open: mutants; drop, tool)
     - 24.2
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - top-a1-signoff-47db76b (``signoff-47db76b.rst``)
     - 2026-12-24
     - 47db76b
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 24.5
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - slice-signoff-11215d7 (``release-1.0.rst``)
     - 2026-12-24
     - 11215d7
     - sign-off (passed)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-signoff-11215d7 (``release-1.0.rst``)
     - 2026-12-24
     - 11215d7
     - sign-off (open: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-signoff-11215d7 (``release-1.0.rst``)
     - 2026-12-24
     - 11215d7
     - sign-off (open: mutants; drop, tool)
     - 24.2
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - top-a1-signoff-11215d7 (``release-1.0.rst``)
     - 2026-12-24
     - 11215d7
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 24.5
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - slice-release-11215d7 (``release-1.0.rst``)
     - 2026-12-24
     - 11215d7
     - release (passed)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-release-11215d7 (``release-1.0.rst``)
     - 2026-12-24
     - 11215d7
     - release (failed: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-release-11215d7 (``release-1.0.rst``)
     - 2026-12-24
     - 11215d7
     - release (failed: mutants; drop, tool)
     - 24.2
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - top-a1-release-11215d7 (``release-1.0.rst``)
     - 2026-12-24
     - 11215d7
     - release (failed: frozen M1 and drop, tool; levels)
     - 24.5
     - 0
     - 8.6 at FF
     - 0 at the first global route, 1 edge over by 1 track at the second
     - 0
     - 144,530 (die), 75.5%
   * - slice-signoff-29cc12f (``release-1.1.rst``)
     - 2026-12-24
     - 29cc12f
     - sign-off (passed)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-signoff-29cc12f (``release-1.1.rst``)
     - 2026-12-24
     - 29cc12f
     - sign-off (open: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-signoff-29cc12f (``release-1.1.rst``)
     - 2026-12-24
     - 29cc12f
     - sign-off (open: mutants; drop, tool)
     - 23.5
     - 0
     - 11.3 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-signoff-29cc12f (``release-1.1.rst``, ``eco-top-3.rst``)
     - 2026-12-24
     - 29cc12f
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 23.9
     - 0
     - 11.5 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - slice-release-29cc12f (``release-1.1.rst``)
     - 2026-12-24
     - 29cc12f
     - release (passed)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-release-29cc12f (``release-1.1.rst``)
     - 2026-12-24
     - 29cc12f
     - release (failed: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-release-29cc12f (``release-1.1.rst``)
     - 2026-12-24
     - 29cc12f
     - release (failed: mutants; drop, tool)
     - 23.5
     - 0
     - 11.3 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-release-29cc12f (``release-1.1.rst``)
     - 2026-12-24
     - 29cc12f
     - release (failed: frozen M1 and drop, tool; levels)
     - 23.9
     - 0
     - 11.5 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - slice-function-f26443a (``bench-mutants-6.rst``)
     - 2026-12-24
     - f26443a (layouts of 29cc12f)
     - function checks (passed; mutants 93.3%, 75%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - slice-a1-function-f26443a (``bench-mutants-6.rst``)
     - 2026-12-24
     - f26443a (layouts of 29cc12f)
     - function checks (passed; mutants 86.7%, 80%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - top-function-f26443a (``bench-mutants-6.rst``)
     - 2026-12-24
     - f26443a (layouts of 29cc12f)
     - function checks (open: mutants 83.3%, 80%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - top-a1-function-f26443a (``bench-mutants-6.rst``)
     - 2026-12-24
     - f26443a (layouts of 29cc12f)
     - function checks (passed; mutants 100%, 95%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - slice-function-36e4df8 (``bench-mutants-8.rst``)
     - 2026-12-24
     - 36e4df8 (layouts of 29cc12f)
     - function checks (passed; mutants 93.3%, 75%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - slice-a1-function-36e4df8 (``bench-mutants-8.rst``)
     - 2026-12-24
     - 36e4df8 (layouts of 29cc12f)
     - function checks (passed; mutants 90%, 85%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - top-function-36e4df8 (``bench-mutants-8.rst``)
     - 2026-12-24
     - 36e4df8 (layouts of 29cc12f)
     - function checks (open: mutants 83.3%, 80%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - top-a1-function-36e4df8 (``bench-mutants-8.rst``)
     - 2026-12-24
     - 36e4df8 (layouts of 29cc12f)
     - function checks (passed; mutants 100%, 95%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - slice-function-7ebd899 (``bench-mutants-9.rst``)
     - 2026-12-24
     - 7ebd899 (layouts of 29cc12f)
     - function checks (passed; mutants 93.3%, 75%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - slice-a1-function-7ebd899 (``bench-mutants-9.rst``)
     - 2026-12-24
     - 7ebd899 (layouts of 29cc12f)
     - function checks (passed; mutants 96.7%, 90%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - top-function-7ebd899 (``bench-mutants-9.rst``)
     - 2026-12-24
     - 7ebd899 (layouts of 29cc12f)
     - function checks (open: mutants 83.3%, 80%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - top-a1-function-7ebd899 (``bench-mutants-9.rst``)
     - 2026-12-24
     - 7ebd899 (layouts of 29cc12f)
     - function checks (passed; mutants 100%, 95%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - slice-gatesim-550ee18 (``bench-mutants-9.rst``)
     - 2026-12-24
     - 550ee18 (netlists of 29cc12f)
     - gate-level check (passed, 18 of 18)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - slice-a1-gatesim-550ee18 (``bench-mutants-9.rst``)
     - 2026-12-24
     - 550ee18 (netlists of 29cc12f)
     - gate-level check (passed, 18 of 18)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - top-gatesim-550ee18 (``bench-mutants-9.rst``)
     - 2026-12-24
     - 550ee18 (netlists of 29cc12f)
     - gate-level check (passed, 22 of 22)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - top-a1-gatesim-550ee18 (``bench-mutants-9.rst``)
     - 2026-12-24
     - 550ee18 (netlists of 29cc12f)
     - gate-level check (passed, 22 of 22)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - slice-signoff-1d889c9 (``signoff-1d889c9.rst``)
     - 2026-12-25
     - 1d889c9
     - sign-off (passed)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-signoff-1d889c9 (``signoff-1d889c9.rst``)
     - 2026-12-25
     - 1d889c9
     - sign-off (open: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-signoff-1d889c9 (``signoff-1d889c9.rst``)
     - 2026-12-25
     - 1d889c9
     - sign-off (open: mutants; drop, tool)
     - 23.5
     - 0
     - 11.3 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-signoff-1d889c9 (``signoff-1d889c9.rst``)
     - 2026-12-25
     - 1d889c9
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 23.9
     - 0
     - 11.5 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - slice-signoff-6104363 (``release-1.2.rst``)
     - 2026-12-25
     - 6104363
     - sign-off (passed)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-signoff-6104363 (``release-1.2.rst``)
     - 2026-12-25
     - 6104363
     - sign-off (open: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-signoff-6104363 (``release-1.2.rst``)
     - 2026-12-25
     - 6104363
     - sign-off (open: mutants; drop, tool)
     - 23.5
     - 0
     - 11.3 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-signoff-6104363 (``release-1.2.rst``)
     - 2026-12-25
     - 6104363
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 23.9
     - 0
     - 11.5 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - slice-release-6104363 (``release-1.2.rst``)
     - 2026-12-25
     - 6104363
     - release (passed)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-release-6104363 (``release-1.2.rst``)
     - 2026-12-25
     - 6104363
     - release (failed: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-release-6104363 (``release-1.2.rst``)
     - 2026-12-25
     - 6104363
     - release (failed: mutants; drop, tool)
     - 23.5
     - 0
     - 11.3 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-release-6104363 (``release-1.2.rst``)
     - 2026-12-25
     - 6104363
     - release (failed: frozen M1 and drop, tool; levels)
     - 23.9
     - 0
     - 11.5 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - slice-function-81f0a1b (``bench-tags-1.rst``)
     - 2026-12-25
     - 81f0a1b (layouts of 6104363)
     - function checks (passed; mutants 93.3%, 75%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - slice-a1-function-81f0a1b (``bench-tags-1.rst``)
     - 2026-12-25
     - 81f0a1b (layouts of 6104363)
     - function checks (passed; mutants 96.7%, 90%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - top-function-81f0a1b (``bench-tags-1.rst``)
     - 2026-12-25
     - 81f0a1b (layouts of 6104363)
     - function checks (open: mutants 83.3%, 80%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - top-a1-function-81f0a1b (``bench-tags-1.rst``)
     - 2026-12-25
     - 81f0a1b (layouts of 6104363)
     - function checks (passed; mutants 100%, 95%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - slice-gatesim-81f0a1b (``bench-tags-1.rst``)
     - 2026-12-25
     - 81f0a1b (netlists of 6104363)
     - gate-level check (passed, 18 of 18)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - slice-a1-gatesim-81f0a1b (``bench-tags-1.rst``)
     - 2026-12-25
     - 81f0a1b (netlists of 6104363)
     - gate-level check (passed, 18 of 18)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 12,921 (die), 61.8%
   * - top-gatesim-81f0a1b (``bench-tags-1.rst``)
     - 2026-12-25
     - 81f0a1b (netlists of 6104363)
     - gate-level check (passed, 22 of 22)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - top-a1-gatesim-81f0a1b (``bench-tags-1.rst``)
     - 2026-12-25
     - 81f0a1b (netlists of 6104363)
     - gate-level check (passed, 22 of 22)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 144,530 (die), 75.4%
   * - slice-signoff-16b939d (``signoff-16b939d.rst``)
     - 2026-12-25
     - 16b939d
     - sign-off (passed)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - slice-a1-signoff-16b939d (``signoff-16b939d.rst``)
     - 2026-12-25
     - 16b939d
     - sign-off (open: frozen M1, tool)
     - 22.2
     - 0
     - 9.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.8%
   * - top-signoff-16b939d (``signoff-16b939d.rst``)
     - 2026-12-25
     - 16b939d
     - sign-off (open: mutants; drop, tool)
     - 23.5
     - 0
     - 11.3 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-signoff-16b939d (``signoff-16b939d.rst``)
     - 2026-12-25
     - 16b939d
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 23.9
     - 0
     - 11.5 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - tag-slice-1 (``tile-tag-1.rst``)
     - 2026-12-25
     - 62a550d and work tree (tag register with a reset)
     - final, and A1's ECO (placement check failed: scan chain)
     - 17.7
     - 0
     - 10.3
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - tag-slice-2 (``tile-tag-1.rst``)
     - 2026-12-25
     - the same RTL with dab2ff9's ECO script, scratch clone, four threads
     - final, and A1's ECO (placement check passed)
     - 17.7
     - 0
     - 10.3
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - tag-top-1 (``tile-tag-1.rst``)
     - 2026-12-25
     - 7ba0c98's content, work tree
     - sign-off, timing only
     - 4.0
     - 0
     - 19.5 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - slice-signoff-7ba0c98 (``tile-tag-1.rst``)
     - 2026-12-25
     - 7ba0c98
     - sign-off (passed)
     - 23.6
     - 0
     - 8.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - slice-a1-signoff-7ba0c98 (``tile-tag-1.rst``)
     - 2026-12-25
     - 7ba0c98
     - sign-off (open: frozen M1, tool)
     - 23.6
     - 0
     - 8.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - top-signoff-7ba0c98 (``tile-tag-1.rst``)
     - 2026-12-25
     - 7ba0c98
     - sign-off (failed: stale mutants row; open: drop, tool); flat timing -3.8 ps
     - 4.0
     - 0
     - 19.5 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-signoff-7ba0c98 (``tile-tag-1.rst``)
     - 2026-12-25
     - 7ba0c98
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 4.2
     - 0
     - 19.2 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - tag-top-2 (``tile-tag-1.rst``)
     - 2026-12-25
     - 2760590's content, work tree
     - final (flow's report)
     - 20.8
     - 0
     - 19.9
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - slice-signoff-2760590 (``signoff-2760590.rst``)
     - 2026-12-25
     - 2760590
     - sign-off (passed)
     - 23.6
     - 0
     - 8.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - slice-a1-signoff-2760590 (``signoff-2760590.rst``)
     - 2026-12-25
     - 2760590
     - sign-off (open: frozen M1, tool)
     - 23.6
     - 0
     - 8.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - top-signoff-2760590 (``signoff-2760590.rst``)
     - 2026-12-25
     - 2760590
     - sign-off (open: drop, tool)
     - 17.4
     - 0
     - 19.5 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-signoff-2760590 (``signoff-2760590.rst``)
     - 2026-12-25
     - 2760590
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 17.0
     - 0
     - 19.2 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - slice-signoff-450f473 (``release-1.3.rst``)
     - 2026-12-25
     - 450f473
     - sign-off (passed)
     - 23.6
     - 0
     - 8.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - slice-a1-signoff-450f473 (``release-1.3.rst``)
     - 2026-12-25
     - 450f473
     - sign-off (open: frozen M1, tool)
     - 23.6
     - 0
     - 8.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - top-signoff-450f473 (``release-1.3.rst``)
     - 2026-12-25
     - 450f473
     - sign-off (open: drop, tool)
     - 17.4
     - 0
     - 19.5 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-signoff-450f473 (``release-1.3.rst``)
     - 2026-12-25
     - 450f473
     - sign-off (open: frozen M1 and drop, tool; levels)
     - 17.0
     - 0
     - 19.2 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
   * - slice-release-450f473 (``release-1.3.rst``)
     - 2026-12-26
     - 450f473
     - release (passed)
     - 23.6
     - 0
     - 8.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - slice-a1-release-450f473 (``release-1.3.rst``)
     - 2026-12-26
     - 450f473
     - release (failed: frozen M1, tool)
     - 23.6
     - 0
     - 8.2 at FF
     - 0
     - 0
     - 12,921 (die), 61.9%
   * - top-release-450f473 (``release-1.3.rst``)
     - 2026-12-26
     - 450f473
     - release (failed: drop, tool)
     - 17.4
     - 0
     - 19.5 at FF
     - 0 at both global routes
     - 0
     - 144,530 (die), 75.4%
   * - top-a1-release-450f473 (``release-1.3.rst``)
     - 2026-12-26
     - 450f473
     - release (failed: frozen M1 and drop, tool; levels)
     - 17.0
     - 0
     - 19.2 at FF
     - 0 at both global routes of A0
     - 0
     - 144,530 (die), 75.4%
