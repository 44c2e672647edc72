Counter freeze ECO, closure runs
================================

These runs took the counter freeze ECO from the rebuilt row of the record
Counter freeze ECO, first runs (23 router markers, 37 pins over the slew
limit, 15,604 nets rerouted against the goal of 15,000) to a row without
markers. Every layout run here starts from the same edit and global-route
database (``eco_global.odb``, commit 97aee9a's flow), on the release 1.0
databases; the route and mend stages ran at eight threads on cores 7 to 14
unless a line says otherwise.

What the markers were
---------------------

The router names the cause of each marker it leaves. On the rebuilt row
(read again by the mend stage's check, ``detailed_route -check_only``):

.. code-block:: text

   10 at ( 29.94 152.50 ) - ( 30.32 153.13 ): more nets than tracks
   3 at ( 32.60 157.13 ) - ( 32.83 158.38 ): more nets than tracks
   3 at ( 32.60 179.15 ) - ( 32.63 179.17 ): more nets than tracks
   1 at ( 30.92 156.40 ) - ( 30.93 156.42 ): more nets than tracks

* The first window is tile 0's north-west corner (the tile stands at x =
  30.24 um, its north edge at y = 152.82 um). No cell stands within it: 51
  nets' wires pass a 0.7 by 0.9 um window there, against 48 in the release
  row. They join the register file's fence and the channel west of tile 0
  (x 15 to 28 um, y 108 to 143 um) with the north strip (x 36 to 70 um),
  and some of the ECO's nets join the north strip with the south strip
  through that channel.
* The line along x = 32.6 um is a pair of M5 straps (VSS at 32.52 to 32.64
  um, VDD at 32.71 to 32.83 um) with their via stacks down to the rails in
  every row; the cells under it reach their pins on M2 beside the vias.
* The slew misses were on held release nets that the route stage had
  rerouted, such as ``net41940`` (a BUFx3 of the release driving 51 um from
  the fence to the north strip), and on release hold buffers (HB2xp67)
  that drive tile 0's ``cfg_*_weight`` pins over 59 um of the channel.

Nets rerouted by strip
----------------------

The route stage had rerouted every signal net with a cell within 110 um
east of the fence, 9,632 nets, of which 5,831 had their cells in the south
strip, where only 292 new cells stand (at tile 0's south-west corner, x 20
to 40 um). The reach now holds in the north strip only (cells at y of 140
um or more); below it the reach is 40 um (``ECO_REROUTE_LOW_UM``), which
still takes the channel west of tile 0 and those 292 cells. Counted on the
edit's database:

.. list-table::
   :header-rows: 1

   * - North strip reach / elsewhere
     - Nets routed again
   * - 110 / 110 um (before)
     - 9,632
   * - 110 / 40 um (adopted)
     - 6,502
   * - 110 / 20 um
     - 5,928
   * - 90 / 40 um
     - 5,897
   * - 110 / 60 um
     - 7,012

Route stage with the reach by strip (``make eco_route``, commit dff2cbc)
------------------------------------------------------------------------

.. code-block:: text

   eco route: global routing capacity cut by 0.5 in {26 151.5 34 157}
   eco route: west-end nets whose wires are routed again: 6502, and 0 more whose wires meet the window {}
   [WARNING DRT-9910] 43 violations are left after 6 rounds; this call does not close the route.
   eco route: held nets over a slew or capacitance limit after the route, freed for repair: 7
   [WARNING DRT-9910] 5 violations are left after 20 rounds; this call does not close the route.
   markers after finish_route: 5
   markers after router call 1 and finish_route: 4
   markers after router call 2 and finish_route: 3

Three markers were left (23 on the rebuilt row), one short each on M2, M3
and M6, at (27.28, 156.71), (29.20, 152.85) and (30.13, 153.60) um. The
stage took 44 minutes.

The mend stage
--------------

The route stage now ends at the routed, repaired database
(``eco_routed.odb``), and a mend stage (``make eco_mend``,
``flow/row/eco_freeze_mend.tcl``) writes the final one. Each of its steps
runs as a trial that is kept only if it does better, else taken back with
its wiring. Trials on the way:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mend trial
     - Result
   * - Rebuilt row (23 markers; seven threads): wires of the markers' nets
       and of the nets with a pin within 0.3 um taken away (94 nets),
       routed globally anew
     - 54 and 84 markers in two tries; taken back
   * - The same with the markers' nets alone (50 nets), global routes kept
     - 40; taken back
   * - The same with the nets whose wires pass within 0.2 um (344 nets),
       global capacity cut by 0.85 at the corner
     - 65; taken back
   * - Router calls from the wires as they stand, each with its own seed
     - 23, 21, 21: one kept (21)
   * - Route stage's row (3 markers; seven threads): the markers' 7 nets
       taken away and routed again
     - 7 and 24; taken back
   * - Then one round of repair on extracted wires for the 20 pins over a
       slew or capacitance limit (no cell moves, no hold repair)
     - 10 buffers on 10 nets and a few ECO cells resized; its routing also
       mended the 3 markers: 0 markers, 0 pins over a limit; kept
   * - The route stage's row, eight threads: two seeded router calls
     - 3, 2 (one kept); stopped, as the repair round came first next

The mend stage now runs the repair round first, and seeded router calls
after it only while markers are left. At eight threads (``make eco_mend``,
commit f28c6ba):

.. code-block:: text

   eco mend: markers (start): 3
   eco mend: pins over a slew or capacitance limit: 20 _23925_/B2 _25419_/A eco_24989_/A eco_25163_/A eco_25376_/B3 hold89828/Y hold89878/Y hold89921/Y hold90008/Y hold90012/Y hold90080/Y load_slew50356/Y ...
   eco mend: held nets freed for the repair round: 0
   eco mend: markers (repair): 0
   eco mend: repair round kept: pins over a limit 20 to 0, markers 3 to 0
   eco mend: markers left: 0; pins over a limit: 0

The flow's worst setup paths at SS (layout SDC) on the final row are the
release's own (-11.4 ps on ``chan_rx0_3_flit[23]``, -7.2 ps on
``chan_rx7_2_flit[12]``, as on the release row), and one near the change,
-9.6 ps from ``u_tile_feed0.tile_row_limit[3]`` to tile 0's
``cfg_row_limit[3]``; its worst hold is +0.63 ps. Sign-off's timing, not
the flow's, decides (below).

Project checks on the final ECO row
-----------------------------------

Run with seven threads on cores 0 to 6 while its sign-off ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 row
     - ECO row (layout of commit f28c6ba)
   * - SLVT share, row top / row with tiles
     - 26.00% / 20.74%
     - 25.66% / 20.68% (limit 28%)
   * - Hold-buffer area, row top / row with tiles
     - 6.72% / 1.97%
     - 6.71% / 1.97% (limit 8%)
   * - Widest channel; pin order of the DEF
     - 10.044 um; pass
     - 10.044 um; pass
   * - Chains (``make eco_scan_checks``)
     - 152 chains, at most 387 flops, 58,715 flops
     - 152 chains, at most 387 flops, 58,726 flops, each in one group
   * - Scan shift, capture and unload of the netlist with the stagger
     - pass
     - pass: 774 shift cycles, 0 mismatches, 0 enable, clock or state
       faults, 0 unload mismatches
   * - Reset simulation with the 1.1 ID; F7 assertions
     - 
     - pass; pass on the patched RTL, and fail on both broken copies

Hand-off 1.1
------------

``make handoff HANDOFF_RELEASE=1.1`` (seven threads; first at commit
f28c6ba, then on the final layout with the manifest at commit 449df16)
wrote every view of both levels into ``build/handoff_1.1/``; the
row's LEF is byte for byte the 1.0 hand-off's, the tile's views are the
1.0 ones, and the Liberty check passed on all six models. The chain
descriptions (``doc/scan/1.1/``) show the 11 new flops in chains 9 to 14,
all of stagger group 0. The Liberty figures of both releases stand side by
side in Stord-XBAR integration notes, section Release 1.1.

First sign-off of the mended row
--------------------------------

``signoff run signoff/xbar_row_freeze.toml --record`` on the layout of
commit f28c6ba (04:43 to 05:26; ``runs/signoff/xbar_row_freeze_mended.txt``):
SIGNOFF FAIL, 28 checks passed, among them routing (6 of 6), lvs, drc,
frozen (7 of 7), goals (6 of 6: nets rerouted now within the goal), equiv,
rtl, gatesim, bench, mutants, power (99.26 mW), ir and slack (54 of 54, setup
+4.0 ps, hold +0.97 ps). Two checks failed:

* electrical: two pins over the slew limit at SS, ``load_slew54831/A``
  0.3281 ns and tile 0's ``cfg_out_weight[14]`` 0.3202 ns (at most 0.32
  and 0.3199). The flow had read them at 0.313 and 0.315 ns. Both are
  release nets that the route stage rerouted: a BUFx6f driving 48 fF over
  33 um from the north strip to the fence, and a hold buffer (HB2xp67)
  driving 53 um along tile 0's west edge.
* clocks: the clock slew at ``u_regfile.write_ctrl/CLK`` at TT, 64.1 ps
  against 60. The edit had hung that new flop on the leaf nearest its
  first place; placed, it stood 97 um south of that leaf's driver, at the
  far end of the leaf's net.

The figures of this run are the ECO configuration's recorded row in
``runs/signoff.csv``; the record check compares later runs with them.

Mending the clock leaf and the slew margin
------------------------------------------

The mend stage now moves each new flop that stands more than 20 um from
its leaf's driver to the leaf of the same clock whose driver is nearest,
after the repair round, and routes both clock nets again: only
``write_ctrl`` moved, to a leaf 3.8 um away, with no marker.

For the slew margin, the pins that the flow reads over 310 ps (8 pins on 4
nets) were tried three ways:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Trial
     - Result
   * - A 310 ps limit for the whole repair round
     - 27 nets buffered, setup -11 to -76 ps; the round was undone
   * - One buffer halfway along each of the 4 nets
     - legalized up to 32 um away, 19 markers; taken back
   * - The 4 nets routed again on M4 to M7 (``make eco_mend`` at commit
       59ae9db)
     - kept by the stage (8 to 1 pins over 310 ps, no marker, setup
       unchanged), but three of the nets were left open at their pins: the
       hand-off's extraction refused the layout (RCX-0570, RCX-0577) while
       the router's check counted no marker. Its sign-off run was stopped
       after 4 minutes.
   * - The drivers of those nets to the SLVT flavour of their own cell
       (same footprint: no cell moves, no wire changes)
     - the stage's present step (below)

The final ECO row
-----------------

``make eco_mend`` at commit 449df16 on the route stage's database:

.. code-block:: text

   eco mend: markers (start): 3
   eco mend: repair round kept: pins over a limit 20 to 0, markers 3 to 0
   eco mend: new flop u_regfile.write_ctrl moved from clknet_leaf_21__08469_ (97.0 um to its driver) to clknet_leaf_14__08469_ (3.8 um)
   eco mend: markers (leaves): 0
   eco mend: pins over 310 ps: 8; drivers to SLVT: 2
   eco mend: hold90197 HB2xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_SL
   eco mend: load_slew54832 BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_SL
   eco mend: SLVT drivers kept: pins over 310 ps 8 to 5, setup -11.229 to -11.229, hold 0.627 to 0.627
   eco mend: markers left: 0; pins over a limit: 0

The two pins that sign-off had read over the limit now read 0.289 and
0.220 ns in the flow (0.313 and 0.315 before). The hand-off's extraction
ran on it without a fault.

Its sign-off with the release bars (``signoff run
signoff/xbar_row_freeze.toml --release``, 05:57 to 06:41,
``runs/signoff/xbar_row_freeze_release.txt``): SIGNOFF PASS, 31 checks
passed; setup +3.5 ps and hold +0.97 ps over all modes and corners, 99.25
mW, cells added 2,438, removed 2,031, resized 2, moved 0, nets rerouted
12,735 (goals: at most 5,800, 5,800, 0 and 15,000). The power figure
equals the release row's (99.22 mW) within 0.03%; the 35.40 mW of the
first ECO run of record was not examined further, its layout being gone.

The project's checks on the final row (seven threads on cores 0 to 6;
skew, flat timing and IR on this sign-off run's parasitics and netlist):
skew 83.2 ps func ``clk`` and 59.5 ps shift ``scan_clk0`` (1.0: 83.8 and
56.9); SLVT 25.67% row top, 20.68% row (26.00%, 20.74%); hold cells 6.71%
and 1.97% (6.72%, 1.97%); widest channel 10.044 um; pin order pass; 152
chains of at most 387 flops, 58,726 flops, scan shift, capture and unload
pass; flat timing passes in all six sessions; shift IR drop 0.461% VDD and
0.388% VSS at 56.84 mW (0.456%, 0.396% at 57.43 mW).

Worst paths in flat timing, 1.0 row against ECO row:

.. list-table::
   :header-rows: 1

   * - Session
     - Release 1.0 row
     - ECO row
   * - func SS setup
     - +3.40 ps, ``rst_n`` to ``u_tile_feed3.tile_rst_n``
     - +3.98 ps, the same path
   * - func FF hold
     - +1.45 ps, tile 3's ``weight_q[3]`` to ``u_regfile.tile_read[108]``
     - +0.98 ps, the same path
   * - shift FF hold
     - +1.03 ps, ``chan_rx0_3_flit[0]`` to its channel stage
     - +0.98 ps, tile 3's ``weight_q[3]`` to ``u_regfile.tile_read[108]``
       (``chan_rx0_3_flit[0]`` +1.38 ps)

The ECO does not touch the cells of the ``tile_read[108]`` path, yet its
hold fell by 0.47 ps. The path is a scan link (``weight_q[3]/QN`` straight
to ``tile_read[108]/SI``, 0.17 ps of wire), timed in func mode too. Read
from both flat timing reports: the launch clock arrives 0.24 ps earlier
(292.19 against 292.43 ps), the clock-to-output is 0.14 ps shorter (44.88
against 45.02 ps), the capture clock 0.05 ps later and the hold time 0.03
ps longer. Which change of the clock tree's loads (the 11 new flops on its
leaves) moved the launch arrival was not traced here; it was traced later
(record Release 1.1, section The func FF hold traced), and the cause is
extraction: neighbouring repeater nets routed again, not the tree's loads. Func FF hold now stands below
the plan's bar for that mode (+1.4 ps, Stord-XBAR design review, finding
F5), which stays open; shift FF hold (+0.98 ps) keeps its bar of +0.8 ps.

The 1.0 row and the tile in the same build
------------------------------------------

The 1.0 row's sign-off with the release bars, in the build that holds the
ECO (``signoff run signoff/xbar_row.toml --release``, 06:41 to 07:23,
``runs/signoff/xbar_row_release_1225.txt``): SIGNOFF PASS xbar_row, 30
passed, its figures those of release 1.0 (setup +3.1 ps, hold +0.8 ps,
99.22 mW, 6,952.6 um2 of row-top cells). The tile's followed it
(``signoff run signoff/xbar_tile.toml --release``, 07:23 to 07:50,
``runs/signoff/xbar_tile_release_1225.txt``): SIGNOFF PASS xbar_tile, 28
passed.
The release run proper, one uninterrupted ``make signoff`` at one commit,
was not run: it takes the three sign-offs one after another, about two and
a half hours here, and did not fit in the session.
