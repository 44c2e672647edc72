Counter freeze ECO, first runs
==============================

Version 1.1 adds ``COUNT_CTRL`` and ``FREEZE`` as an ECO on the released row
(plan, section Counter freeze ECO). These runs took the patched sources
through synthesis and a first layout edit to global route, on the release
1.0 databases rebuilt by ``make`` from commit c22e7f2 (equal in content to
the release run's, checked by the stage stamps).

Synthesis and cone comparison
-----------------------------

The release's synthesis script and settings on the patched row top
(``make eco_synth``) gave 17,024 cells and 6,231 registers, against 17,051
and 6,220 for 1.0. ``make eco_cones`` hashes each register's fan-in cone in
both netlists down to register outputs, block pins, ports and ties, with
names, sizes, flavours, buffers and inverter pairs left out.

.. code-block:: text

   eco_cones: 1247 endpoints changed (1247 register), 11 added, 0 removed; 4440 gates to bring in

The first comparison read the tiles' bus pins, written as concatenations, as
undriven, and found 956 cones and 4,270 gates. With the bus pins read, the
count rose to 1,247. The 512 counter bits, the 11 new flops and the decode
and read registers are expected. The other changed cones (credit stages,
row-bus valids, APB front end, tile read registers) are logic that synthesis
structured differently without a change of function, which a structural
comparison cannot tell. The ECO's own targets in its sign-off configuration
were set from these figures before the first layout run (cells added and
removed at most 5,800 each, no start cell moved, at most 15,000 nets
rerouted).

Layout edit to global route
---------------------------

``make eco_global`` (flow/row/eco_freeze.tcl) on the released row's final
database:

.. code-block:: text

   eco: new cells: 4451, of them flops: 11
   eco: registers with new data cones: 1247
   eco: dead cells removed: 6002
   eco: core clock leaves beside the changed registers: 37
   eco: row-top chains: 152, longest 381 flops
   [WARNING DPL-9537] On the routed layout 4137 cell(s) moved over 12 rows, eco_22145_ by 74.8 um
   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 679% near (29.6, 58.1) um
   eco: setup slack at global route: -8953.8 ps

The eleven flops took clock leaves of the core tree beside the counters and
joined register-file chains of 381 to 389 flops. The first run picked leaves
from every changed register, the APB front end's included, and hung the
freeze copies on a leaf of another tree; the second keeps to the counters'
leaves.

The edit is far from closure, for two causes seen in the paths. The
synthesized cones come without the layout's buffering, so single small
inverters drive up to 177 loads (581 fF) and slews reach 1 ns. And the new
cells were seeded at the mean of their neighbours and legalized among locked
cells in the crowded west end, so 4,137 of them moved more than 12 rows and
the changed nets crowd the gcells at the west end. Removing 6,002 cells
already misses the ECO's own target of 5,800.

A second run repairs the new nets with every start cell (53,951) and every
net that no new cell touches (46,981) held: electrical repair, setup repair
with a 15 ps margin and hold repair with the ECO's 5 ps margin. Setup at
global route rose from -8,953.8 to -1,103.5 ps and hold from -152.5 to
-56.0 ps, but repair added 2,867 buffers (7,318 ECO cells in all, beyond the
target of 5,800) and the crowding grew to 6% of the die, up to 809% near
(30.8, 60.4) um. Repair reported that the miss was too large to close.

.. code-block:: text

   eco: held for repair: 53951 cells, 46981 nets
   [INFO RSZ-0032] Inserted 181 hold buffers.
   eco: cells of the ECO after repair: 7318
   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 809% near (30.8, 60.4) um
   eco: setup slack at global route: -1103.5 ps

Not run yet: a repair that closes, detailed routing, fill, GDS, the ECO's
sign-off, its project checks and its release. The next run should seed the
new cells at the places of the cells they replace, repair the new nets'
electrical limits and timing with every other cell and net held, and narrow
the cone comparison to functional differences (a SAT check on each
structurally changed cone) so that only the counters' and the decode's cones
come in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 row
     - ECO, global route
     - ECO with repair, global route
   * - Row-top cells
     - 49,804
     - 48,253 (+4,451, -6,002)
     - 51,120 (+7,318, -6,002)
   * - Setup WNS, func SS (ps)
     - +3.1 (sign-off)
     - -8,953.8 (flow estimate)
     - -1,103.5 (flow estimate)
   * - Hold WNS (ps)
     - +0.8 (sign-off, shift FF)
     - -152.5 (flow estimate)
     - -56.0 (flow estimate)
   * - Congestion
     - routed clean
     - 4% of the die over capacity, up to 679%
     - 6% of the die over capacity, up to 809%
