Tile trial placements and the choice of COL_DEPTH
=================================================

Runs of ``make placed`` on the tile between 03:57 and 05:36, at SS in func
with ideal clocks, 5% derates and 25 ps of setup uncertainty. Figures come
from the flow's run log.

First placements
----------------

The first complete tile RTL placed at -94.1 ps with 53 failing endpoints.
Every one started at an input port, 50 of them at ``chan_tx_credit``::

  u_subswitch.credit_ok[15]$_SDFF_PP1_/D  required 821.44  actual 915.54  slack -94.10
  u_subswitch.held_total[23]$_SDFF_PP0_/D required 822.37  actual 884.32  slack -61.94

The credit enters the subswitch's registered credit rule through about 11
cells, roughly 320 ps, and the 600 ps input budget left 221 ps. The budget
had been set for the column channels as a whole. The row places the credit
stage anywhere between the spine pin and the tile, so the credit input can
take less of the cross-row path than the flit. We set it to 450 ps and
derived it in the tile's port constraints. The next run met with +22.9 ps.

COL_DEPTH
---------

The column buffer depth is chosen at the first synthesis to come nearest
26,000 placed instances a tile. Trial runs of the same RTL at three depths:

.. list-table::
   :header-rows: 1

   * - COL_DEPTH
     - Synthesized cells
     - Registers
     - Placed instances
     - Placed WNS (ps)
   * - 8
     - 20,317
     - 5,912
     - 23,587
     - +22.9
   * - 10
     - 22,690
     - 6,528
     - 25,900
     - +11.1
   * - 11
     - 23,093
     - 6,848
     - about 26,500 (global placement 26,298)
     - not placed

Depth 10 comes nearest and was taken. Its 6,528 flops need 17 chains of 384
(the stitch stage stopped on 16 chains of at most 400, as it should), so the
row has 16 + 8 x 17 = 152 chains. With the VC limit reset to the depth minus
one, one VC keeps 9 slots, more than the 8-cycle column credit loop, and
streams at the full rate from a far row.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Instances
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - depth 8, channel budgets 600 ps
     - 23,636
     - 54.7%
     - -94.1
     - -1,730.8
   * - depth 8, credit input 450 ps
     - 23,587
     - 54.5%
     - +22.9
     - 0
   * - depth 10, credit input 450 ps
     - 25,900
     - 54.2%
     - +11.1
     - 0

Not checked here: hold, the clock tree, routing and the other corners.
