Counter freeze ECO, first runs
==============================

Version 1.1 adds ``COUNT_CTRL`` and ``FREEZE`` as an ECO on the released row
(plan, section Counter freeze ECO). These runs took the patched sources
through synthesis and a first layout edit to global route, on the release
1.0 databases rebuilt by ``make`` from commit c22e7f2 (equal in content to
the release run's, checked by the stage stamps).

Synthesis and cone comparison
-----------------------------

The release's synthesis script and settings on the patched row top
(``make eco_synth``) gave 17,024 cells and 6,231 registers, against 17,051
and 6,220 for 1.0. ``make eco_cones`` hashes each register's fan-in cone in
both netlists down to register outputs, block pins, ports and ties, with
names, sizes, flavours, buffers and inverter pairs left out.

.. code-block:: text

   eco_cones: 1247 endpoints changed (1247 register), 11 added, 0 removed; 4440 gates to bring in

The first comparison read the tiles' bus pins, written as concatenations, as
undriven, and found 956 cones and 4,270 gates. With the bus pins read, the
count rose to 1,247. The 512 counter bits, the 11 new flops and the decode
and read registers are expected. The other changed cones (credit stages,
row-bus valids, APB front end, tile read registers) are logic that synthesis
structured differently without a change of function, which a structural
comparison cannot tell. The ECO's own targets in its sign-off configuration
were set from these figures before the first layout run (cells added and
removed at most 5,800 each, no start cell moved, at most 15,000 nets
rerouted).

Layout edit to global route
---------------------------

``make eco_global`` (flow/row/eco_freeze.tcl) on the released row's final
database:

.. code-block:: text

   eco: new cells: 4451, of them flops: 11
   eco: registers with new data cones: 1247
   eco: dead cells removed: 6002
   eco: core clock leaves beside the changed registers: 37
   eco: row-top chains: 152, longest 381 flops
   [WARNING DPL-9537] On the routed layout 4137 cell(s) moved over 12 rows, eco_22145_ by 74.8 um
   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 679% near (29.6, 58.1) um
   eco: setup slack at global route: -8953.8 ps

The eleven flops took clock leaves of the core tree beside the counters and
joined register-file chains of 381 to 389 flops. The first run picked leaves
from every changed register, the APB front end's included, and hung the
freeze copies on a leaf of another tree; the second keeps to the counters'
leaves.

The edit is far from closure, for two causes seen in the paths. The
synthesized cones come without the layout's buffering, so single small
inverters drive up to 177 loads (581 fF) and slews reach 1 ns. And the new
cells were seeded at the mean of their neighbours and legalized among locked
cells in the crowded west end, so 4,137 of them moved more than 12 rows and
the changed nets crowd the gcells at the west end. Removing 6,002 cells
already misses the ECO's own target of 5,800.

A second run repairs the new nets with every start cell (53,951) and every
net that no new cell touches (46,981) held: electrical repair, setup repair
with a 15 ps margin and hold repair with the ECO's 5 ps margin. Setup at
global route rose from -8,953.8 to -1,103.5 ps and hold from -152.5 to
-56.0 ps, but repair added 2,867 buffers (7,318 ECO cells in all, beyond the
target of 5,800) and the crowding grew to 6% of the die, up to 809% near
(30.8, 60.4) um. Repair reported that the miss was too large to close.

.. code-block:: text

   eco: held for repair: 53951 cells, 46981 nets
   [INFO RSZ-0032] Inserted 181 hold buffers.
   eco: cells of the ECO after repair: 7318
   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 809% near (30.8, 60.4) um
   eco: setup slack at global route: -1103.5 ps

Not run yet: a repair that closes, detailed routing, fill, GDS, the ECO's
sign-off, its project checks and its release. The next run should seed the
new cells at the places of the cells they replace, repair the new nets'
electrical limits and timing with every other cell and net held, and narrow
the cone comparison to functional differences (a SAT check on each
structurally changed cone) so that only the counters' and the decode's cones
come in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 row
     - ECO, global route
     - ECO with repair, global route
   * - Row-top cells
     - 49,804
     - 48,253 (+4,451, -6,002)
     - 51,120 (+7,318, -6,002)
   * - Setup WNS, func SS (ps)
     - +3.1 (sign-off)
     - -8,953.8 (flow estimate)
     - -1,103.5 (flow estimate)
   * - Hold WNS (ps)
     - +0.8 (sign-off, shift FF)
     - -152.5 (flow estimate)
     - -56.0 (flow estimate)
   * - Congestion
     - routed clean
     - 4% of the die over capacity, up to 679%
     - 6% of the die over capacity, up to 809%

Functional cone comparison and placement of the new cones
----------------------------------------------------------

``make eco_cones`` now proves each structurally changed cone equal or not:
both netlists' cones are written as combinational modules between the same
leaves (register outputs, block pins, ports) and Yosys's SAT-based
equivalence (``equiv_make``, ``equiv_simple``) decides each endpoint pin.
Inside a brought-in cone, a net whose structural hash equals a released
net's, and whose driver still stands in the released DEF with the same
function, is taken from the released design. The check is seen to fail:
``make eco_cones_bad`` turns one AND into an OR in a credit register's cone
of a copy of the patched netlist, and the proof lists that register.

.. code-block:: text

   eco_cones: proof over 4277 released and 4224 patched gates: 1398 of 1912 endpoint pins proven equal, 514 not
   eco_cones: 514 endpoints changed (514 register), 11 added, 0 removed; 2660 gates to bring in, 588 released nets reused

The 514 are the 512 counter bits, ``acknowledge_rdata[0]`` (the read of
``COUNT_CTRL``) and ``perform_error``, the change the plan expects. An
earlier version of the comparison left each endpoint net's hash marked as a
loop, which let unrelated nets match; that was fixed before these figures.

The layout edit then went through these runs (``make eco_global`` and
``make eco_route``; figures are the flow's estimates at global route unless
named otherwise, the ECO's endpoints being the 514 registers and the 11 new
flops):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result and what it showed
   * - New cells seeded at the mean of their neighbours, no fence
     - legalizer kept them out of the register file's fence (a cell of no
       group stays out of every fence): 377 moved over 12 rows; setup
       -500 ps
   * - Seeded among the registers they feed, joined to the fence they
       stand in; cone leaves taken at the nearest released repeater of
       their net; dead sweep after that
     - ECO endpoints +15.5 ps setup, +28.8 ps hold after a second repair on
       global routes; but the fence held registers only (the released
       gates stand outside it), and cell density there reached 1.0: the
       detailed route left 13,250 violations, 9,473 of them in one
       20 um square
   * - Gates outside the fences, seeded at their registers' dead cones'
       mean places
     - 1,896 cells moved over 12 rows, global route refused (GRT-0232)
   * - Gates seeded one by one on the dead cells' places
     - density as released, but the cones in no order: 1,800 repair
       buffers, global routes up to 231% of capacity
   * - Seeded on the dead cells' places, then global placement of the new
       cells among the locked ones (density 0.55)
     - wire 26,902 um against 37,483 at the seeds, overflow down to 156%,
       but the cells drawn west to the fence, twice as many in some 10 um
       bins: 11,923 violations after a reroute of the nets within 40 um
   * - The same at a bin density of 0.4, one site of padding, annealed
       (``improve_placement``); router given a time limit and off-track
       wires
     - no overflow warning at global route; ECO endpoints +12.3 ps setup,
       +35.7 ps hold; detailed route 19,173 to 1,947 at best, 3,187 left,
       nearly all within 15 um of tile 0's north-west corner
   * - Density 0.3
     - 740 more repair buffers, 3,519 violations left in the same place
   * - Density 0.4, the route stage opening every signal net with a pin
       within 110 um east of the fence (8,810 nets with the changed ones)
     - detailed route 32,475 to 1,520 violations; 1,502 markers after the
       router's mending, all within 15 um of tile 0's north-west corner
       (x 20 to 45 um, y 148 to 170 um). This is the ECO row of record
   * - The same with a placement blockage for new cells over that corner
     - 91 cells moved over 65 um in legalization, and the router gave up at
       18,175 violations; dropped

Runs repeat exactly at eight threads: the configuration of record was run
twice, before and after the blockage trial (the second at commit a4e3d17),
and gave the same 3,245 ECO cells, 1,520 violations and 1,502 markers.

The ECO row of record
---------------------

``make eco_route eco_gds`` at commit a4e3d17 (placement density 0.4,
reroute area 110 um), from the released row's final database of 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 row
     - ECO row
   * - Row-top cells added / removed
     - 
     - 3,074 added (11 flops, 2,660 cone gates, the rest repair
       buffers), 2,814 removed (dead cones), fill laid anew
   * - ECO endpoints at global route (flow estimate)
     - counters +48 to +67 ps (the same estimate on the released database)
     - setup +12.3 ps, hold +35.7 ps
   * - Worst setup, routed and extracted (flow, layout SDC)
     - -11.4 ps (``chan_rx0_3_flit[23]``)
     - -11.4 ps, the same endpoint; the counters are not among the worst
   * - Router markers left
     - 0
     - 1,502, all near tile 0's north-west corner

The router's markers are the ECO's open item: the area where tile 0's north
edge, the west end's feed column and the north strip meet carries the nets
to the tile's north pins and along the strip, and the new cones add cells
and nets beside it. Not tried yet: keeping the repair's buffers out of that
area, a wider or narrower reroute area, and a full reroute of the row top's
signal nets (which would reroute every net, beyond the goal of 15,000).

Sign-off of the ECO row
-----------------------

A whole ``signoff run signoff/xbar_row_freeze.toml`` on the ECO row of
record (layout of commit a4e3d17, configuration of commit 79352e6, 19:19 to
19:50; excerpt in ``runs/signoff/xbar_row_freeze_first.txt``):
SIGNOFF FAIL, 23 checks passed; failed: frozen, routing, drc, lvs,
electrical, levels, goals, record.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - Figure or check
     - Release 1.0 row (sign-off)
     - ECO row (sign-off)
     - Remark
   * - Setup WNS, func SS
     - +3.1 ps
     - +3.9 ps
     - slack passes in all 54 items (3 modes, 3 corners)
   * - Hold WNS, shift FF
     - +0.8 ps
     - +0.1 ps
     - same endpoints (``chan_rx2_3_flit[11]`` to its channel stage), far
       from the change: the port budgets follow the tree's mean arrival,
       which the 11 new flops on the core tree's leaves moved
   * - equiv, rtl
     - pass
     - pass
     - the ECO netlist is proved equal to the patched synthesis and matches
       the 1.1 RTL (functional mode)
   * - bench, gatesim, coverage, mutants
     - pass
     - pass
     - bench 20 of 20 runs; mutants 100% and 100%
   * - Power (workload), IR drop
     - 
     - 35.40 mW, 0.96%
     - both pass
   * - Router markers (sign-off's routing check)
     - 0
     - 1,794 rule faults; drc 174 faults; lvs 143 shorts
     - all near tile 0's north-west corner
   * - electrical
     - pass
     - 21 pins over the 320 ps slew limit at SS
     - worst ``eco_26229_/B1`` 562 ps: ECO cells whose repair on
       extracted wires did not run, since the router left the route open
   * - frozen
     - 
     - placement: 189 start cells moved by one or two sites
     - near tile 0's south-west corner (x 31 to 36 um, y 57 to 59 um);
       clock tree, ports, pins, pin order and outline kept
   * - cells added / removed (goal at most 5,800 each)
     - 
     - 3,074 / 2,814
     - both met
   * - cells moved (goal 0)
     - 
     - 189
     - missed
   * - nets rerouted (goal at most 15,000)
     - 
     - 16,213
     - missed: the reroute area of 110 um takes 8,810 nets besides the
       changed ones
   * - levels
     - pass
     - fail
     - the tile's own sign-off run was not in this build folder; the tile
       is unchanged and its 1.0 run passed, but the check wants a run on
       this GDS in the same build
   * - record
     - pass
     - error
     - ``runs/signoff.csv`` has no row for the ECO configuration yet; one
       is written with ``--record`` once the run passes

After the run, the repair calls of the layout edit were set to make no cell
moves (``-skip_cell_moves`` through the tool hook), since the moved start
cells were held by dont-touch marks. A partial run (``--only frozen,goals``)
on the rebuilt layout still found 190 start cells moved, the same cells.
Probes of the edit's location of one of them (``_19851_``) after each step
showed it in place after placement, legalization and annealing, and moved
by setup repair, which moves held cells with the dont-touch mark alone. The
start cells now stay locked through every repair and legalization of the
edit and through the route stage's repair (commit e4b511a). On that build a
partial run (``runs/signoff/xbar_row_freeze_frozen.txt``) passes frozen, 7
of 7 items, with cells moved 0; nets rerouted is 16,363, still over the
goal. The router left 2,662 markers on that build (1,502 on the row of
record); the counts move with the changed repair, and both builds keep
them at tile 0's north-west corner. The whole sign-off was not run again on
it.

Functional net matching and the corner (second round)
-----------------------------------------------------

``make eco_cones`` now also takes released nets of equal function: both
netlists' cone nets are simulated on the same 256 random values a leaf, and
each pair of equal values is proved by the same SAT-based equivalence before
the released net is taken (``--match``). ``make eco_match_bad`` runs it with
four values a leaf, where the simulation proposes pairs of different
function, and sees the proof refuse them (8,177 of 8,492 pairs refused).

.. code-block:: text

   eco_cones: proof over 2879 released and 2920 patched gates: 1357 of 2322 net pairs proven equal, 965 not
   eco_cones: simulation proposed 2322 pairs for 1989 patched cone nets, 1338 nets proved equal to a released net and taken where the cone reaches them
   eco_cones: 514 endpoints changed (514 register), 11 added, 0 removed; 1807 gates to bring in, 1025 released nets reused

The layout edit then brings in 1,807 gates and 11 flops (2,660 before) and
removes 1,606 dead cells (2,814 before); 2,202 ECO cells after both
repairs at global route (3,306 before). The synthesized counter logic
folds the flit input into the carry chain, so the top of each bit's cone
still changes and comes in.

With fewer cells, the route stage as before (the nets within 110 um east
of the fence rerouted from their released global routes) still left 1,681
violations, 1,667 markers after mending, at tile 0's north-west corner.
The corner was then studied before any further run:

* Inside the 16 um square north-east of the corner (x 24 to 40 um, y 152
  to 168 um) the edited layout held 892 cells, 3,278 signal pins and 1,338
  nets against 750, 2,795 and 1,163 released. The nets that join the
  register file's fence and the north strip cross there (1,075 released,
  1,109 edited). Both netlists' counter registers stand in the fence and
  their logic in the north strip, so the demand is of the same kind, 15 to
  19% higher.
* The global routes of the edit overflow the adjusted capacity there by one
  or two tracks on about 90 gcell edges (all with free tracks), right along
  tile 0's north edge west of x = 40 um.
* In the 8 by 2.5 um beside the corner, the repairs had put 41 buffers and
  remapped gates, and the cones 9 gates.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Route-stage trial (layout of the matched cones)
     - Result
   * - Changed nets only
     - 3,543 violations, at the corner
   * - Changed nets and the 1,516 nets whose wires meet {12 140 50 180}
     - 3,270 violations, 3,381 markers
   * - 110 um reach, those 9,632 nets also routed globally anew
     - 585 markers
   * - Every signal net with a cell pin (50,357) rerouted from the kept
       global routes
     - down to 39 after 40 minutes, still at the corner; stopped (it
       would reroute every net of the row top)
   * - 110 um, routed globally anew, global capacity cut by half on every
       signal layer in {26 151.5 34 157}
     - 312 after the first call, 114 markers after the routed repair and
       mending; three more router calls from its wires went 108, 230, 252
   * - The same with a partial placement blockage of 50% over
       {24 152.8 40 168} for the placer (188 new cells inside, from 343)
     - 26 markers at seven threads, 38 at eight; but the cones' wires grew
       and counter paths (``g_tile[4].g_count[3]``) missed setup by 96 ps
       after the routed repair, with 22 slew misses; not adopted
   * - Mending by rerouting every net within 1 um of the 26 markers (1,646
       nets, routed globally anew)
     - 3,113 markers; stopped
   * - A hard placement blockage for new and repair cells over
       {26 152.8 34 156}
     - 53 cells legalized over 12 rows away (up to 69 um); stopped before
       routing

The route stage now routes the 110 um nets globally anew, cuts the corner's
global capacity by half, frees held nets that break a slew or capacitance
limit after the first route for the routed repair, and calls the router
again from its wires while the marker count falls (tool hook).

That route stage at eight threads (``make eco_global eco_route``, commit
3f1bc5e) left 105 markers, all at the same corner, and 20 slew misses; the
flow's worst setup paths were the release's (-11.2 ps at
``chan_rx0_3_flit[23]``, layout SDC). The project's checks that read the
DEF, the chains or the netlist passed on it, beside the release row's
figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 row
     - ECO row (commit 3f1bc5e layout)
   * - SLVT share, row top / row with tiles (``make eco_check_slvt``)
     - 26.00% / 20.74%
     - 25.91% / 20.73% (limit 28%)
   * - Hold-buffer area, row top / row with tiles
     - 6.72% / 1.97%
     - 6.70% / 1.97% (limit 8%)
   * - Widest channel (``make eco_check_channels``)
     - 10.044 um
     - 10.044 um (limit 12 um)
   * - Pin order of the DEF (``make eco_check_pin_order``)
     - pass
     - pass
   * - Chains (``make eco_scan_checks``)
     - 152 chains, at most 387 flops, 58,715 flops
     - 152 chains, at most 387 flops, 58,726 flops, each in one group
   * - Scan shift, capture and unload of the netlist with the stagger
     - pass
     - pass (0 mismatches, 0 faults)

Skew and shift IR drop did not run on it: the flow's extraction refuses a
layout with shorts (RCX-0577), so these checks now read the sign-off run's
slow-corner parasitics.

Its sign-off run was stopped after 22 checks, at 678 s: lock, size,
structure, design, placement, grid, crossings, bench (20 of 20), frozen (7
of 7), coverage, macros, parasitics, corners and slack (54 of 54) passed;
equiv failed (165 of 6,238 registers' next states differ from the patched
synthesis, all counter bits), and so did rtl and gatesim, and power and ir
stopped because the workload run reads wrong counts on the final netlist.
A simulation of the ECO netlist against the patched synthesis, new cell by
new cell on the same random leaf values, found the first wrong gates in the
repair's own output: a remapped AND2 in place of an OR2 whose inverting load
stayed, and a released net beside the cones that no longer computed its
function. The database after the edit's first repair already had all six
wrong gates; the netlist before any repair was not written. The repair of the ECO's cells had been allowed to rebuild
cones from nets nearby (the tool hook's option); it now rebuilds no logic
and swaps no pins, and the layout is built again.

The same simulation, with the repair's logic kept (the rebuilt layout's
database at global route), still found two new gates wrong, both fed by
matched released nets. Three of the 1,338 matched pairs differ on other
random values: the first matching proved all pairs in one run, and Yosys's
equivalence takes each pair's two signals as one in the cones of the
others, so a pair refused in that run could carry a wrong proof of a pair
downstream, and a net in several pairs tied its candidates together. The
matching now gives each patched and each released net one pair a round
and runs the proof again on the pairs that it proved, until a round proves
all that it is given (round 16: 1,203 pairs); a second simulation on 1,024
other values a leaf must agree with every proved pair, or the run stops.
2,035 gates now come in, and 1,015 released nets are reused. All 1,015
reused nets then equal their patched nets on another seed.

The rebuilt ECO row
-------------------

``make eco_cones eco_global eco_route eco_gds eco_frozen`` at commit 97aee9a
(the sound pair proof, repair without logic rebuilds, the route stage as
above, eight threads): 2,046 new cells before repair (2,035 gates, 11
flops), 2,476 after both repairs at global route, 2,031 dead cells removed;
the router left 26 markers after the routed repair, 25 and 23 after two
further calls, all at tile 0's north-west corner. A simulation of its
netlist at global route against the patched synthesis (a probe, new cell
by new cell on random leaf values) found every new cell's pins and outputs
equal. The flow's worst setup at SS (layout SDC) was -26.3 ps on
``write_tile[100]`` to the enable of a weight clock gate of tile 6, against
-11.4 ps on the release, and 40 pins broke the slew limit.

The project's checks on it, beside the release row (skew on each run's
sign-off parasitics; the release's earlier skew figures came from the
flow's extraction: 69.6 and 47.2 ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 row
     - ECO row (layout of commit 97aee9a)
   * - Skew, func ``clk`` / shift ``scan_clk0`` (``make eco_check_skew``)
     - 83.8 / 56.9 ps
     - 89.0 / 60.7 ps (limit 100 ps)
   * - SLVT share, row top / row with tiles
     - 26.00% / 20.74%
     - 25.66% / 20.68% (limit 28%)
   * - Hold-buffer area, row top / row with tiles
     - 6.72% / 1.97%
     - 6.71% / 1.97% (limit 8%)
   * - Widest channel; pin order of the DEF
     - 10.044 um; pass
     - 10.044 um; pass
   * - Chains; scan shift, capture and unload with the stagger
     - 152 chains, at most 387 flops; pass
     - 152 chains, at most 387 flops, 58,726 flops; pass
   * - Flat timing, func SS setup / func FF hold / shift FF hold
       (``make eco_check_flat_timing``, all six passed)
     - +3.4 / +1.4 / +1.0 ps
     - +3.1 / +0.7 / +0.2 ps
   * - Shift-mode IR drop, row, VDD / VSS (``make eco_check_ir_shift``)
     - 57.43 mW, 0.456% / 0.396%
     - 56.84 mW, 0.466% / 0.388% (limit 1.4%)

Its whole sign-off run (configuration of commit b52ac5e, started 02:23;
``runs/signoff/xbar_row_freeze_rebuilt.txt``) had, when this record was
written, passed 25 checks, among them slack (54 of 54), equiv, rtl,
gatesim (24 of 24), frozen (7 of 7), bench, mutants, power and ir, and
failed electrical (37 pins at SS, worst ``_22187_/A`` 0.70 ns against
0.32), routing (24 rule faults) and lvs (12 shorts). The faults sit at tile
0's north-west corner and in a line along x = 32.6 um from y = 157 to 179
um, which the next layout run should look at first (what stands on that
line: a strap, a track offset, or the new cells' pins). Its drc, goals,
levels and record had not reported when this paragraph was written; the
run ended at 03:12 with SIGNOFF FAIL, 26 passed (drc and levels among
them), failed routing, lvs, electrical, goals (nets rerouted 15,604 against
15,000) and record; setup +2.8 ps, hold +0.01 ps; power 99.26 mW against
35.40 mW on the first ECO run, not yet explained.
