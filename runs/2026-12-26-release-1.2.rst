Release 1.2: two RTL mends, both levels laid out again, a repeatable build
===========================================================================

Runs of 2026-12-26. The RTL of release 1.1 (the counter freeze, until then an
ECO's patches) moved into the sources, and two faults were mended in it
(commit aea6f36): every shared buffer and the input port now move their VC
pointer on a grant only, and the register file holds its error response
from one collect to the next without a reset. ``ID`` reads 0x5842_0102.
Both levels were then laid out again from RTL with the flow of release 1.0,
in build folders that started empty.

Bench tests of the mends
------------------------

Each new test fails on the old logic and passes on the mended RTL
(``make mends_bad``, ``make mends_sim``, both in CI). The bench's run list
keeps its 12 runs: stream and rules share a run, and the new tests run in
one (``+test=row_buffer_pointer +then=column_buffer_pointer,vc_order,
slot_age,apb_error_reset +stride=4``).

.. list-table::
   :header-rows: 1

   * - Test
     - Old logic
     - Mended
   * - ``row_buffer_pointer``: link_rx1's VC 1 flit through tile 4's row
       buffer against two streams of weight 1
     - still in the row buffer after 600 cycles
     - 7 to 8 edges (bound 11)
   * - ``column_buffer_pointer``: link_rx7's VC 0 flit through tile 5's own
       column buffer against four-flit packets from chan_rx5_4
     - does not leave in 600 cycles
     - 8 to 15 edges, by the edge after the tail in progress
   * - ``vc_order``: four rounds of one credit to each VC, at a column
       buffer, a row buffer and the input port
     - 01 10 01 10
     - 01 01 01 01
   * - ``apb_error_reset``: four illegal accesses, a 64-cycle core reset
       starting at each clk edge from q - 11 to q + 69
     - 21 to 23 of 81 offsets (about q + 10 to q + 31) complete OKAY
     - every access completes with ``apb_pslverr``, the read with 0

The tile's mutation check then left one mutant alive (column buffer 6 of
tile 0 preferring VC 0 after every grant), which the four rounds 16 cycles
apart could not tell from the right pointer; ``vc_order`` now also returns
tile 0's credits on consecutive cycles, where the mutant reads 00 00 11 11.
The row's check left a term of the shared buffer's age rule alive at tile
5's column buffer 0; ``slot_age`` makes each of the four VC and slot pairs
that no other run reached decide the flit behind a VC's oldest once, and a
copy with any one of them stuck at 0 fails it. Both were judged with
copies of the RTL that mutate that one instance. In sign-off's own draw
the tile's survivor is killed (29 of 30 and 20 of 20, mutant 27 left, as in
1.0), but the row's mutant 25 still survives the row's run at commit
49bda44 with ``slot_age`` in the bench (29 of 30, 20 of 20): the draw's
mutant is the term of ``written_before`` bit 40 (slots 6 and 8, read
from the mutated netlist), not one of the four that the copies tried, and
a test for it remains to be written (``signoff/pending``, ``mutant_survivors``).

The eight-row switch (``make switch-sim``, eight seeds of 50,000 cycles)
reads 0.9027 at the lowest output link on the mended RTL (row 3, link 0),
mean 0.9084, against 0.9015 and 0.9086 before. The bench's own lowest link
rate went from 0.9913 to 0.976.

The row moved away from the 1.0 regime
--------------------------------------

The first build of the mended RTL routed the tile as before (+7.2 ps), but
the row top ended the clock-tree stage at -261.8 ps over 149 ends, with its
setup repair taken back, and the route stage at -113 ps with 58 router
markers; the route stage then stopped in its marker mending on a net that
repair had removed (fixed in ``tools/hooks/routed.tcl``). Runs of the row's
stages up to the tree, each from an empty build folder, on cores 0 to 6:

.. list-table::
   :header-rows: 1

   * - Tile views
     - Row top RTL
     - Placed WNS (ps)
     - Tree WNS (ps), failing ends
   * - 1.0 (core of 1,670 sites)
     - 1.0
     - -4.8
     - -8.5, 1
   * - 1.0
     - 1.1 (freeze only)
     - -1.5
     - -23.6, 29
   * - 1.0
     - 1.2
     - +42.3
     - -33.1, 21
   * - 1.2, core of 1,667 sites
     - 1.2
     - -15.7
     - -261.8, 149
   * - 1.2, core of 1,670 sites
     - 1.2
     - +23.8
     - -24.1, 40

The 1.2 tile has 19 um2 less cell area, so its floorplan, which sizes the
core from the cell area, made it three sites narrower. The row's channels
then widened from 10.044 to 10.206 um and its pins moved, and the row top
fell out of the regime in which its flow was closed. The tile now keeps its
released outline (commit d21ea9d, utilization 0.518).

With that, the row routed at -3.6 ps in the flow's reading (0 markers, no
pin over a limit). The row's ECO stage still inserted the 39 hold buffers
that release 1.0's sign-off had asked for at named channel inputs; on the
new routes they cost up to 32 ps of setup (-31.8 ps over 32 ends), so the
list was emptied (commit 446cbff). Sign-off's slack check of that database
read one hold miss, 1.4 ps at SS in shift and capture at
``chan_rx7_1_flit[5]``, whose setup in func has 154 ps: one LVT buffer
there is the 1.2 layout's only fix.

The build repeats
-----------------

Two builds of the same inputs, one on cores 0 to 6 and one on cores 7 to
14, eight threads a stage, from empty build folders (the tile through the
row's final stage) gave the same files::

  xbar_tile/routed.def  2b6795f6fb3de1b3...  in both
  xbar_row/routed.def   214efe55f3f06371...  in both
  xbar_row/final.def    01f0de666442c22a...  in both

The flow's own stages give the router no wall-time limit. The ECO of
release 1.1 did (2,400 s in its route stage, 900 s a try in its mend
stage), which is why it did not repeat; its stages are no longer part of
the build.

The Makefile was read for prerequisites that no rule makes, by ``make -n``
of ``signoff``, ``ci``, ``checks``, ``scan_checks``, ``freeze_asserts`` and
``mends_sim`` in a copy of the tree with an empty build folder: none is
left. The ECO's ``cones.json`` has its rule in ``flow/eco.mk``, which the
Makefile no longer includes, and the row's final DEF has its rule in the
Makefile itself. The hand-off's rules name the final databases by their
full paths on purpose, so that ``make handoff`` never starts a layout run:
it stops with make's "No rule" in an empty build folder, and runs after
``make signoff``.

Sign-off of the first 1.2 layout (development build)
----------------------------------------------------

Sign-off's figure checks (design, bench, size, routing, parasitics, slack,
electrical, power, exceptions) with ``--record`` on the final databases of
commit 784e063 passed at both levels and wrote their figures (commit
49bda44). The row's power counts each tile with the power of the tile's own
judged run under ``build/signoff``: without one the first record read the
row top alone, 34.0 mW, and after the tile's whole run the row reads
96.96 mW (commit e7bbcc0; 99.22 mW in 1.0).

The tile's whole sign-off with ``--release`` on that build (04:45 to 05:17,
excerpt ``runs/signoff/xbar_tile_1.2_dev.txt``)::

  SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Tile figures: setup +12.4 ps, hold +9.1 ps, 7.87 mW, 4,716.1 um2 of cells,
169,650 um of wire. Its mutation check leaves only mutant 27 (the pending
row ``mutant_survivors``).

The row's whole sign-off with ``--release`` (05:22 to 05:58, with the
tile's run beside it) passed 29 checks and failed ``record`` on one figure,
the row top's cell area (6,602.2 um2 against 1.0's 6,949.8), which the
``--only`` runs had not renewed; the placement check's ``--record`` wrote
it (commit f38584c) and the row ran again, 06:00 to 06:50 on cores 7 to 14
(excerpt ``runs/signoff/xbar_row_1.2_dev.txt``)::

  SIGNOFF PASS xbar_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Row figures: setup +1.2 ps and hold +1.5 ps over every mode and corner, 96.96 mW, static drop
1.04% (VDD) and 0.95% (VSS) at the workload's power, 2,346,160 um of wire,
70,537 timed ends.

The project's checks on that build (``make -k checks scan_checks``, with
the sign-off runs' netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Skew, func, row with 8 tiles / tile alone (limit 100 ps)
     - 68.8 / 15.0 ps
   * - Skew in shift, groups 0 to 3
     - 82.7, 42.4, 71.5, 31.2 ps
   * - SLVT, row top / tile / whole row (limit 28%)
     - 26.00 / 17.94 / 19.47%
   * - Hold cells, row top / tile / whole row (limit 8%)
     - **8.78%** (7,358 cells, 579.8 of 6,602.2 um2) / 2.61 / 3.53%
   * - Tile utilization after the scan swap / routed
     - 52.18 / 58.41%
   * - Widest channel
     - 10.044 um
   * - Flat timing, func and shift at SS and FF
     - setup +17.4 ps (func SS), hold +3.3 ps (func FF), +1.7 ps (shift
       FF), no miss
   * - Shift-mode IR drop, row / tile (limits 1.4 / 1.0%)
     - 0.425% VDD, 0.394% VSS at 56.49 mW / 0.133%
   * - Chains, scan shift with the stagger
     - 152 chains of at most 387 flops (58,726 flops), 0 mismatches
   * - Reset simulation, strap assertion, chain and reset failing inputs
     - pass
   * - Pin order of the final DEF
     - 3,840 of 3,840 south and 400 of 400 west pins

The row top's hold cells fail the plan's 8%: 1.0 had 6,070 hold cells at
6.72%, this layout 7,358. Of these, 5,903 stand in the south strip with
the channel stages, 806 in the west end, 339 in the north strip and 310
between the tiles; 7,228 are delay cells (HB1 to HB4) and 130 BUFx2. The
section Hold cells of the row top traces them to their ends.

The func FF hold of flat timing is +3.3 ps, above the plan's bar of
+1.4 ps for that mode (design review, F5). Flat timing in capture mode did
not run in this pass, because the tile's sign-off folder was emptied by its
own whole run while the checks read it. Run again on the whole runs'
folders, it passes: capture SS setup +98.6 ps, hold +6.0 ps; capture FF
hold +1.7 ps.

CI (``.ci/run``) passed from a clean clone of commit 49bda44 with an empty
environment and home, on cores 0 to 6, in 1,010 s.

Hold cells of the row top
-------------------------

The first 1.2 layout failed the project's hold-cell check in the row top
(8.78% of its cell area, limit 8%). ``scripts/hold_cell_ends.tcl`` follows
each hold cell to the end that it serves and reads that end's worst hold
path in the layout's constraints, both corners, on extracted wires;
``scripts/hold_cell_kinds.py`` sums the ends by kind. It ran on three routed
databases: release 1.0 rebuilt from commit af55946 in a build folder of its
own, the first 1.2 layout (commit 784e063) and the layout of commit 7797db6
(outputs under ``build/holdtrace``). Area of hold cells in um2, with the
cells in brackets:

.. list-table::
   :header-rows: 1

   * - End, start point, capture clock
     - 1.0
     - 1.2, first layout
     - 1.2, commit 7797db6
   * - Channel input registers from the ``chan_rx`` ports, ``scan_clk0``
     - 292.4 (3,833)
     - 279.9 (3,297)
     - 274.8 (3,176)
   * - Tile inputs from the tile feed registers, ``clk`` / ``scan_clk0``
     - 9.4 / 12.8
     - 30.7 / 29.7
     - 15.4 / 28.0
   * - Tile inputs from the channel input registers, ``clk`` / ``scan_clk0``
     - 3.2 / 8.1
     - 13.5 / 27.1
     - 5.2 / 14.3
   * - APB registers from the register file, ``scan_clk0``
     - 8.4 (91)
     - 23.2 (257)
     - 19.0 (204)
   * - ``chan_tx`` outputs from the channel output registers, ``clk``
     - none
     - 14.6 (245)
     - none
   * - All ends (a cell before several ends counts at each)
     - 459.9 (5,926)
     - 584.7 (7,396)
     - 453.6 (5,201)

The channel inputs take the same area in all three: their hold in shift
and capture counts the early and late derates over the whole insertion of
``scan_clk0`` (about 416 ps at FF), from the registers' mean to each
channel register, and needs about three delay cells a bit. The growth
against 1.0 lies at the tiles' inputs, the APB registers and the channel
outputs, where the route stage's hold repair pads ends that already meet
its margin as well as those that miss it. On the 1.0 rebuild the same
repair ran short of room in the packed rows at 828 of its fixes, stopped
padding the ends that met hold and left -6.2 ps for the routed rounds (its
route log); on 1.2 it found room and padded them, 7,099 cells in its first
pass against 5,470 on 1.0.

Trials on the 1.2 tree-stage database (``tools/trials/row_hold_repair.tcl``,
each repair with the stage's detailed placement and incremental global
route after it, then taken back; its lines in ``tools/logs/row_hold_repair_trials.txt``):

.. list-table::
   :header-rows: 1

   * - Hold repair at global route
     - Hold cells
     - um2
     - Worst hold, setup, setup TNS (ps)
   * - margin 3 ps, ends that meet it padded as well (the stage as it was)
     - 7,289
     - 576.9
     - +1.0, -67.5, -1,516
   * - margin 3 ps, only the misses
     - 4,290
     - 380.7
     - -47.7, -66.8, -1,683
   * - margin 5 ps, only the misses
     - 4,580
     - 398.9
     - -5.8, -62.3, -1,610
   * - margin 10 ps, only the misses
     - 4,646
     - 403.7
     - -76.0, -106.9, -2,680

The misses after a trial are those that the detailed placement after repair
makes, which the routed rounds repair on extracted wires. A full route
stage at 10 ps routed at -8.7 ps of setup in the layout's reading and left
a hold cell before ``u_tile0/cfg_out_weight[22]`` at 0.337 ns of slew at SS,
over the limit of 0.32 (sign-off's electrical check, ``--only``). The route
stage now pads only the misses, to 5 ps (``flow/row/settings.tcl``,
``route_hold_margin``; the option stands in the tools' hook, see
``tools/README.rst``), commit 7797db6. Its routed and final DEFs were equal
at 7 and at 8 threads (sha256 ab9656b5... and c843a99c...). Sign-off's
slack check of that ECO database read hold 0.1 ps short at FF in shift and
capture at ``chan_rx5_1_flit[8]``; the ECO's named fixes gained a hold
buffer there, and slack and electrical then passed (setup +11.2 ps, hold
+1.3 ps). The row top has 5,162 hold cells, 448.6 of 6,477.5 um2, 6.92%
(``make check_hold_buffers``). The figure checks with ``--record`` wrote the
row's figures at commit 50d5227: cell area 6,477.5 um2, 96.93 mW,
2,346,450 um of wire.

Mutant 25 of the row
--------------------

The row's draw left mutant 25 alive: in tile 5's column buffer 0, slot 6
of VC 0 no longer waits for an older flit of its VC in slot 8 (the term of
``written_before`` bit 40 in the age rule). ``slot_age`` gained the round
with the flit behind the oldest in slot 8 and the next in slot 6 (commit
f94b30e); on a copy with that term stuck at 0 the bench fails (a corrupted
head on ``link_tx5``, 2 of 4 flits in order), which ``make mends_bad`` runs
as case ``age_term``. Sign-off's function checks of the row at commit
f94b30e catch mutant 25 and leave no survivor
(``runs/signoff/xbar_row_1.2_mutants.txt``).

Release run
-----------

One ``make -j2 signoff`` of a fresh clone of commit 50d5227 with an empty
build folder, on cores 7 to 14 at 8 threads a stage, from 08:40:55 to
09:57:24, uninterrupted, make's exit status 0 (excerpt
``runs/signoff/release_1.2.txt``)::

  SIGNOFF PASS xbar_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS xbar_row: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  checks exit 0

Every stage's figures equalled those of the development build of the same
commit, and the row's final DEF is equal to it (sha256 27dbd665...). The
lock check is not applicable in a clone that has no lock folder beside it;
the development build's whole row run of the same layout (non-release,
08:41 to 09:29 on cores 0 to 6) compared it: ``PASS lock 2 of 2``, and
``SIGNOFF PASS xbar_row: 30 passed``. The ``--release`` runs compare every
recorded figure with ``runs/signoff.csv`` and passed ``record`` (tile 17 of
17, row 18 of 18).

Figures of the release run: tile setup +12.4 ps, hold +9.1 ps, 7.87 mW,
4,716.1 um2 of cells; row setup +11.2 ps, hold +1.3 ps over every mode
and corner, 96.93 mW, 6,477.5 um2 of row-top cells, 2,346,454 um of wire,
static drop 1.018% (VDD) and 0.943% (VSS) at the workload's power.

The project's checks in the same run all passed: skew in func 69.1 ps over
the row (15.0 ps in the tile), in shift 86.3, 39.6, 72.1 and 31.1 ps for
groups 0 to 3; SLVT 26.00% in the row top, 17.94% in the tile, 19.41% over
the row; hold cells 6.92% in the row top (5,162 cells), 2.61% in the tile,
3.24% over the row; flat timing with no miss in any mode and corner (func
SS setup +11.2 ps, func FF hold +2.8 ps, above the plan's bar of +1.4 ps
for finding F5; shift and capture FF hold +1.6 ps); shift-mode drop 0.423%
(VDD) and 0.391% (VSS) over the row at 56.41 mW; 152 chains of at most 387
flops shifting and capturing with 0 mismatches; the reset simulation, the
freeze assertions and the bench's tests of both mends.

In the same build, ``make handoff handoff_bad scan_description`` (10:05 to
10:07) wrote the hand-off views of commit 50d5227 (41 files from 8 sources,
the checkout equal to the commit) and the chain descriptions, which
``doc/scan`` took at commit 90ec740; ``make scan_description_check
scan_description_bad`` then passed on that commit.

CI (``.ci/run``) passed from a clean clone of commit 0f3e021 with an empty
environment and home, on cores 0 to 6, from 09:29 to 09:40, and again from a
clean clone of commit 138e182 (the README at release 1.2) from 10:09 to
10:20.
