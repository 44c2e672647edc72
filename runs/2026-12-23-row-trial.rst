Row top first placements
========================

Runs of the row flow between 04:25 and 05:23 on the depth-8 tile's placed
views, at SS in func with ideal clocks. Each run places the row top around
eight fixed tile abstracts. Figures come from the row flow's run log.

Floorplan trials
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - North strip
     - West end
     - Placed WNS (ps)
     - Trial global route
   * - A
     - 20 um
     - APB and register file fenced
     - -328.5
     - 4,351 predicted violations, 13% of the die over 100%
   * - B
     - 28 um
     - fenced
     - -258.4
     - 3,565 predicted violations, 10% over 100%
   * - C
     - 20 um
     - register file free
     - -96.4
     - 20,680 predicted violations, 16% over 100%
   * - E
     - 28 um
     - fenced, nets over 50 um held to M4-M7
     - -172.6
     - 921,907 predicted violations, not routable

Freeing the register file let the placer pull it into the south strip near
the channel stages, which gained timing but crowded the strip that the
channel bundles need. Holding long nets to M4 to M7 made the row
unroutable. We kept B: a 28 um north strip and the register file fenced in
the west end.

Worst paths of run B
--------------------

::

  u_regfile.row_limit  -> u_tile7/cfg_row_limit   -289 ps
  u_regfile.col_limit  -> u_tile7/cfg_col_limit   -257 ps
  u_row_bus.fields_q   -> u_tile0/rowbus_rx        -237 ps
  link_tx*_credit      -> tile                     -207 ps
  u_regfile weights    -> u_tile7/cfg_sub_weight   -174 ps
  tile link_tx_flit    -> link_tx pins              -65 ps
  channel paths                                 -31 to -61 ps

Long wires cost about 0.7 to 0.9 ps/um at SS with the placement estimate,
against the 0.3 ps/um of the plan's budgets. The configuration path from the
west end to tile 7 is about 700 um in one cycle.

Fix
---

Every tile now takes its first reset stage and its configuration from
registers beside it (``u_tile_feed<c>``). The reset latency stays 2, and a
new limit or weight applies within three cycles of the write, which the
interface document now states. The tile registers ``link_tx_credit`` at its
pin and shortens its row-bus input paths. The second round of the row flow
measures the wires at global route as well.

Not checked here: hold, clock trees, detailed routing, shift and capture
timing beyond the early sign-off.
