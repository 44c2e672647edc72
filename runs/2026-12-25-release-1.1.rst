Release 1.1: release run, freeze mutants, the func FF hold traced
=================================================================

Runs of 2026-12-25 from 08:20 on the layout of commit 449df16 (the ECO row's
final database), which the later commits up to 687b2e0 and after it leave
unchanged (they change records, documents and tests only).

Release run
-----------

``make signoff`` on a checkout at commit 687b2e0, which stayed at that
commit, with nothing changed in it, from start to end:
08:20:36 to 10:16:08 (1 h 56 min), eight threads a stage on cores 7 to 14.
The build folder held the stages of the earlier runs, whose inputs were
unchanged, so no synthesis, layout or merge stage ran again; ``eco_frozen``
wrote the ECO's frozen table again, with the same content. Then the three
sign-offs ran one at a time with ``--release``, and the project's checks on
both rows. Other work ran at the same time in another checkout with its own
build folder, on cores 0 to 6. Verdict lines
(``runs/signoff/release_1.1.txt``)::

  SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS xbar_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS xbar_row_freeze: 31 passed; not applicable: antenna, rebuilt, faults
  checks exit 0

The tile's and the 1.0 row's figures equal release 1.0's (row: setup +3.1
ps, hold +0.8 ps, 99.223 mW, 6,952.6 um2 of row-top cells); the ECO row's
equal its sign-off of commit 449df16 (setup +3.542 ps, hold +0.967 ps,
99.251 mW, 6,976.1 um2, 17,016 synthesized cells). Every project check
passed on both rows with the figures of the closure record; flat timing of
the ECO row: func SS setup +4.0 ps, func FF hold +1.0 ps, shift and capture
FF hold +1.0 ps (1.0 row: +3.4, +1.4 and +1.0 ps).

After the run, on the same checkout, ``make handoff HANDOFF_RELEASE=1.1``
wrote the manifest again (the views were up to date): it names commit
687b2e0, and every file's size and sha256 equal those of the manifest of
commit 449df16. ``make scan_description_check HANDOFF_RELEASE=1.1`` and
``make eco_check_pin_order`` passed.

Mutants and reset simulation of the counter freeze
--------------------------------------------------

``make eco_freeze_mutants`` writes one copy of the patched register file for
each mutant of Stord-XBAR design review, finding F7, and one for a copy of
``FREEZE`` without its reset (finding F2), with the register file's freeze
assertions taken out, so that only the bench can kill them. Each copy runs
the patched bench (``+test=registers +then=freeze``, 0.8888 ns clock).
About 30 s per run, four at a time.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Change
     - First error of the bench
   * - none
     - assertions taken out, nothing else
     - passes (BENCH PASS)
   * - stop_early
     - flits gated by ``freeze_q | (write_ctrl & hold_wdata[0])``: the
       counters stop at q + 4
     - RX_COUNT0 reads 000000d5 frozen at edge 16580, expected 000000d6
   * - gate_late
     - flits gated by a copy of ``freeze_q`` one edge later: one edge late
       at both ends
     - RX_COUNT0 reads 000000d7 frozen at edge 16580, expected 000000d6
   * - copy_unwritten
     - tile 3's copy never written
     - RX_COUNT3 reads 000002b9 frozen at edge 16580, expected 000000d6
   * - strobe_ignored
     - ``write_ctrl`` without ``hold_strb[0]``
     - register 00c reads 00000000, expected 00000001
   * - write_adds_flit
     - a counter write while frozen adds its edge's flit
     - RX_COUNT4 reads 927acb7b after a write while frozen, expected
       927acb7a
   * - copy_no_reset
     - tile 6's copy without a reset
     - APB prdata unknown at the end of a read (RX_COUNT6 reads xxxxxxxx)

All six are killed and the unmutated copy passes. ``make
eco_freeze_mutants_bad`` runs the target with an equivalent change
(``write_ctrl`` also ANDed with 1) in place of the mutants, and the target
fails on it as a survivor. The errors come from the freeze part of the run,
though the bench's closing line names the first test (``BENCH FAIL: 40
errors in test registers``). Both targets run in CI (``ci_eco``).

The four-state reset simulation of the patched RTL (``make eco_reset_sim``,
``+count_ctrl``) now reads ``COUNT_CTRL``, ``RX_COUNT0`` and ``TX_COUNT0``
after the ID, all 0 after the core reset, and ``make eco_reset_sim_bad``
sees it fail on a copy whose tile 0 copy of ``FREEZE`` has no reset::

  FAULT read of COUNT_CTRL: pready 1 pslverr 0 prdata 0000000X after 3 cycles, expected 00000000

The 1.0 reset simulation, without ``+count_ctrl``, is unchanged (``make
reset_sim reset_sim_bad`` pass).

The func FF hold of ``weight_q[3]`` to ``tile_read[108]`` traced
----------------------------------------------------------------

The ECO row's worst func FF hold is the scan link from tile 3's
``u_regfile.g_tile[3].g_weight[0].g_lane[3].weight_q[3]`` (QN) to
``u_regfile.tile_read[108]`` (SI), +0.98 ps against +1.45 ps in the 1.0 row,
on cells and wires that the ECO does not change. ``scripts/trace_hold_path.tcl``
reported that path with both clock paths expanded stage by stage, in flat
timing at FF in func mode, on the inputs of the flat timing check (the two
rows' sign-off netlists, SPEF and effective constraints, copied from
``build/signoff`` before this release run emptied it). ``scripts/spef_net_caps.py``
then read the two nets that changed from both SPEF files.

- Both clock paths are the same buffers. The launch arrival is equal to
  ``clkbuf_5_0_0__08469_`` and falls behind the 1.0 row from there; the one
  large step is the wire of ``clknet_7_2_0__08469_`` to
  ``clkbuf_8_3_0__08469_/A`` (11.726 ps in 1.0, 11.592 ps in the ECO row).
  The launch clock reaches the flop 0.235 ps earlier (292.193 against
  292.428 ps), the capture clock 0.053 ps later.
- ``clknet_7_2_0__08469_`` reads 28.253 fF against 28.409 fF: its
  capacitance to ground went from 19.609 to 19.447 fF, and its coupling
  partners changed (``net47544`` -0.157 fF, ``net48293`` +0.175 fF, new
  nets of the ECO such as ``net104408`` +0.048 fF).
- The data net ``_00823_`` (QN to SI) reads 0.879 fF against 0.948 fF: the
  repeater nets ``net35898`` and ``net35867``, which ran beside it in 1.0
  (0.162 and 0.123 fF of coupling), were rerouted away from it, and
  ``net55912`` was rerouted beside it (0.169 fF). The clock-to-output falls
  by 0.139 ps (44.882 against 45.021 ps).
- The routing of ``clknet_7_2_0__08469_`` and of ``_00823_`` is the same text
  in both final DEF files; ``net35898``, ``net35867`` and ``net55912`` are
  routed differently.

So the 0.47 ps come from extraction, not from the clock tree's loads (the
earlier record's guess). The three repeater nets each have their west pin
inside the area whose nets the ECO's route stage routes again (drivers
``load_slew35867``, ``load_slew35898`` and ``load_slew55912`` at x = 120.3,
130.7 and 131.0 um, the area reaching 110 um east of the fence) and run
55 to 66 um east along the north strip to repeaters at x = 185 to 197 um,
past tile 3's weights and read registers (x = 180 um). Routed again whole,
they found other tracks there, and the path's own nets, unchanged, now see
other neighbours. The mend stage repairs only the ECO's cells, so it does not
touch this path; a hold buffer on ``tile_read[108]/SI`` would be a change
to a released cell's net. Func FF hold stays below the plan's bar for that
mode (+1.4 ps) and stands open; shift and capture FF hold keep their bar of
+0.8 ps.

Commands (from the project's root, the copied inputs in ``$H``)::

  SDC=constraints/xbar_row_func.sdc TOP=xbar_row RESULTS=build/xbar_row \
    VIEWS=build/xbar_row/views OUT=$H/eco MODE=func CORNER=FF \
    TILE_NETLIST=$H/tile/final.v TILE_SPEF=$H/tile/FF.spef \
    ROW_NETLIST=$H/eco/final.v ROW_SPEF=$H/eco/FF.spef \
    ROW_EFFECTIVE_SDC=$H/eco/effective.sdc \
    FROM='u_regfile.g_tile[3].g_weight[0].g_lane[3].weight_q[3]$_SDFF_PP0_/CLK' \
    TO='u_regfile.tile_read[108]$_DFF_P_/SI' \
    <layout tool> scripts/trace_hold_path.tcl
  python3 scripts/spef_net_caps.py $H/eco/FF.spef clknet_7_2_0__08469_ _00823_

and the same with ``r10`` for the 1.0 row's files; ``tools/README.rst``
names the layout tool and its flags.

Timing views, one corner a session
----------------------------------

The sign-off command's closing notes (``signoff help closing``, version
1.6d) now say to write a block's timing view for each corner in a session
of its own, since with several corners loaded the fast view takes the slow
delays and hides hold misses at the top. Read again: the tile's views for
the row (``flow/timing_view.tcl``, one make rule a corner) and the hand-off
models (``flow/handoff_kit.tcl`` and ``flow/handoff_corner.tcl``) each read
only their own corner's libraries in their session, and are written from
constraints without ``set_driving_cell``. Nothing was changed; the release
run's tile views and models are those of these scripts.

Rebuilding from a clean checkout
--------------------------------

The release was later found not to rebuild from a clean checkout. Built at
commit 5f456f8 from an empty build folder, make stopped, as no rule makes the
ECO's ``cones.json``. With that rule supplied, the ECO's stages ran but did
not repeat the released layout. The router in the route and mend stages
stops at a wall-time limit, so where it stopped depended on the machine's
speed and load. The ECO row built in this way failed sign-off, with shorts
in the routing and lvs checks, 21 pins over the slew limit and setup -66 ps
on a freeze path. The release run above passed in a build folder that
already held the ECO's stages.
