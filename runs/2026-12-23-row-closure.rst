Row top placed timing, second round
===================================

Runs of the row flow between 05:51 and 07:52, at SS in func with ideal
clocks, on the COL_DEPTH 10 tile's views. Each figure is given on the
placement estimate and on global routes. The run log of the row flow holds
every trial.

Measured wires
--------------

The worst path of each group, on the same placed row, after the tile feeds
went in (slack in ps, placement estimate, then global route)::

  u_row_bus.fields_q  -> tile/rowbus_rx           -106.2  -260.7
  u_regfile weights   -> feed.tile_sub_weight      -49.7  -248.5
  link_tx_credit      -> tile/link_tx_credit      -180.7  -197.2
  chan_tx_credit      -> u_chan_tx.credit_q        -56.6  -160.0
  u_chan_rx.fields_q  -> tile/chan_rx_flit         -51.5  -145.2

The placement estimate took the kit's 32 ohm and 0.17 fF per um. Global
routes gave long nets 22 to 33 ohm and 0.26 fF per um, and the extraction
rules forecast 24 ohm and 0.22 to 0.25 fF. The router keeps long nets low
(of nets over 200 um, 27% on M2, 29% on M4, 29% on M6, 4% on M7), and
repair buffered them at 830 to 1,800 ps per mm in chains of small buffers,
against 344 to 366 ps per mm for the best repeated wire on M6 and M7.
Holding long nets to M3 to M7 or M4 to M7 gained up to 40 ps on routes, but
the router's check then failed on most placements (700,000 to 1.3 million
predicted violations), so the flow sets no layer ranges.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS (ps)
     - Routed WNS (ps)
   * - tile feeds beside each tile, first round's flow
     - -180.7
     - -260.7
   * - wire estimate 24 ohm and 0.24 fF per um, second repair on global routes
     - -154.1
     - -135.2
   * - row-bus and credit stages fenced 40 um wide at the middle of the north strip
     - -137.4
     - 
   * - weights and limits halfway to their tiles, scan flops free to grow
     - -88.9
     - -86.1
   * - tile views with short input paths and a registered link credit
     - -68.5
     - -37.3
   * - reset pipeline over ``rst_n``, link counters halfway to the west end
     - -47.0
     - -39.3
   * - buffers of global placement removed before repair
     - +19.9
     - +55.7

The spine-side channel stages stand in front of their pins, the
tile-side ones settle between pin and tile, and the channel mouths above the
tile feeds are hard blockages without taps, because repair buffers had
crowded there and stopped global routing. The final row will route by the
router's check (19,091 predicted violations among 47,396 nets, 13% of the
die over 100%, tightest at the top of the west end). The row top holds
42,774 instances without its 10,107 taps, against the estimate of 14,000,
because of the repeaters on the long nets.

Checks on the final placed row: the pin order matches the spine's table
(3,840 of 3,840 pins, and fails on a copy with two pins swapped), and the
early sign-off of the placed DEF and of the synthesized netlist passes
(SIGNOFF PARTIAL).

Open
----

Shift and capture miss setup by about 1.3 ns on the placement estimate
(-970 ps on routes). The scan-enable register on ``scan_clk3`` reaches the
row top through about 20 small buffers that repair added for slew only, 2.1
ns where group 0 has 1.25 ns, and each tile's own ``scan_en`` input needs
1,185 ps, so tiles 0 and 1 cannot meet the stagger whatever the row does.
Hold reads -11 ps with ideal clocks. The flow repairs func only; clock
trees and routing are not run.
