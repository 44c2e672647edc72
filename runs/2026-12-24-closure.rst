Closure runs: row clock, hold, scan ports and SLVT
==================================================

Both levels signed off on 2026-12-23, but the project's own checks failed on
the row's skew (106.5 ps in func), the row top's hold-buffer area (15.5%)
and flat timing at FF on port paths, and the functional budgets of the scan
ports rested on a tester rule. These runs took every class to its cause.
Every layout stage runs 8 threads; a tile pass to GDS took under two minutes
here, a row pass 20 to 45 minutes, a whole row sign-off about 30 minutes.

Scan ports
----------

Commit 2eb78b8 ANDs every ``scan_in`` and ``scan_out`` with ``test_mode``
(the tile chains' heads and tails in the RTL, the row top's 16 chains in the
stitch), and the functional multicycles on the scan ports went. Two runs
failed before it held:

- The first row pass stopped in the scan stitch (``test_mode has no port
  buffer``): synthesis left ``test_mode`` driving one inverter, which port
  buffering skips. The stitch now puts all of ``test_mode``'s loads behind a
  port buffer of its own (commit 0103bf3).
- Its placement then read setup -479 ps at ``u_tile7/scan_out[0]`` to
  ``scan_out[135]``: the layout still timed the tiles' ``scan_out`` through
  the new gate against clk's 400 ps budget. With ``test_mode`` at 0 in func
  that budget matched nothing, so it went from the functional constraints
  and from the sign-off configuration (commit 0103bf3).
- The row's sign-off run of the second pass failed crossings on the entry
  for the APB registers to ``scan_out`` (``matches no crossing``): the gate
  removed that crossing, and the entry went (commit 90e5685).

Before, ``scan_out`` had a two-period setup budget in func resting on the
tester ignoring it; after, no functional path ends there, and the
``scan_out_multicycle`` row left ``signoff/pending``.

Row clock
---------

The row's registers sat 674 to 780 ps behind the ``clk`` pin at SS, the
tile's flops 243 to 259 ps behind its own. The tree builder balances the
row top's registers, which span the row under about eleven levels of
buffers, against each tile's pin plus its own tree, and every level was an
RVT buffer of 40 to 50 ps.

.. code-block:: text

   clkbuf_0__08333_ ... clkbuf_leaf_33__08333_   (RVT, 11 levels after the core mux)
   u_regfile....weight_q[4]/CLK  1562.67 - 888.80 = 673.9 ps at SS (capture side)

Clock buffers are LVT now (commit aeeb5f7). Three tree-stage variants on one
placed row were judged by their insertion, skew and hold cells before
routing; none was taken:

.. list-table::
   :header-rows: 1

   * - Tree stage variant
     - Row-top registers, mean at SS (ps)
     - Hold cells at the tree stage
   * - LVT buffers, as taken
     - 510
     - 4,892
   * - Sink clusters of 64, 100 um
     - 500
     - 4,539
   * - Skew limit 60 ps
     - 487
     - 4,527
   * - ``-no_insertion_delay``
     - 760, setup -248 ps
     - 10,150

The first LVT pass then failed differently: routed setup -166.1 ps at 585
ends, nearly all channel inputs, each behind up to eight hold cells (five
BUFx3 and three HB3 or HB4, 157 ps at FF). Hold had been repaired at the
tree stage on placement estimates, which put the channel registers' clock
30 ps earlier than routing did (the d = 4 channels in the middle of the
south strip came out at 520 to 536 ps, against 500 to 520 ps at the tree
stage). The row's tree stage now repairs setup only, and hold waits for the
global routes (commit aeeb5f7). The second pass routed at -1.9 ps in the
layout's reading, which keeps 30 ps of extra setup margin at the channel
inputs.

.. list-table:: Skew at SS, project's check (``make check_skew``)
   :header-rows: 1

   * - Clock
     - Before (final row of 12-23)
     - After (second LVT pass, routed)
   * - clk, row with 8 tiles
     - 106.5 ps, FAIL
     - 69.6 ps
   * - scan_clk0, group 0
     - 100.3 ps, FAIL
     - 47.2 ps
   * - scan_clk1 to 3
     - 37.1, 45.8, 62.3 ps
     - 30.7, 36.8, 44.2 ps
   * - clk, tile alone
     - 15.9 ps
     - 15.8 ps (185.3 to 201.1 ps)

The plan's Clock insertion budget gives the budget by segment against what
was built.

Hold
----

Three causes, each changed:

- The ``*xp*`` pattern of the synthesis ``dont_use`` also barred the kit's
  delay cells, so hold repair stacked BUFx2. HB1xp67 to HB4xp67 (RVT) are
  freed for the layout only; their pins sit apart like a BUFx2's, and no
  router marker was left on either level with them (tile routed 0, row
  ECO 0).
- Hold repair's margin went from 10 ps to 3 ps at the tree, route and
  routed stages, and from 10 to 5 ps in the row's ECO
  (Stord-XBAR timing exceptions, Layout).
- The insertion above.

.. list-table:: Hold cells, project's check (``make check_hold_buffers``)
   :header-rows: 1

   * - Level
     - Before
     - After (second LVT pass)
   * - Tile
     - 3.95%
     - 830 cells, 1.08%
   * - Row top alone
     - 14,645 cells, 15.5%
     - 6,031 cells, 6.69%
   * - Whole row
     - 5.9%
     - 1.96%

The hold-buffer check also counts the ECO's named hold buffers now; the
earlier ones (named ``eco_hold``) had not been counted.

The second pass's first ECO run mended 1,869 ports that it read as unbuffered, since
its check took only BUF cells for buffers while repair had put delay cells
there; sign-off takes any buffer by its function. The check now accepts
them. That ECO then stopped (``invalid command name "NULL"``) when its
second mending round reused the first round's names; the names carry the
round now (commit 98cba04). A second ECO run on the same routed database
(in a separate checkout, 05:07) mended 22 ports and ended clean.

SLVT
----

With fewer hold cells the row top's SLVT share rose from 27.1% to 32.5%
(16,179 of 49,765 cells), over 28%. The ECO now swaps the SLVT cells with
the most setup slack to their LVT twins until 26% remain (commit 84498c7).
On the second pass's routed row it swapped 3,230 cells, each with at least
271 ps of slack, and the layout's worst slack moved by 0.1 ps.

Sign-off run of the second pass
-------------------------------

Run from 05:09 on the second pass's ECO database (commit 98cba04, whole
run with ``--record``; the SLVT recovery and the named fixes came after).
Setup at SS in func +3.1 ps; two failures:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
     fail other/u_apb.*: u_apb.*, scan_out: matches no crossing ...
   FAIL  slack        52 of 54 items passed
     fail hold/shift/FF: -0.00653 ns (at least 0), chan_rx0_3_flit[24] to
       u_chan_rx0_3.fields_q[24]$_DFF_P_/D; 39 of 23597 endpoints miss

The 39 channel inputs had 60 ps or more of setup at SS in func, and the ECO
now gives each an LVT BUFx2, named by its register's D pin
(``flow/row/eco_fixes.tcl``, commit a9b3b47). With an RVT buffer the
layout read setup 24 ps short at one of them (with its 30 ps margin), with
the LVT one 11 ps.

Flat timing
-----------

The flat run read the row's SDC again, and ``at_mean_arrival`` then picked
a tile flop as each clock's reference among both levels' registers, where
the row's sign-off picks a row-top register. It now reads the effective
constraints that the row's sign-off timer wrote for the same mode and
corner (commit ca111ea). On the final row of 12-23 that alone moved func
FF hold from -3.8 ps to +6.9 ps.

What was not run
----------------

No hand-built clock spine was tried, so the insertion budget stays where
the tree builder's depth puts it. The ECO's named fixes were taken from
the second pass's sign-off run and tested on a copy of its routed database,
not signed off on their own before the release run.

Release run
-----------

``make signoff`` from a clean checkout of commit af55946 (05:50 to 07:22,
``runs/signoff/release.txt``) rebuilt both levels with the figures of the
second pass, then the ECO with the 39 named buffers and the SLVT recovery
(layout reading -11.4 ps with its 30 ps margin, hold +5.2 ps). The tile's
sign-off passed; the row's passed every check but ``record``:

.. code-block:: text

   FAIL  record       17 of 18 items passed
     fail measured: 1 recorded figures were not measured: multicycles
   figures: ... cell_area_um2=6952.6 ... power_mw=99.223 period_ns=0.8888
     setup_slack_ns=0.003072 hold_slack_ns=0.000845 ...

The record of the second pass had kept the figure ``multicycles`` from the
design before the scan ports were qualified, which has none left to measure,
so the line went from ``runs/signoff.csv`` (commit 2acb882). Every project
check passed on the release build, flat timing included (worst hold +1.0 ps
in shift and capture at FF, +1.4 ps in func at FF; worst setup +3.4 ps in
func at SS). The ``--release`` runs on the same build then passed at both
levels: tile SIGNOFF PASS (27 checks, 06:43 to 07:21), row SIGNOFF PASS (29
checks, record included, 07:22 to 08:17).

.. list-table:: Before and after (own checks and sign-off)
   :header-rows: 1

   * - Figure
     - Final row of 12-23
     - Release run
   * - Row setup, hold (sign-off)
     - +0.27 ps, +1.7 ps (with named fixes by generated names)
     - +3.1 ps, +0.8 ps (named by register pins)
   * - Row power (sign-off, with the tiles)
     - 104.1 mW
     - 99.2 mW
   * - Row-top cells
     - 58,511
     - 49,804
   * - Skew, func and shift group 0
     - 106.5 ps, 100.3 ps
     - 69.6 ps, 47.2 ps
   * - Hold cells, row top alone
     - 15.5%
     - 6.72%
   * - SLVT, row top alone
     - 27.1%
     - 26.0%
   * - Flat timing, worst hold at FF
     - -3.8 ps func, -12.3 ps shift
     - +1.4 ps func, +1.0 ps shift
