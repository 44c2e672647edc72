Stord-XBAR release notes
========================

A release of Stord-XBAR is the row (``xbar_row``) with its eight copies of
the tile (``xbar_tile``), laid out, signed off at both levels with the
release bars and handed over with its views. The ``ID`` register tells the
releases apart.

.. list-table::
   :header-rows: 1
   :widths: 9 13 40 38

   * - Release
     - ``ID``
     - What it changes
     - How it was built and signed off
   * - 1.0
     - 0x5842_0100
     - The first release.
     - Both levels from RTL, release run from an empty build folder at
       commit af55946, ``--release`` runs at commit 2acb882.
   * - 1.1
     - 0x5842_0101
     - ``COUNT_CTRL`` and its ``FREEZE`` bit, as an ECO on the 1.0 row. The
       tile is not changed.
     - Release run at commit 687b2e0 in a build folder that already held
       the ECO's stages. It does not rebuild from a clean checkout.
   * - 1.2
     - 0x5842_0102
     - The RTL of 1.1 with two mends: the VC pointers move on a grant only,
       and an illegal APB access keeps its error across a core reset.
     - Both levels laid out again from RTL; release run from a fresh clone
       with an empty build folder at commit 50d5227, SIGNOFF PASS with
       ``--release`` at both levels and every project check passing.

Release 1.2
-----------

Release 1.2 takes the RTL of 1.1, with the counter freeze in the sources
rather than in the ECO's patches, and mends two faults of it.

- Every shared buffer (row buffers and column buffers) and the input port
  move their VC pointer only on a grant (at the input port, a send), to the
  VC other than the one that went. Before, a buffer turned its pointer in
  every cycle in which both VCs were allowed, granted or not, and a VC whose
  offer lost arbitration could starve. The rule is stated in Stord-XBAR
  interface, section Switching and arbitration.
- The register file holds its error response from one collect to the next,
  without a reset. An illegal APB access therefore completes with
  ``apb_pslverr`` also when a core reset follows its acknowledge closely.
  Before, with the core reset starting about 4.5 to 23 ns after the
  acknowledge rose, the error was lost and the access completed without
  one.
- ``ID`` reads 0x5842_0102.

The RTL of 1.2 stands at commit aea6f36, and the bench's tests of both
mends, with copies of the old logic that must fail them, at commit d91ff57.
Both levels are laid out again from RTL, so 1.2 has no ECO.

Both levels were laid out again from RTL with the flow of 1.0 and three
changes that the new layout asked for. The tile keeps its released outline
of 334 rows of 1,670 sites, since a core three sites narrower took the row
top out of the regime in which its flow closes. The row's route stage pads
only the ends that miss its hold margin (5 ps), since padding those that
met it as well took the row top's hold cells to 8.78% of its cell area, over
the plan's 8%; they are 6.92% now. The row's last fixes (named hold
buffers) are those that the 1.2 layout's own sign-off asked for, at
``chan_rx7_1_flit[5]`` and ``chan_rx5_1_flit[8]``. The record Release 1.2
gives the runs and figures.

The release run of 1.2, one ``make -j2 signoff`` of a fresh clone of commit
50d5227 with an empty build folder (2026-12-26, 08:41 to 09:57), gave
SIGNOFF PASS with ``--release`` for the tile (setup +12.4 ps, hold +9.1 ps,
7.87 mW) and the row (setup +11.2 ps, hold +1.3 ps, 96.93 mW), and every
project check passed. The hand-off views and the chain descriptions of
``doc/scan/`` come from that build.

The counter freeze ECO's files stay in the tree outside the build and CI:
the patches in ``eco/count_freeze/``, ``flow/eco.mk``,
``flow/row/eco_freeze*.tcl``, the ECO's hooks in ``tools/hooks/``,
``signoff/xbar_row_freeze*.toml`` and ``scripts/eco_*.py``. They run at
commit 5f456f8, the commit at which the ECO stages of release 1.1 last ran.
Even there, from an empty build folder, they do not repeat the released
layout (section Rebuilding 1.1 below).

Release 1.1 (counter freeze ECO)
--------------------------------

Version 1.1 adds ``COUNT_CTRL`` at 0x00C with its ``FREEZE`` bit and the ID
0x5842_0101, as an ECO on the released row (Stord-XBAR interface, section
Counter freeze, and Stord-XBAR plan, section Counter freeze ECO). The 1.0
RTL, scripts and databases were left as they were, and the tile was not
touched.
The records Counter freeze ECO, first runs, Counter freeze ECO, closure
runs and Release 1.1 give every run named here, and Stord-XBAR integration
notes, section Release 1.1, gives what the chip sees change.

Release run
~~~~~~~~~~~

The release run of 1.1 was one uninterrupted ``make signoff`` on a checkout
that stayed at commit 687b2e0 from start to end (08:20:36 to 10:16:08 on
2026-12-25, eight threads). The layout stages were up to date with the
layout of commit 449df16, as the later commits change records and documents
only, so none ran again. Its verdict lines
(``runs/signoff/release_1.1.txt``)::

  SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS xbar_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS xbar_row_freeze: 31 passed; not applicable: antenna, rebuilt, faults
  checks exit 0

All three sign-offs ran with ``--release``. The ECO row gives setup +3.5 ps
and hold +0.97 ps over every mode and corner and 99.25 mW, and the 1.0 row
gives its release figures again (+3.1 ps, +0.8 ps, 99.22 mW). Every project
check passes on both rows. The hand-off views and integration notes of 1.1
come from the same ECO row, and the hand-off's manifest was written again at
commit 687b2e0 after the run, every file equal to that of commit 449df16.
One bar of the plan stayed open, func FF hold at +0.98 ps against +1.4 ps,
spent on a path that the ECO does not touch (below). The commits after
687b2e0 up to 5f456f8 add tests and records (the freeze mutants, the reset
simulation's ``COUNT_CTRL`` read, the trace of that hold path) and change no
layout or sign-off input.

Rebuilding 1.1
~~~~~~~~~~~~~~

Release 1.1 is not signed off from a clean checkout. Built at commit 5f456f8
from an empty build folder, make stopped, as no rule makes the ECO's
``cones.json``. With that rule supplied, the ECO's stages did not repeat the
released layout. The router in the ECO's route and mend stages runs under a
wall-time limit, so where it stopped depended on the machine's speed and
load. The ECO row built in this way failed sign-off, with shorts in the
routing and lvs checks, 21 pins over the slew limit and setup -66 ps on a
freeze path. The release run passed only because its build folder already
held the ECO's stages.

The ECO's items
~~~~~~~~~~~~~~~

.. image:: images/xbar_row_eco_west_end.png
   :width: 50%
   :alt: The west end and tile 0 of the final ECO row, with the cells that the ECO added highlighted

The picture shows the west end and tile 0 of the final ECO row (layout of
commit 449df16): cells, signal wires on M2 to M7, and the 2,438 cells that
the ECO added highlighted, east of the register file's fence along the north
strip and at tile 0's south-west corner. The make targets named below are
those of ``flow/eco.mk`` at commit 5f456f8.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Item
     - State
     - Evidence
   * - Specification, plan and review
     - done
     - Stord-XBAR design review, section Counter freeze ECO (ten findings,
       F1 to F10), each with the test or run that covers it, all run. F5's
       func FF hold bar stayed open (below).
   * - Patches in ``eco/count_freeze/`` (RTL, reference model, testbench)
     - done
     - ``make eco_sources eco_lint``. The freeze test passes on the patched
       RTL and fails on 1.0. The review's F7 assertions (the copies of
       ``FREEZE`` equal at every edge, a frozen counter held unless
       written) fail on two broken copies. The review's five freeze mutants
       and a copy without reset, with those assertions taken out, all fail
       the bench. The reset simulation reads ``COUNT_CTRL`` and the counters
       as 0 after the core reset and fails on tile 0's copy without reset.
   * - Synthesis and cone comparison
     - done
     - ``make eco_synth eco_cones``. The SAT proof leaves 514 changed
       endpoints (the 512 counter bits, the read of ``COUNT_CTRL``, the
       error flag). Released nets of equal function are taken by a proof
       that is run again until it holds for all its pairs (1,203 pairs) and
       is checked by a second simulation. 2,035 gates and 11 flops come in.
       ``make eco_cones_bad`` and ``make eco_match_bad`` show the proofs
       refusing a changed cone and wrong pairs.
   * - Layout edit (``make eco_global eco_route eco_mend eco_gds``)
     - done
     - Edit and global route of commit 97aee9a's flow. The route stage
       reroutes 6,502 nets near the change (110 um east of the fence in the
       north strip, 40 um elsewhere) and leaves 3 router markers. The mend
       stage (commit 449df16) repairs the 20 pins over a slew limit, whose
       routing mends the 3 markers, moves the new flop ``write_ctrl`` to a
       leaf 3.8 um away, and gives two drivers the SLVT flavour of their
       cell for slew margin. 0 markers and 0 pins over a limit remain in
       the flow.
   * - ECO sign-off (``signoff/xbar_row_freeze.toml``)
     - SIGNOFF PASS
     - ``--release`` on the layout of commit 449df16, figures recorded by
       the ``--record`` run of commit f28c6ba's layout (commit d25b93b). 31
       checks passed, among them slack 54 of 54, electrical, clocks,
       routing, lvs, drc, frozen 7 of 7, goals 6 of 6, equiv, rtl, gatesim,
       bench, mutants, power, ir, levels and record.
   * - Project checks on the ECO row
     - all pass
     - On the final row (table below).
   * - Tile sign-off in the same build (for ``levels``)
     - SIGNOFF PASS
     - ``--release``, 07:23 to 07:50
       (``runs/signoff/xbar_tile_release_1225.txt``), 28 passed. The tile is
       unchanged.
   * - 1.0 row sign-off in the same build
     - SIGNOFF PASS
     - ``--release``, 06:41 to 07:23
       (``runs/signoff/xbar_row_release_1225.txt``), 30 passed, with the
       1.0 figures.
   * - Hand-off 1.1 and chain descriptions
     - done
     - Manifest at commit 449df16, written again at commit 687b2e0 after
       the release run with every file equal. The row's LEF is byte for
       byte 1.0's, and the Liberty check passes on all six models. The
       chain descriptions are in ``doc/scan/1.1/`` (the 11 new flops in
       chains 9 to 14, group 0), and their check passes.
   * - Release run (one uninterrupted ``make signoff``)
     - SIGNOFF PASS at all three, checks exit 0
     - Commit 687b2e0, 08:20:36 to 10:16:08
       (``runs/signoff/release_1.1.txt``).

The ECO's own targets, set before the first layout run, were met: cells
added 2,438 (at most 5,800), cells removed 2,031 (at most 5,800), start
cells moved 0 (goal 0), nets rerouted 12,735 (at most 15,000). Two start
cells took the SLVT flavour of their own cell in place (cells resized 2, no
goal).

Figures of 1.1
~~~~~~~~~~~~~~

Sign-off figures of the release run of 1.1, the worst register and
output-port slack of each mode (the tile's equal release 1.0's):

.. list-table::
   :header-rows: 1

   * - Row, mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - 1.0 row, func
     - +3.1
     - +10.5
     - +176.9
     - +1.4
   * - ECO row, func
     - +3.5
     - +10.5
     - +176.7
     - +1.0
   * - 1.0 row, shift and capture
     - +37.7
     - +7.7
     - +402.3
     - +0.8
   * - ECO row, shift and capture
     - +36.0
     - +6.3
     - +402.4
     - +1.0

Static IR drop in func (sign-off) is 0.95% on VDD and 1.03% on VSS for both
rows, and power 99.22 mW (1.0) and 99.25 mW (ECO). Release 1.0's targets
table holds for 1.1, with the ECO row's figures below where they differ.
Skew, flat timing and IR read each row's sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 row
     - ECO row (layout of commit 449df16)
   * - Skew, func ``clk`` / shift ``scan_clk0`` (limit 100 ps)
     - 83.8 / 56.9 ps
     - 83.2 / 59.5 ps
   * - SLVT share, row top / row with tiles (limit 28%)
     - 26.00% / 20.74%
     - 25.67% / 20.68%
   * - Hold-buffer area, row top / row with tiles (limit 8%)
     - 6.72% / 1.97%
     - 6.71% / 1.97%
   * - Widest channel, pin order of the DEF
     - 10.044 um, pass
     - 10.044 um, pass
   * - Chains, scan shift, capture and unload with the stagger
     - 152 chains, at most 387 flops, 58,715 flops, pass
     - 152 chains, at most 387 flops, 58,726 flops, pass
   * - Flat timing, func SS setup / func FF hold / shift FF hold
     - +3.4 / +1.45 / +1.03 ps
     - +4.0 / +0.98 / +0.98 ps
   * - Shift-mode IR drop, row, VDD / VSS (limit 1.4%)
     - 57.43 mW, 0.456% / 0.396%
     - 56.84 mW, 0.461% / 0.388%
   * - Reset simulation with the 1.1 ID, F7 assertions
     - 
     - pass, and the assertions fail on both broken copies

In flat timing the func SS setup worst path is ``rst_n`` to
``u_tile_feed3.tile_rst_n`` in both rows (+3.40 ps, ECO +3.98 ps). Func FF
hold is worst on ``weight_q[3]`` of tile 3's weights to
``u_regfile.tile_read[108]`` in both, +1.45 ps in 1.0 and +0.98 ps in the
ECO row, and that path is now also the shift FF worst (+0.98 ps, against
+1.03 ps at ``chan_rx0_3_flit[0]`` in 1.0). The ECO spent 0.47 ps of func FF
hold and 0.05 ps of shift FF hold on a path that it does not touch, and func
FF hold fell below the plan's bar for that mode (+1.4 ps, review finding
F5). The cause is extraction, not the clock tree (record Release 1.1,
section The func FF hold traced). The path's clock and data wires are the
same in both final DEF files, but three repeater nets that start inside the
area whose nets the route stage routes again, and run east past tile 3's
weights, took other tracks there. The launch branch's trunk net now reads
0.16 fF less and the QN net 0.07 fF less. The ECO's repair touches only its
own cells, so no hold buffer was added on this released link.

CI at 1.1
~~~~~~~~~

At release 1.1 CI also applied the ECO's patches to a copy, linted the
patched RTL, and ran the lock, design and bench checks of the ECO's sign-off
configuration, the reset simulation of the patched RTL with its failing
copy, the freeze assertions and the freeze mutants with their failing
inputs. From a clean checkout of commit 4267d29, with an empty environment
and home folder, it passed in 13 minutes 22 seconds on 7 cores (10 minutes
17 seconds at commit ee268b3, before the freeze mutants and the reset
simulation's failing copy joined it, and 7 minutes 22 seconds on 14 cores at
commit 2b6d22f).

Release 1.0
-----------

Release 1.0 was built by one ``make signoff`` from a clean checkout of
commit af55946, started at 05:50 with an empty build folder
(``runs/signoff/release.txt``). Before its row sign-off ended the checkout
was moved to commit b0ecf52, which adds the row's recorded figures and
changes no input of the flow or of sign-off. Every stage's figures equal
those of the record Closure runs.

- Tile: SIGNOFF PASS (27 checks), setup +17.1 ps, hold +5.3 ps, 7.98 mW,
  27,058 routed cells. The ``--release`` run on the same build passed too.
- Row: every check passed but ``record``, whose one failing item was a
  recorded figure that the design no longer had (``multicycles``, gone with
  the scan ports' multicycles). Setup +3.1 ps, hold +0.8 ps, 99.2 mW, 49,804
  row-top cells. With that line removed (commit 2acb882), the ``--release``
  run on the same build gave SIGNOFF PASS (29 checks, record included, 07:22
  to 08:17).
- The project's own checks all passed on the release build.
- The eight-row switch sustains 0.9015 at its lowest link, pooled over
  eight seeds of 50,000 cycles.

RTL freeze stood at commit b45a14e, with one change after it: the scan data
ports qualified by ``test_mode`` (commit 2eb78b8, a review finding). The
passing change in the input queues was reviewed and not adopted (Stord-XBAR
design review, Passing in the input queues). The release commit is the one
that carries the release run's records. Its design and flow are those of
commit af55946, and the ``--release`` runs read the checkout at commit
2acb882, which differs from it only in records and documents.

Figures of 1.0
~~~~~~~~~~~~~~

Worst register and output-port slack of each mode in the release run:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - tile, func
     - +17.1
     - +14.4
     - +117.0
     - +5.3
   * - tile, shift
     - +2698.0
     - +14.4
     - +2850.5
     - +5.3
   * - tile, capture
     - +152.5
     - +14.4
     - +347.8
     - +5.3
   * - row, func
     - +3.1
     - +10.5
     - +176.9
     - +1.4
   * - row, shift
     - +37.7
     - +7.7
     - +402.3
     - +0.8
   * - row, capture
     - +37.7
     - +7.7
     - +402.3
     - +0.8

The IR budget is 3%, shared as 1.0% for the tile and 1.4% for the row. A
static drop scales with the current, so 1.25 times the workload's power
gives 1.25 times the drop. The shift column is the static drop of the
average current over the scan cycle, with the row top and all eight tiles
shifting at once, on the activity of 32 shift cycles dumped from the scan
simulation of the final netlists (row 57.43 mW, tile 4.65 mW, record
Shift-mode IR drop from the shift simulation). It was taken at commit
1385f36 on the same databases and replaces the release run's figures (row
0.98% and 0.70%, tile 0.21% and 0.19%), which drew one stagger group's
tiles at a time on an assumed toggle of every flop.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Static IR drop, func (sign-off)
     - At 1.25 times the power
     - Shift (project's check)
   * - tile, VDD
     - 0.31%
     - 0.38%
     - 0.127%
   * - tile, VSS
     - 0.35%
     - 0.43%
     - 0.121%
   * - row, VDD
     - 0.95%
     - 1.19%
     - 0.456%
   * - row, VSS
     - 1.03%
     - 1.29%
     - 0.396%

.. list-table::
   :header-rows: 1
   :widths: 34 20 30 16

   * - Target
     - Specification
     - Release 1.0
     - Run
   * - Output link rate, uniform random full load
     - at least 0.9
     - 0.9015 at the lowest of 64 links pooled over eight seeds of 50,000
       cycles (mean 0.9086, seeds 1 to 4 alone 0.9006, 5 to 8 0.8957),
       0.837 over one 3,000-cycle window, 0.991 on one row with modelled
       far rows
     - ``make switch-sim``, bench ``+test=workload``
   * - Latency, input link to column channel
     - at most 9 cycles
     - 7
     - bench ``+test=latency``
   * - Latency, column channel to output link
     - at most 5 cycles
     - 3
     - bench ``+test=latency``
   * - Row-buffer credit loop
     - at most 6 cycles
     - 6
     - bench ``+test=stream``
   * - Tile sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (27 checks), and with ``--release``
     - ``signoff/xbar_tile.toml``
   * - Row sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` (29 checks). The release run's own
       row run failed only ``record`` on a stale figure.
     - ``signoff/xbar_row.toml``
   * - Die area goals
     - tile at most 8,600 um2, row at most 153,200 um2
     - 8,526.7 and 152,214 um2
     - sign-off ``goals``
   * - Tile size
     - about 26,000 instances
     - 27,058 routed cells (23,292 synthesized)
     - release run
   * - Row top size
     - about 14,000 instances
     - 49,804 routed cells (16,869 synthesized logic, 23,721 repeaters,
       6,070 hold cells, 2,425 port buffers, 500 clock buffers)
     - release run, ``scripts/row_top_kinds.py``
   * - Skew across the row in func
     - at most 100 ps
     - 69.6 ps over 6,129 registers and 8 tiles (tile alone 15.8 ps)
     - ``make check_skew``
   * - Skew within a stagger group in shift
     - at most 100 ps
     - 47.2, 30.7, 36.8 and 44.2 ps for groups 0 to 3
     - ``make check_skew``
   * - SLVT share
     - at most 28% of instances
     - 26.0% in the row top alone, 19.5% in the tile, 20.7% over the row
       with its tiles
     - ``make check_slvt``
   * - Hold-buffer area
     - under 8% of cell area
     - 6.72% in the row top alone, 1.08% in the tile, 1.97% over the row
       with its tiles
     - ``make check_hold_buffers``
   * - Tile utilization
     - 52%
     - 52.4% after the scan swap, 57.9% routed
     - ``make check_utilization``
   * - Channels between tiles
     - at most 12 um
     - 10.04 um
     - ``make check_channels``
   * - Flat timing across both levels, routed, SS and FF
     - no setup or hold miss in any mode
     - worst setup +3.4 ps (func SS), worst hold +1.0 ps (shift and capture
       FF), between registers hold +1.4 ps and setup +70.9 ps at worst
     - ``make check_flat_timing``
   * - Scan chains
     - at most 400 flops, inside one stagger group
     - 152 chains of at most 387 (tile chains with their heads), none
       crossing a group
     - ``make scan_rules``
   * - Scan shift, load, capture and unload on the final netlists with the
       stagger
     - pass
     - pass at both levels: 152 chains of the final row, 774 shift cycles,
       58,715 flops captured, 0 mismatches, 0 enable or clock faults, and
       the tile's 17 chains likewise
     - ``make scan_sim``
   * - Four-state reset simulation
     - no control output unknown after reset
     - pass, and it fails on its bad inputs (a channel stage's valid bit
       and the APB read data without their reset, a strap change after
       reset)
     - ``make reset_sim``
   * - Pin order of the final row
     - the spine's table
     - pass: 3,840 south-edge pins in the spine's order, 400 west-edge APB,
       test and scan pins, and it fails on two swapped pins
     - ``make row_pin_order``
   * - Mutants
     - 85% of 30 over all modules, 70% of 20 in control
     - row 30 of 30 and 20 of 20, tile 29 of 30 and 20 of 20 (survivor
       tile 27)
     - sign-off ``mutants``

Exit criteria and limitations of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Exit criterion
     - State
     - Evidence
   * - Both levels signed off, shift-mode hold and IR drop beside the
       functional figures
     - met
     - the tables above, ``runs/signoff/release.txt``
   * - Scan shift through every chain on the final netlists, with the
       stagger applied
     - met
     - 152 and 17 chains, 0 mismatches, load, capture and unload
   * - GDS, netlists, chain description and pin order handed over
     - met
     - ``make handoff`` (manifest at commit 2acb882), ``doc/scan/``
       written from the final databases, ``make row_pin_order`` on the
       final DEF
   * - ``signoff run --release``
     - met, SIGNOFF PASS at both levels
     - tile 07:21, row 08:17

The sign-off runs read the GDS and the netlist that sign-off writes from the
final DEF, and extract their own SPEF at each corner. The hand-off's SPEF,
written by the layout's extraction, and the row's own LEF abstract and
Liberty were read by no run, and the row's Liberty was checked only for its
clock insertion. The tile's LEF is the view that the row's sign-off reads,
and its Liberty is built as that view is.

Known limitations of 1.0:

- The row's LEF abstract obstructs M1 to M9 over the whole row, so the chip
  routes nothing across it (Stord-XBAR integration notes, section Routing
  layers).
- The row's Liberty models functional mode only.
- The eight-row throughput meets 0.9 with about 0.009 to spare, and the
  lowest of 64 pooled links varies by that much between sets of four seeds.
- The row top is about 50,000 cells against the first estimate of 14,000,
  and mutant tile 27 stands without a test that the specification's inputs
  can drive (``signoff/pending``).
- The clock insertion is set by the tree builder's depth, and a hand-built
  spine was not tried.
