Row sign-off passes after the first full pass
=============================================

The build folder was lost between sessions, so both levels were rebuilt from
RTL. Every layout stage runs 8 threads; the row's flow line is the flow's own
reading at SS (ideal clocks up to placement, the propagated tree after it,
placement estimates, then global routes, then extracted wires).

Tile, rebuilt
-------------

Commit 127874b (the simulation-only flag fix; netlist unchanged), 16:53 to
16:59. Every stage's figures equal the first full pass: 28,690 routed cells,
flow WNS +5.6 ps, no router marker. The whole sign-off run (17:03 to 17:48)
passed: SIGNOFF PASS, setup +15.2 ps, hold +10.3 ps, 8.37 mW (excerpt in
``runs/signoff/xbar_tile.txt``). The tile's route stage ran again twice
after hook changes that do not act on a clean route, with the same figures.

Second pass (previous session, for the record)
----------------------------------------------

Routed 16:05 with the row top repairing on plain timing: flow WNS -244.2 ps,
hold +5.7 ps, one router short left. Its sign-off run did not finish before
the machine stopped; the checks that had reported failed gatesim (an
assertion enable that started at an arbitrary value, fixed in commit
127874b), electrical (12 ports without a buffer) and slack (func setup
-244 ps from ``scan_in`` to the APB registers' scan inputs; shift and
capture setup -104 ps from ``row_id``; shift and capture hold -142 ps at the
scan inputs). Its figures are not committed as a record.

Third pass
----------

Flow of commit 193adfb: scan ports timed on the scan clocks in the layout,
the strap bounded per mode, port buffers held untouched, five feed points on
each strap under a bump.

.. list-table::
   :header-rows: 1

   * - Stage
     - Row-top instances
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing ends
   * - placed
     - 43,093
     - 6,382
     - +4.0
     - 0
     - 0
   * - clock tree
     - 51,484
     - 6,264
     - -95.3
     - -13.3
     - 192
   * - global route
     - 57,635
     - 7,090
     - -120.7
     - -9.0
     - 261
   * - routed (17:29)
     - 316,167 with fillers
     - 
     - -235.5
     - -1.9
     - 53

Global routes overflowed 742 times after repair, and detailed routing ended
clean. The whole sign-off run (17:53 to 18:48, ``--record``, excerpt in
``runs/signoff/xbar_row_third_pass.txt``) passed gatesim, bench, mutants,
equiv, lvs, drc, routing, clocks, sdc and constrained, and failed:

- slack: func SS setup -57.6 ps (30 ends, link inputs to tiles 6 and 7,
  370 um from their pins in the spine's order), output setup -38.6 ps at
  ``scan_out[98]``, func FF hold -2.9 ps (one end), shift and capture hold
  -73.9 ps (101 to 272 ends, ``apb_pwdata`` to the APB registers, which the
  layout did not time on ``scan_clk0``);
- electrical: 105 output port buffers held untouched could not be repaired
  (slew up to 1.14 ns, load up to 141 fF);
- ir: 1.50% on VDD (limit 1.4%) at the east end of the rails at the top of
  the channel between tiles 3 and 4, 5.2 um from the channel's only M5
  pair; VSS passed;
- crossings: a chain that ends on ``u_apb.request_strb`` was taken by the
  qualified entry before the entry for chain ends;
- exceptions: the false path from ``scan_in`` to pclk matched no path in
  this build.

Fourth and fifth passes
-----------------------

Both add the APB ports on ``scan_clk0`` in the layout, the ECO stage on the
routed database, and M5 straps 1.2 um further west (two pairs in each
channel between tiles). The fourth pass (commit 458ebfc) took out no buffer
in setup repair: its global routes overflowed 3,932 times, its global-route
TNS was -21.1 ns over 899 ends, and detailed routing stayed near 2,000
markers after seven iterations; it was stopped at 19:51. The fifth pass
(commit afb2b6d) keeps buffer removal and gives the ECO the repair of ports
left without a buffer:

.. list-table::
   :header-rows: 1

   * - Stage
     - Row-top instances
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing ends
   * - placed
     - 42,837
     - 6,309
     - +21.8
     - 0
     - 0
   * - clock tree
     - 52,360
     - 6,590
     - -1.1
     - -0.0
     - 3
   * - global route
     - 56,209
     - 7,297
     - -129.4
     - -2.2
     - 88

Its global routes overflowed 2,285 times, most of it at the west end where
the scan and APB inputs enter: hold repair of those ports in test mode put
thousands of delay cells there (8,788 in one pass of the clock-tree stage's
repair) to cover the scan clocks' insertion of about 1.3 ns against a
tester that may change ``scan_in`` at the clock edge. Detailed routing
converged slowly (630 markers after 15 iterations, 45 minutes).
Detailed routing of the fifth pass ended after 55 minutes with 166
markers, most of them shorts and end-of-line rules on M2 and M4 at the west
end (29 to 33 um, 154 to 157 um), where more nets than tracks meet over the
register file. The flow then read setup -60.9 ps (TNS -1.3 ns), hold
+6.8 ps and 31 pins at or over a limit, and its first repair round's
incremental route started again from 2,366 markers. The run was stopped at
20:51 so that this record could land; it reached no ECO, GDS or sign-off.

The project's own checks on the third pass
------------------------------------------

Run at 20:55 on the third pass's routed row and the rebuilt routed tile
(``make ... ROW_CHECK_STAGE=routed``), flat timing on the sign-off runs'
netlists and parasitics:

- skew: func clk 115.3 ps over 5,993 registers and 8 tiles (limit 100),
  earliest at the channel stages; shift 118.7, 32.4, 32.4 and 85.2 ps for
  groups 0 to 3; pclk 1.5 ps;
- SLVT: tile 17.56%, row top 29.23%, whole row 19.90% (limit 28%);
- hold buffers: tile 3.95%, row top 15.81%, whole row 5.80% (limit 8%);
- channels: 10.044 um each (limit 12 um);
- IR drop in shift: tile 0.17%, row 0.63% at worst (VDD, group 0; limit
  1.4%);
- flat timing (287,216 instances, no loaded driver without parasitics):
  func SS setup -76.8 ps, hold -3.2 ps; func FF setup +115.7 ps, hold
  -32.0 ps; shift and capture SS setup +100.7 ps, hold -79.0 ps; FF setup
  +406.0 ps, hold -47.2 ps. The func FF hold miss is at ``chan_tx`` outputs
  against a reference pin inside tile 4, which flat timing picks as the
  mean arrival; sign-off, with the tile's views, read -2.9 ps.
- scan shift simulation of the third pass's routed row with the routed
  tile (21:12): 152 chains of up to 386 flops, 772 shift cycles, 58,579
  flops captured, 0 mismatches, 0 unknown; SCAN PASS.
