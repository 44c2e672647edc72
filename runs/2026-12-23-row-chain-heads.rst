Row passes with chain heads
===========================

The build folder was lost again between sessions; the tile was rebuilt from
RTL on commit fb9c7b6 (its RTL and flow unchanged since commit 127874b) in
under ten minutes on this machine, with the same figures as before: 28,690
routed cells, flow WNS +5.6 ps, no router marker. Its whole sign-off run
(22:12 to 22:41, ``runs/signoff/xbar_tile.txt``) passed again: SIGNOFF PASS,
setup +15.2 ps, hold +10.3 ps, 8.37 mW. Every layout stage runs 8 threads.
A row pass from synthesis to the ECO took 9 to 20 minutes here, and a whole
row sign-off run about 27 minutes.

Sixth pass: chain heads
-----------------------

Commit b45a14e. Each tile chain's ``scan_in`` is registered on the tile's
clock by a head register in the row top, so every stagger group has
registers of the row top on its scan clock and the scan ports' budgets
count from the chains' own clock arrival (Specification, Scan). The false
path from ``scan_in`` to pclk went with it: the stitch no longer begins a
chain on an APB register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Row-top instances
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing ends
   * - placed
     - 42,912
     - 6,444
     - -2.6
     - -0.0
     - 1
   * - clock tree
     - 53,102
     - 6,559
     - -2.8
     - -0.0
     - 6
   * - global route
     - 58,128
     - 7,572
     - -77.0
     - -2.0
     - 60
   * - routed (22:30)
     - 321,289 with fillers
     - 
     - -4.5
     - -0.0
     - 1
   * - ECO (22:31)
     - 321,284 with fillers
     - 
     - -4.5
     - -0.0
     - 2

Global routes overflowed on 1 gcell edge; detailed routing ended with no
marker. The west end no longer fills with hold cells for the scan ports.
The whole sign-off run (22:42 to 23:09, ``--record``, excerpt in
``runs/signoff/xbar_row_sixth_pass.txt``) failed:

- structure: the ECO's 14 restored port buffers had undriven inputs, since
  the old net kept the port's name (fixed in commit 4f916ac);
- clocks: one port register, the head ``g_scan_head[0].head_q[0]``, 45.3 ps
  from clk's mean arrival at SS (limit 44.4 ps);
- slack: func SS setup -16.8 ps (95 channel and link inputs), shift and
  capture FF hold -2.4 ps (three channel inputs);
- crossings, electrical, ir and exceptions only for pending rows that no
  longer failed, which were removed.

Two causes were found by timing the failing ends with the run's own
parasitics: the layout reads both corners in one session, where its port
reference register came up to 28 ps earlier at SS than the one that
sign-off picks with one corner a session; and the layout never timed the
channel inputs on ``scan_clk0``, whose hold in shift reads 20 ps tighter
than in func. Every failing end still had a window: setup at SS plus 1.9
times the tighter hold at FF stayed above 40 ps. Commit ecfafa9 gives the
layout both.

The project's skew and shift IR checks had read routed databases without
wire parasitics, since an extraction reaches the timer only through a SPEF
(commit 87dcb21): the third pass's 115.3 ps of func skew was read on pin
loads alone. Read again with the SPEF, the sixth pass gave 97.8 ps, and
95.6 ps with the sign-off run's own parasitics.

Seventh pass
------------

Commit ecfafa9 (layout constraints) on top of the port-buffer fix.

.. list-table::
   :header-rows: 1

   * - Stage
     - Row-top instances
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing ends
   * - placed
     - 42,966
     - 6,310
     - -12.9
     - -0.0
     - 1
   * - clock tree
     - 53,041
     - 7,306
     - -38.9
     - -3.1
     - 238
   * - global route
     - 58,308
     - 7,739
     - -53.6
     - -2.7
     - 336
   * - routed (23:18)
     - 321,948 with fillers
     - 
     - -15.3
     - -0.0
     - 2
   * - ECO (23:18)
     - 321,948 with fillers
     - 
     - -15.3
     - -0.0
     - 5

The layout's figures carry the 30 ps that it adds outside at the inputs.
The whole sign-off run (23:19 to 23:47, ``--record``, excerpt in
``runs/signoff/xbar_row_seventh_pass.txt``) passed structure, crossings,
electrical, ir, lvs, drc and routing, and left slack open: func SS setup
-7.2 and -3.8 ps at two channel credit inputs whose port buffers the ECO
restored after its repair rounds, and shift and capture FF hold up to
-2.4 ps at ten APB and channel inputs.

Eighth pass, stopped
--------------------

Commit 683e3b6 put test-mode hold margins for the corner mix (15 ps at the
APB inputs, 3 ps at the channel and link inputs) into the layout's
constraints for every stage. Its clock-tree stage added 10,281 hold cells in
one repair, the row top grew to 63,954 instances at global routing, where
setup read -176.6 ps (TNS -46.9 ns, 1,275 ends), and detailed routing began
with 53,541 markers; it was stopped at 23:52. The margins moved into the
ECO's own constraints (commit eb9b34a), and the layout's constraints went
back to the seventh pass's, so that the stages up to routing are the
seventh pass's, unchanged.

ECO on the seventh pass
-----------------------

Each run below rebuilt only the ECO stage from the seventh pass's routed
database (23:18) and sent the final database to a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - ECO
     - Sign-off run
     - Setup (func, SS)
     - Hold (shift and capture, FF)
     - Verdict
   * - ECO margins only (23:54, commit eb9b34a)
     - 23:58, stopped after slack
     - -7.0 ps at 2 channel credit inputs
     - -2.5 ps at 11 APB and channel inputs
     - slack open
   * - first named fixes (00:08, commit ec4ad07)
     - 00:11, stopped after slack
     - met
     - -0.5 ps at one APB input, 38 more under 5 ps
     - slack open
   * - all named fixes (00:19, commit 39c5417)
     - 00:21 to 00:48
     - +0.27 ps
     - +1.7 ps
     - FAIL, only for the pending slack row
   * - the same, pending row removed (commit dcab291)
     - 00:50
     - +0.27 ps
     - +1.7 ps
     - SIGNOFF PASS (``runs/signoff/xbar_row.txt``)

The ECO's repair rounds read the port budgets from a reference register
that differs from sign-off's, so the last ends were fixed by name
(``flow/row/eco_fixes.tcl``): two hold buffers out of the setup paths,
where hold at FF kept 18 ps or more, and a buffer before 50 short data pins
(one low-Vt, where setup at SS had 29 ps). Each name is checked before any
edit, so a build that differs stops the stage. The runs stopped after
their slack check were stopped so that the next ECO could write the final
database.

The project's own checks on the final database (00:19): skew func 106.5 ps
(limit 100), shift 100.3, 37.1, 45.8 and 62.3 ps; SLVT 27.1% in the row top
and 19.5% over the row; hold buffers 15.5% in the row top and 5.9% over
the row; channels 10.044 um; shift IR drop 0.97% (VDD, group 0); flat
timing setup met everywhere, hold at FF -3.8 ps (func) and -12.3 ps (shift,
capture) on port paths only, +8.5 ps between registers; chain rules and the
scan simulation pass (152 chains of up to 387 flops, 774 shift cycles,
58,715 flops, 0 mismatches); the reset simulations pass.

Release run
-----------

``make signoff`` ran from a clean checkout of commit 17a6970 with an empty
build folder and 8 threads a stage. It rebuilt both levels from RTL to GDS
(01:30 to 01:42) with every stage's figures equal to the committed runs:
the tile's 28,690 cells at +5.6 ps, the row's stages as in the seventh pass,
and the ECO's final database with its named fixes (321,996 instances with
fillers, the layout's -15.3 ps with its 30 ps margin). It then stopped,
since the folder for the sign-off logs did not exist (fixed in commit
8538b00); the same target, called again in that checkout, rebuilt nothing
and ran both whole sign-off runs and the project's checks (01:46 to 02:30):

- tile SIGNOFF PASS (26 checks), row SIGNOFF PASS (29 checks, setup
  +0.27 ps, hold +1.7 ps, 104.1 mW), the figures of the runs of 22:12 and
  00:50;
- the project's checks with the figures of the final row above: skew,
  the row top's hold-buffer area and flat timing at FF fail, every other
  check passes; the target exits with an error for them.

Excerpt in ``runs/signoff/release.txt``.
