First full pass: clock trees, routing, GDS and sign-off
======================================================

Both levels taken from RTL through clock tree synthesis, routing and GDS,
between 12:14 and 13:41, with the flow of commit 8ad4745 and the register
file of commit 3462700. Every layout stage times the slow and the fast
corner together from the clock tree on. Slack is the flow's reading on the
propagated tree: placement estimates up to the tree, global routes, then
extracted wires after detailed routing.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Cell area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - placed
     - 26,504
     - 4,387
     - 53.9%
     - +14.7
     - 0
   * - clock tree
     - 28,985
     - 4,712
     - 57.9%
     - -0.0
     - -0.0
   * - global route
     - 29,435
     - 4,774
     - 58.7%
     - +2.9
     - 0
   * - routed
     - 28,690 cells, 61,629 with fillers
     - 4,808
     - 59.1%
     - +5.6
     - 0

Routed hold slack +1.1 ps over both corners, no global-route overflow, no
router marker left. The tree has 6,562 sinks, 5 to 6 levels and about
250 ps of insertion. What closed the tile:

- The scan enable is timed in the layout against its 600 ps share of the
  stagger, so the tile's ``scan_en`` input now needs less than its clock
  tree (setup -239 ps at the pin in the row).
- Repair may take SLVT cells (17.6% of the routed tile's cells).
- Inputs from the row's registers get a 20 ps floor, which ended a setup
  and hold conflict on ``chan_rx_flit`` that hold repair could not settle
  (-15.7 ps).
- The fast corner in every stage: sign-off had found one hold end 0.03 ps
  short at FF when the flow timed SS alone.

The whole sign-off run on this tile is listed below.

Row
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Row-top instances
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing ends
   * - placed
     - 33,966
     - 6,060
     - -320.6
     - -55.2
     - 973
   * - clock tree
     - 40,111
     - 6,615
     - -481.2
     - -566.2
     - 4,825
   * - global route
     - 49,943
     - 7,610
     - -804.3
     - -1,386.8
     - 7,629
   * - routed
     - 53,761 cells
     - 7,921
     - -764.7
     - -763.0
     - 5,919

Routed hold slack -171.5 ps, 45 pins over a slew or load limit, no router
marker left, two global-route edges over capacity. From this pass on the
row's repair reads timing as sign-off does, crosstalk included, from the
first placement repair, which is why the placed slack fell from +30.1 ps
to -320.6 ps against the earlier reading. Crosstalk buffering was turned
off after it put 105,000 buffers among the tiles.

The worst ends after routing fall into these groups (of the 60 worst paths
of each group):

- Tile channel outputs to channel out stages near their spine pins, across
  the row (tile 6 to ``u_chan_tx6_2``, -764.7 ps). The tile keeps 650 ps,
  and the stage can lie half a row away.
- Register-file counter writes and weight writes at the west end
  (``hold_wdata`` to ``g_count``, -667 ps), whose paths hold repair filled
  with delay cells for the scan clocks' skew.
- The row bus from its stage in the middle to tiles 2 and 7, and channel in
  stages to tile inputs (``chan_rx_flit``).
- Hold: spine input ports into the channel in stages (-171 ps), whose
  registers are clocked well after the row's mean arrival.

The row top holds 17,797 hold buffers (19.5% of its cell area) and 39.4%
SLVT cells; over the whole row with its eight tiles these are 6.6% and
21.7%.
