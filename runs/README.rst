Runs
====

One line a run that decided something, newest last. Slack is setup slack at
SS in func, with ideal clocks up to placement and the propagated tree after
it, as the flow reads it, unless a line says otherwise. Hold is the worst
hold slack over the slow and fast corners, DRC the router's markers left.

.. list-table::
   :header-rows: 1
   :widths: 14 9 11 9 10 7 9 6 12 13

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 04:08 first tile RTL
     - tile
     - placed
     - -94.1
     - -1,730.8
     - 
     - 
     - 
     - 3,930
     - Tile trial placements
   * - 05:25 credit input 450 ps
     - tile
     - placed
     - +22.9
     - 0
     - 
     - 
     - 
     - 3,933
     - Tile trial placements
   * - 05:30 COL_DEPTH 10
     - tile
     - placed
     - +11.1
     - 0
     - 
     - 
     - 
     - 4,325
     - Tile trial placements
   * - 06:27 short input paths
     - tile
     - placed
     - +6.2
     - 0
     - 
     - 
     - 
     - 4,403
     - Tile trial placements
   * - 04:36 row B, north strip 28 um
     - row top
     - placed, trial global route
     - -258.4
     - -23,200.7
     - 
     - 10% of the die over 100%
     - 
     - 7,301
     - Row top first placements
   * - 04:52 row as B, first make row
     - row top
     - placed, trial global route
     - -288.6
     - -15,142.3
     - 
     - 11% over 100%
     - 
     - 7,232
     - Row top first placements
   * - 05:54 tile feeds
     - row top
     - placed
     - -180.7
     - -4,497.7
     - 
     - 
     - 
     - 7,400
     - Row top first placements
   * - 07:37 row fences and wire values
     - row top
     - placed, trial global route
     - -47.0
     - -80.8
     - -11 (ideal clocks)
     - 8% over 100%
     - 
     - 8,865
     - Row top placed timing, second round
   * - 07:51 global placement's buffers removed
     - row top
     - placed, trial global route
     - +19.9 (routes +55.7)
     - 0
     - 
     - 13% over 100%
     - 
     - 7,773
     - Row top placed timing, second round
   * - 12:42 tile, first full pass
     - tile
     - routed, GDS
     - +5.6 (sign-off +15.2)
     - 0
     - +1.1 (sign-off +10.3)
     - none
     - 0
     - 4,808
     - First full pass
   * - 13:36 row, sign-off aim from placement
     - row top
     - routed, GDS
     - -764.7 (sign-off -360.8)
     - -763,017
     - -171.5 (sign-off -260.9)
     - 2 edges
     - 0
     - 7,921
     - First full pass
   * - 16:05 row, plain timing in repair (second pass)
     - row top
     - routed, GDS
     - -244.2 (sign-off run cut off)
     - -665
     - +5.7
     - 
     - 1 short
     - 
     - Row sign-off passes
   * - 16:58 tile, rebuilt from RTL
     - tile
     - routed, GDS
     - +5.6 (sign-off +15.2, PASS)
     - 0
     - +10.3 (sign-off)
     - none
     - 0
     - 4,808
     - Row sign-off passes
   * - 17:29 row, scan ports on the scan clocks (third pass)
     - row top
     - routed, GDS
     - -235.5 (sign-off -57.6)
     - -1,921
     - +5.8 (sign-off -73.9)
     - 742 after repair, cleared
     - 0
     - 7,104
     - Row sign-off passes
   * - 19:51 row, no buffer removal (fourth pass)
     - row top
     - global route; detailed route stopped
     - -176.6 at global route
     - -21,128
     - 
     - 3,932
     - about 2,000 at iteration 7
     - 7,253
     - Row sign-off passes
   * - 20:51 row, buffer removal and port ECO (fifth pass)
     - row top
     - detailed route; repair rounds stopped
     - -60.9 after detailed route
     - -1,301
     - +6.8
     - 2,285
     - 166 after detailed route
     - 
     - Row sign-off passes
   * - 22:07 tile, rebuilt from RTL on a new machine
     - tile
     - routed, GDS
     - +5.6 (sign-off +15.2, PASS)
     - 0
     - +10.3 (sign-off)
     - none
     - 0
     - 4,808
     - Row passes with chain heads
   * - 22:31 row, chain heads (sixth pass)
     - row top
     - ECO, GDS
     - -4.5 (sign-off -16.8)
     - -7
     - +10.2 (sign-off -2.4)
     - 1 edge
     - 0
     - 7,576
     - Row passes with chain heads
   * - 23:18 row, test-mode port budgets and corner margin in the layout (seventh pass)
     - row top
     - ECO, GDS
     - -15.3 with the 30 ps margin (sign-off -7.2, OPEN)
     - -38
     - +2.9 (sign-off -2.4)
     - 1 edge
     - 0
     - 7,713
     - Row passes with chain heads
   * - 23:48 row, hold margins in every stage (eighth pass)
     - row top
     - detailed route, stopped
     - -176.6 at global route
     - -46,914
     - 
     - 2 edges
     - 14,131 at iteration 2
     - 7,980
     - Row passes with chain heads
   * - 23:54 row, seventh pass with the ECO's own hold margins
     - row top
     - ECO, GDS
     - -15.3 with the 30 ps margin
     - -37
     - +2.9
     - 1 edge
     - 0
     - 7,713
     - Row passes with chain heads
   * - 00:19 row, ECO with all named fixes (final)
     - row top
     - ECO, GDS
     - sign-off +0.27, SIGNOFF PASS (run of 00:50)
     - 0 (sign-off)
     - sign-off +1.7
     - 1 edge
     - 0
     - 7,717
     - Row passes with chain heads
   * - 01:30 release run, make signoff from a clean checkout
     - both
     - GDS, both sign-off runs, own checks
     - tile +15.2, row +0.27 (sign-off, both PASS)
     - 0
     - tile +10.3, row +1.7 (sign-off)
     - 
     - 0
     - 4,808 and 7,717
     - Row passes with chain heads
   * - 12-24 03:14 tile, LVT clock tree, delay cells for hold
     - tile
     - routed, GDS
     - +13.6
     - 0
     - sign-off +5.3
     - 
     - 0
     - 4,670.5
     - Closure runs
   * - 12-24 03:19 row, scan ports qualified (first LVT pass)
     - row top
     - scan stitch, stopped: test_mode without port buffer
     - 
     - 
     - 
     - 
     - 
     - 
     - Closure runs
   * - 12-24 03:26 row, first LVT pass
     - row top
     - placed, stopped
     - -479.1 (scan_out on clk)
     - -19.8 ns
     - 
     - 
     - 
     - 6,152
     - Closure runs
   * - 12-24 04:06 row, first LVT pass again
     - row top
     - routed, ECO stopped
     - -166.1
     - -45.7 ns
     - 
     - 946 at global route
     - 
     - 
     - Closure runs
   * - 12-24 04:12 row tree-stage variants (sink clusters, skew 60 ps, no insertion delay)
     - row top
     - clock tree, judged there
     - -0.1, 0.0, -247.6
     - 
     - 
     - 
     - 
     - 6,124, 6,122, 6,766
     - Closure runs
   * - 12-24 04:21 row, second LVT pass (hold after global routes)
     - row top
     - routed; ECO stopped on port-buffer names
     - -1.9
     - -1.9
     - 
     - 1 edge
     - 0
     - 6,941
     - Closure runs
   * - 12-24 04:20 tile sign-off
     - tile
     - whole sign-off: FAIL record only
     - sign-off +17.1
     - 
     - sign-off +5.3
     - 
     - 0
     - 4,670.5
     - Closure runs
   * - 12-24 05:07 row, second pass ECO in a separate checkout
     - row top
     - ECO, GDS
     - -1.9
     - -1.9
     - +5.2
     - 
     - 0
     - 6,950
     - Closure runs
   * - 12-24 05:09 row sign-off of that ECO
     - row top
     - whole sign-off: FAIL crossings, slack
     - sign-off +3.1
     - 
     - shift and capture FF -6.5 (39 ends)
     - 
     - 
     - 6,950
     - Closure runs
   * - 12-24 05:33 row ECO with 39 named hold buffers and SLVT recovery, on a copy
     - row top
     - ECO
     - -11.4 (30 ps margin)
     - -25.0
     - +5.2
     - 
     - 0
     - 6,953
     - Closure runs
   * - 12-24 eight-row switch, eight seeds of 50,000 cycles
     - RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Switch sustained rate
   * - 12-24 passing in the input queues, prototype, six seeds
     - RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Passing in the input queues
   * - 12-24 05:50 release run, make signoff from a clean checkout of af55946
     - both
     - GDS, both sign-off runs, own checks
     - tile +17.1, row +3.1 (sign-off); row FAIL record only
     - 0
     - tile +5.3, row +0.8 (sign-off)
     - 
     - 0
     - 4,670.5 and 6,952.6
     - Closure runs
   * - 12-24 06:43 tile --release on the release build
     - tile
     - whole sign-off with release bars: SIGNOFF PASS
     - +17.1
     - 
     - +5.3
     - 
     - 0
     - 4,670.5
     - Closure runs
   * - 12-24 07:22 row --release on the release build (commit 2acb882)
     - row top
     - whole sign-off with release bars: SIGNOFF PASS, 29 checks
     - +3.1
     - 
     - +0.8
     - 
     - 0
     - 6,952.6
     - Closure runs
   * - 15:00 counter freeze ECO, first edit
     - row top
     - ECO to global route
     - -8,953.8
     - -2,587,238.9
     - -152.5
     - 4% of the die over 100%
     - 
     - 
     - Counter freeze ECO, first runs
   * - 15:10 ECO with repair of its own nets
     - row top
     - ECO to global route
     - -1,103.5
     - -362,666.3
     - -56.0
     - 6% of the die over 100%
     - 
     - 
     - Counter freeze ECO, first runs
   * - 16:30 ECO, proved cones, new cells in the fence
     - row top
     - ECO detailed route
     - -71.4 (ECO ends +15.5)
     - -1,626.8
     - -48.5
     - none reported
     - 13,250
     - 
     - Counter freeze ECO, first runs
   * - 18:00 ECO placed at density 0.4, 40 um reroute
     - row top
     - ECO detailed route
     - -77.2 (ECO ends +12.3)
     - 
     - -48.9
     - none reported
     - 3,187
     - 
     - Counter freeze ECO, first runs
   * - 19:14 ECO, 110 um reroute (ECO row of record)
     - row top
     - ECO final
     - -11.4 (routed, flow)
     - -32.6
     - 
     - 
     - 1,502
     - 
     - Counter freeze ECO, first runs
   * - 19:50 ECO sign-off (first whole run)
     - row top
     - sign-off
     - +3.9 (sign-off)
     - 
     - +0.1
     - 
     - 1,794
     - 6,957.2
     - Counter freeze ECO, first runs
   * - 22:36 ECO, matched cones, 110 um reroute (released global routes)
     - row top
     - ECO final
     - 
     - 
     - 
     - 
     - 1,667
     - 
     - Counter freeze ECO, first runs
   * - 23:38 ECO, nets rerouted globally anew, corner capacity halved (7 threads)
     - row top
     - ECO final
     - -11.2 (routed, flow)
     - 
     - 
     - 
     - 114
     - 
     - Counter freeze ECO, first runs
   * - 01:06 ECO at eight threads, commit 3f1bc5e
     - row top
     - ECO final
     - -11.2 (routed, flow)
     - 
     - 
     - 
     - 105
     - 
     - Counter freeze ECO, first runs
   * - 01:18 ECO sign-off of that layout (stopped after 22 checks)
     - row top
     - sign-off
     - slack pass
     - 
     - 
     - 
     - 
     - 
     - Counter freeze ECO, first runs
   * - 02:16 rebuilt ECO row (sound pair proof, repair without logic rebuilds)
     - row top
     - ECO final
     - -26.3 (routed, flow)
     - 
     - 
     - 
     - 23
     - 
     - Counter freeze ECO, first runs
   * - 02:23 its sign-off (drc and goals not reported when recorded)
     - row top
     - sign-off
     - slack pass
     - 
     - 
     - 
     - 24
     - 
     - Counter freeze ECO, first runs
   * - 03:22 ECO route, reach by strip (6,502 nets rerouted)
     - row top
     - routed
     - 
     - 
     - 
     - 
     - 3
     - 
     - Counter freeze ECO, closure runs
   * - 04:08 ECO mend stage, repair round first
     - row top
     - final
     - -11.4
     - 
     - +0.63
     - 
     - 0
     - 6,976
     - Counter freeze ECO, closure runs
   * - 04:43 its sign-off, with --record
     - row top
     - sign-off
     - +4.0
     - 
     - +0.97
     - 
     - 0
     - 6,976
     - Counter freeze ECO, closure runs
   * - 05:38 ECO mend, new flop's leaf and slew nets on M4 to M7
     - row top
     - final
     - -11.2
     - 
     - +0.63
     - 
     - 0
     - 6,976
     - Counter freeze ECO, closure runs (three nets left open; dropped)
   * - 05:50 ECO mend, new flop's leaf and two drivers to SLVT
     - row top
     - final
     - -11.2
     - 
     - +0.63
     - 
     - 0
     - 6,976
     - Counter freeze ECO, closure runs
   * - 05:57 its sign-off, with --release: SIGNOFF PASS
     - row top
     - sign-off
     - +3.5
     - 
     - +0.97
     - 
     - 0
     - 6,976
     - Counter freeze ECO, closure runs
   * - 06:41 1.0 row sign-off in the ECO's build, with --release: SIGNOFF PASS
     - row top
     - sign-off
     - +3.1
     - 
     - +0.8
     - 
     - 0
     - 6,953
     - Counter freeze ECO, closure runs
   * - 07:23 tile sign-off in the ECO's build, with --release: SIGNOFF PASS
     - tile
     - sign-off
     - +17.1
     - 
     - +5.3
     - 
     - 0
     - 4,671
     - Counter freeze ECO, closure runs
   * - 08:20 release run of 1.1 (make signoff at 687b2e0): tile, 1.0 row, ECO row SIGNOFF PASS with --release, checks exit 0
     - row top (ECO)
     - sign-off
     - +3.5
     - 
     - +0.97
     - 
     - 0
     - 6,976
     - Release 1.1
   * - 08:27 freeze mutants over the patched register file: 6 of 6 killed by the bench
     - row RTL
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.1
   * - 01:11 1.2 RTL, tile core from its cell area (1,667 sites): row tree stage
     - row top
     - clock tree
     - -261.8
     - -10,757
     - 
     - 
     - 
     - 7,146
     - Release 1.2
   * - 03:36 1.2 RTL, tile core of 1,670 sites: row tree stage
     - row top
     - clock tree
     - -24.1
     - -369
     - 
     - 
     - 
     - 5,764
     - Release 1.2
   * - 03:56 1.2 row, ECO stage without 1.0's named hold buffers (two core sets, same DEF)
     - row top
     - final
     - -3.5
     - -13.8
     - 
     - 
     - 0
     - 6,602
     - Release 1.2
   * - 05:17 1.2 tile sign-off with --release (development build of 49bda44)
     - tile
     - sign-off
     - +12.4
     - 
     - +9.1
     - 
     - 0
     - 4,716
     - Release 1.2
   * - 06:00 1.2 row sign-off with --release (development build, record of f38584c): SIGNOFF PASS, 30 checks
     - row top
     - sign-off
     - +1.2
     - 
     - +1.5
     - 
     - 0
     - 6,602
     - Release 1.2
   * - 08:21 1.2 row, route stage pads only hold misses, to 5 ps (commit 7797db6): row top hold cells 6.92%
     - row top
     - ECO
     - 0.0
     - 0
     - 
     - 
     - 0
     - 6,478
     - Release 1.2
   * - 08:41 release run of 1.2, fresh clone of 50d5227: tile SIGNOFF PASS (27 checks)
     - tile
     - sign-off
     - +12.4
     - 
     - +9.1
     - 
     - 0
     - 4,716
     - Release 1.2
   * - 08:41 release run of 1.2, fresh clone of 50d5227: row SIGNOFF PASS (29 checks), checks exit 0
     - row top
     - sign-off
     - +11.2
     - 
     - +1.3
     - 
     - 0
     - 6,478
     - Release 1.2

Records
-------

* Tile trial placements and the choice of COL_DEPTH
* Row top first placements
* Row top placed timing, second round
* First full pass (clock trees, routing, GDS and sign-off)
* Row sign-off passes (the rebuilt tile, the row's second to fifth passes)
* Row passes with chain heads (the rebuilt tile, the row's sixth to eighth passes and the ECO)
* Closure runs (row clock, hold, scan ports and SLVT; 2026-12-24)
* Switch sustained rate (eight-row run over seeds of 50,000 cycles)
* Passing in the input queues (not adopted)
* Mutant survivors (the runs that catch them)
* Shift-mode IR drop from the shift simulation
* Counter freeze ECO, first runs
* Counter freeze ECO, closure runs (reach by strip, mend stage, sign-off)
* Release 1.1 (release run, freeze mutants, the func FF hold traced)
* Release 1.2 (two RTL mends, both levels laid out again, a repeatable build, the row top's hold cells traced, the release run)
