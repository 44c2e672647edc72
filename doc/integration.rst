Stord-XBAR integration notes
============================

The switch uses eight copies of the same hardened row, one for each row
r = 0 to 7, with every row's south edge on the central spine. Inside a row,
tile c owns switch port 8r + c, which is the destination that a head flit
names in ``data[5:0]``. The copies differ only in their ``row_id`` strap and
in where the spine connects them. The row measures 841.428 x 180.9 um. The
ports and registers are specified in Stord-XBAR interface, and the floorplan
and clocking in Stord-XBAR plan.

Unless a table says otherwise, the figures here come from the release run
(``make signoff`` from a clean checkout of commit af55946), whose layout
repeats the second LVT pass of the closure runs up to the ECO.

Row strap
---------

Tie ``row_id[2:0]`` of each row to its index r. The strap is static. It must
be stable before ``rst_n`` rises and must never change while the row is out
of reset. It can be read back in bits 2:0 of the ``ROW`` register.

Spine connections
-----------------

Channels are named by row offset d = 1 to 7 rather than by row, so one
netlist serves every row. The spine joins ``chan_tx<c>_<d>`` of row r to
``chan_rx<c>_<8-d>`` of row (r + d) mod 8. The flit runs forward and the
2-bit credit runs back on the same pair. For example, in row 2:

.. list-table::
   :header-rows: 1

   * - Row 2 port
     - Far row
     - Far row port
   * - ``chan_tx5_1_flit``, ``chan_tx5_1_credit``
     - 3
     - ``chan_rx5_7_flit``, ``chan_rx5_7_credit``
   * - ``chan_tx5_3_flit``, ``chan_tx5_3_credit``
     - 5
     - ``chan_rx5_5_flit``, ``chan_rx5_5_credit``
   * - ``chan_tx5_7_flit``, ``chan_tx5_7_credit``
     - 1
     - ``chan_rx5_1_flit``, ``chan_rx5_1_credit``

The links ``link_rx<c>`` and ``link_tx<c>`` of row r go to the link layer of
switch port 8r + c. The channel of a tile to its own row stays inside the
tile and has no pins.

The row registers each ``link_tx<c>_credit`` pulse at its tile's pin, so a
pulse that the row samples at edge y can first be used by a flit that the
partner samples at edge y + 3. The credit loop through the link partner is
therefore one cycle longer than with the credit used at once, and the
partner's 16 slots per VC must cover that loop for the link to stream at one
flit a cycle.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Layers
     - Pins, in order
   * - South
     - M3, M5, M7
     - From west to east the groups d = 1, 2, 3 and 4, then ``clk``,
       ``rst_n`` and ``row_id``, then the links, then d = 5, 6 and 7. Inside
       a group the pins follow tile order 0 to 7, and for each tile the
       ``tx`` flit, ``tx`` credit, ``rx`` flit and ``rx`` credit, bit 0
       first. In the link group each tile has ``link_rx`` flit, ``link_rx``
       credit, ``link_tx`` flit and ``link_tx`` credit.
   * - West
     - M4, M6
     - From south to north the APB pins (``pclk``, ``presetn``, then the
       ``apb_*`` ports), the test controls (``test_mode``, ``scan_en``,
       ``scan_clk0`` to ``scan_clk3``) and the scan pins, ``scan_in[k]``
       and ``scan_out[k]`` in turn for k = 0 to 151.
   * - North, east
     - 
     - None.

The spine owner's order is held in ``tests/fixtures/spine_pin_order.csv``,
and ``make row_pin_order`` checks the pins of the final DEF against it and
against the west edge's order above. On the final row of the pass it
passed with all 3,845 south pins in place (M3 1,554, M5 1,065, M7 1,226) and
all 400 west pins (M4 247, M6 153). The check is to be run again on the DEF
of the delivered layout.

Clocking
--------

``clk`` is one balanced chip clock for all eight rows and for the link
partners. The port budgets of a row count from the mean arrival of ``clk``
at the row's registers, not from its ``clk`` pin. The constraints take the
register nearest that mean as the reference of every ``clk`` port
(``at_mean_arrival``), and the hand-off constraints name it for each
corner. The registers on the far side of every link and channel must
therefore hang on the same balanced clock, and the chip's tree must feed
each row's ``clk`` pin early by the row's insertion delay, so that the
row's mean arrival lines up with the arrival at the spine registers.

The row's Liberty view carries that insertion as the minimum and maximum
clock tree paths of its ``clk`` pin, over every register on ``clk``, the
tiles' flops included. The figures below are read at a clock transition of
0 ps at the pin, and the models' tables give them for slower transitions.
The registers all take the rising edge, so the rising-edge paths are the
ones to balance on. The hand-off's Liberty check reports the range over
both edges, whose latest figure is the falling edge's.

.. list-table:: ``clk`` insertion in the row's hand-off Liberty (``make handoff``, final row of the pass)
   :header-rows: 1

   * - Corner
     - Rising edge, earliest to latest register
     - Both edges, as the Liberty check reports them
   * - SS (0.63 V, 100 C)
     - 434.7 to 513.3 ps
     - 434.7 to 550.4 ps
   * - TT
     - 329.8 to 395.5 ps
     - 329.8 to 418.2 ps
   * - FF (0.77 V, 0 C)
     - 266.5 to 329.0 ps
     - 266.5 to 347.6 ps

The project's skew check (``make check_skew``) reads the late arrivals at
SS on the final row with its own extraction, so its figures do not equal
the Liberty's. The chip's tree should balance on the Liberty view, and the
table below gives the spread inside the row. The check was not run at TT or
FF.

.. list-table:: Clock arrival and skew at SS (``make check_skew``, final row of the pass)
   :header-rows: 1

   * - Clock, mode
     - Registers
     - Earliest
     - Latest
     - Skew
   * - ``clk``, func
     - 6,129 in the row top, and 8 tiles
     - 492.0 ps (tile 6's flops)
     - 561.6 ps (a chain head)
     - 69.6 ps
   * - ``pclk``, func
     - 90
     - 166.7 ps
     - 167.9 ps
     - 1.2 ps
   * - ``scan_clk0``, shift
     - 6,117, and tiles 0 and 1
     - 732.1 ps
     - 779.3 ps
     - 47.2 ps
   * - ``scan_clk1``, shift
     - 34, and tiles 2 and 3
     - 393.3 ps
     - 423.9 ps
     - 30.7 ps
   * - ``scan_clk2``, shift
     - 34, and tiles 4 and 5
     - 491.9 ps
     - 528.7 ps
     - 36.8 ps
   * - ``scan_clk3``, shift
     - 35, and tiles 6 and 7
     - 595.3 ps
     - 639.4 ps
     - 44.2 ps
   * - tile ``clk`` alone, from the tile's pin
     - 6,562
     - 185.3 ps
     - 201.1 ps
     - 15.8 ps

The skew limit is 100 ps across the row in func and within each stagger
group in shift. ``pclk`` runs at 100 MHz, asynchronous to ``clk``, with any
phase. The scan clocks are described under test hookup below.

Port timing
-----------

Every budget below is the time that the chip may use outside the row,
counted from the mean arrival of the port's clock at the row's registers.
The row keeps the rest of the period after 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Outside, maximum
     - Outside, minimum
   * - ``chan_*`` flits and credits, in and out
     - ``clk``
     - 490 ps
     - 0 ps
   * - ``link_*`` flits and credits, in and out
     - ``clk``
     - 355 ps
     - 0 ps
   * - ``rst_n``
     - ``clk``
     - 355 ps
     - 0 ps
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - 4 ns
     - 0 ns
   * - ``scan_in``, ``scan_out``
     - the chain's group clock
     - 2 ns
     - 0 ns
   * - ``scan_en``
     - ``scan_clk3``
     - 2 ns
     - 0 ns

``row_id`` has no budget. Being a static strap, it is only bounded to two
``clk`` periods from its pin, and hold does not apply to it. In shift and
capture the channel and link ports keep their budgets on ``scan_clk0``, and
the APB ports get 2 ns on ``scan_clk0``.

A sending row presents a channel output at most 888.8 - 490 - 25 = 374 ps
after its mean clock arrival, and the receiving row is timed for the flit to
arrive 490 ps after its own. The spine wire and any lead of the receiving
row's clock over the sending row's must therefore fit in about 116 ps.

Hold is counted from the same reference. The row holds its channel and link
inputs, and ``rst_n``, from the reference edge itself. A value that a
partner launches on a ``clk`` edge must therefore not reach the row's pin
before the row's own mean arrival of that edge. The row's outputs in turn
change no earlier than its reference edge, with the 8 ps of hold
uncertainty to spare. Between two rows, the spine wire's minimum delay must
therefore cover any lag of the receiving row's mean arrival behind the
sending row's. A link partner must meet the same rule at ``link_rx``, and
its own register on ``link_tx`` must hold against the row's reference edge.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. Every register of the
``clk`` domain sees it through a fixed pipeline of k = 2 registers. Every
sender starts after reset with as many credits as its receiver has slots, so
a row that leaves reset on a different edge from its partners would lose or
duplicate credits. The chip must therefore drive one synchronous reset, timed
on the balanced clock within the budget above, to all eight rows and every
link partner, so that all of them sample it high on the same ``clk`` edge.

Let edge t be the first ``clk`` edge that samples ``rst_n`` low, and edge u
the first that samples it high again.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - t
     - ``rst_n`` first sampled low.
   * - t + 2
     - The row stops accepting flits and returning credits, and every
       ``valid`` and ``credit`` output is low.
   * - u
     - ``rst_n`` first sampled high, on the same edge everywhere.
   * - u + 2
     - First edge at which the row accepts a flit. Partners and other rows
       must present nothing that is sampled before this edge.

``rst_n`` must stay low for at least 64 ``clk`` cycles. ``presetn`` resets
only the APB front end and must stay low for at least 2 ``pclk`` cycles. The
two resets may be asserted together, in any order. An APB transfer whose
setup phase starts more than 4 ``pclk`` cycles after edge u + 2 completes
normally. The full behaviour is in Stord-XBAR interface, section Resets.

APB hookup
----------

Each row is an APB4 slave with a 12-bit byte address (``apb_paddr[11:0]``),
so the chip's APB decoder gives each row its own ``apb_psel`` and a 4 KB
window. ``apb_pprot`` is ignored, ``apb_pstrb`` selects the byte lanes of a
write, and ``apb_pslverr`` reports an error. A transfer takes several
``pclk`` cycles, because every access crosses into the ``clk`` domain
(Stord-XBAR interface, section Registers, gives the length of each kind of
transfer). While the core is in reset a transfer completes with
``apb_pslverr``. Every tile takes its limits and weights from registers
beside it, so a new limit or weight applies within three ``clk`` cycles
after its write. The register map is in Stord-XBAR interface, section
Registers.

Test hookup
-----------

``test_mode`` is held high for the whole test. It switches every register of
the row to the scan clocks, the ``pclk`` logic included. With ``test_mode``
low the row ignores ``scan_en`` and every ``scan_in``, and holds every
``scan_out`` low, so in functional use the scan pins carry nothing and need
no timing.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Rising edge
     - Stagger group
   * - ``scan_clk0``
     - 5 ns
     - 0
     - 0: row top, tiles 0 and 1, chains 0 to 49
   * - ``scan_clk1``
     - 5 ns
     - 1.25 ns
     - 1: tiles 2 and 3, chains 50 to 83
   * - ``scan_clk2``
     - 5 ns
     - 2.5 ns
     - 2: tiles 4 and 5, chains 84 to 117
   * - ``scan_clk3``
     - 5 ns
     - 3.75 ns
     - 3: tiles 6 and 7, chains 118 to 151

The row has 152 chains (``scan_in[151:0]``, ``scan_out[151:0]``) holding
58,715 flops, and each chain stays inside one group, so no lockup latch is
needed. Chains 0 to 15 are the row top's, 380 or 381 flops long, and chain k
of tile c (k = 0 to 16) is on ``scan_in[16 + 17c + k]`` and
``scan_out[16 + 17c + k]``. Each tile chain begins with its head register in
the row top, so the tile chains hold 387 flops, the longest. Each chain's
``scan_in`` and ``scan_out`` have their 2 ns budget against the mean
arrival of their group's clock, whose arrivals at SS are in the skew table
above. The chain description gives every chain's ports, group, length, flop
order and inversions.

``scan_en`` is registered on the rising edge of ``scan_clk3`` before it
reaches the chains. A value sampled by ``scan_clk3`` in one scan cycle takes
effect in every group in the next scan cycle, so the tester must change
``scan_en`` one scan cycle early. Take scan cycle n to be the pulses of
``scan_clk0`` to ``scan_clk3`` at 5n, 5n + 1.25, 5n + 2.5 and 5n + 3.75 ns.
With ``scan_en`` already sampled high in cycle 0, one pattern is loaded,
captured and unloaded as follows (L = 387, the longest chain).

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Scan cycle
     - ``scan_en`` at the ``scan_clk3`` edge
     - What the chains do in this cycle
   * - 1 to 386
     - 1
     - Shift the pattern in.
   * - 387
     - 0
     - Last shift of the load.
   * - 388
     - 1
     - Capture, group by group in the order 0, 1, 2, 3.
   * - 389 to 775
     - 1
     - Shift the response out, and the next pattern in.

``scan_en`` must be sampled low by exactly one ``scan_clk3`` edge. If two
edges sample it low, every group captures twice. Because the groups capture
in order within one cycle, a flop in group 1 that is fed from group 0
captures the value that group 0 has just captured, not the loaded one, and
the same holds from each group to the ones after it. The pattern generator
must model the four capture pulses in the order 0, 1, 2, 3, which the chain
description also states.

Power
-----

The row takes power only through its M8 and M9 straps, which are its only
supply pins, from the chip's bumps over the block. The bumps lie on a 45 um
pitch from (22.5, 22.5) um at the row's lower left corner, 19 columns by 4
rows, 76 in all, with VDD where column plus row is even and VSS elsewhere.
Under each column of bumps run four vertical M9 straps, 1.6 um wide on a
4 um pitch, VSS and VDD in turn, so that every 16 um bump pad lands on two
straps of its own net. Every copy must therefore sit on the same offset to
the chip's bump grid, in whatever orientation it is placed. The horizontal
M8 straps (1.6 um wide, a VDD and VSS pair every 10.8 um) tie the M9
straps to the M7 straps below.

The sign-off drop analysis feeds each net at five points, 3 um apart, on
each strap under a pad (380 points a net), so the drop is counted from the
bumps, and the drop in the bumps and the package belongs to the
chip. Static drop must stay within 3% per rail at 1.25 times the power of
the testbench's full-load run, which is 2.4% at the workload's power. The
two levels share it: 1.0% in each tile and 1.4% in the row. The func figure
below comes from the ``ir`` check of each level's sign-off run in the
release run. The shift figures come from the project's own check on the
same databases, at SS. It takes the static drop of the average current over
the scan cycle, with the row top and all eight tiles shifting at once, on the
activity of 32 shift cycles dumped from the scan simulation of the final
netlists (record Shift-mode IR drop from the shift simulation). The row then
draws 57.43 mW and the tile alone 4.65 mW (4.89 to 4.98 mW for each tile on
the row's activity).

.. list-table:: Static drop, worst rail
   :header-rows: 1
   :widths: 16 16 34 34

   * - Level
     - Share
     - Func, at the workload's power (sign-off ``ir``)
     - Shift, average over the scan cycle on the shift simulation's activity (``make check_ir_shift``, SS)
   * - Row
     - 1.4%
     - 1.03% (7.23 mV of 0.7 V, VSS), VDD 0.95%
     - 0.456% (2.87 mV of 0.63 V, VDD), VSS 0.396%
   * - Tile
     - 1.0%
     - 0.35% (2.42 mV of 0.7 V, VSS), VDD 0.31%
     - 0.127% (0.80 mV of 0.63 V, VDD), VSS 0.121%

Routing layers
--------------

The row routes its signals on M2 to M7 and its clock on M5 to M7, and the
tiles inside it route up to M6. M8 and M9 carry only the row's own power
grid. The hand-off LEF abstract blocks every metal layer that the row uses
over the whole outline, so it obstructs M1 to M9 from (0, 0) to
(841.428, 180.9) um. Nothing is left to the chip above the row on any metal
layer up to M9, and only the pad layer above M9 is free. The chip's signals
reach the row at the south and west pins alone, and its power reaches the
M9 straps from the bumps above.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the final databases
of one checkout, without running any layout stage again, and writes a
manifest with the commit and the checksums of the databases and views.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The row with its eight tiles merged, one layout for all rows.
   * - LEF
     - The row's abstract: outline, signal pins in spine order, M8 and M9
       power pins, and obstructions on M1 to M9 over the whole outline.
   * - Liberty
     - Timing models of the row in func at SS, TT and FF, with the clock
       insertion on the ``clk`` pin.
   * - Netlist
     - Verilog of the routed row and tile with the scan chains stitched,
       once with signal cells only and once with supply pins and every
       physical cell for LVS.
   * - SPEF
     - Parasitics of the routed row and tile at each corner.
   * - SDC
     - The constraints of the func, shift and capture modes at each corner,
       as the timer reads them on the final row, with each clock's
       reference register.
   * - Chain description
     - For each of the 152 chains its ports, group and scan clock, length,
       flop order and inversions, together with the ``scan_en`` timing and
       the capture order above, and the chain order as a table.

The Liberty check of the hand-off (``make handoff_liberty``) requires every
model to carry a clock insertion above zero, every ``clk``-to-output arc of
the ``chan_*`` and ``link_*`` ports to include it, and every such input's
hold arc to lie above zero, as it does only behind a clock tree. A first
version of the check asked for half the insertion, which the link inputs
cannot give: they run straight into the tiles, so their hold arc is the
insertion less the row's wire and the tile's input path (206.3 ps at SS
against an insertion of 434.7 ps). On the final row of the pass all six
models pass at every corner, the row's with hold arcs of 206.3 to 426.5 ps
at SS and 121.8 to 263.8 ps at FF.

Release 1.1
-----------

Release 1.1 is the counter freeze ECO on the released row. The tile is not
changed. What the chip sees change:

- ``COUNT_CTRL`` at 0x00C (RW, reset 0x0000_0000, bit 0 ``FREEZE``, bits
  31:1 read 0), which stops all sixteen flit counters on one ``clk`` edge
  and starts them on one; the edges against the write's edge and the flits
  a freeze leaves uncounted are in Stord-XBAR interface, section Counter
  freeze. Firmware that reads a consistent set writes ``FREEZE``, reads the
  counters, and clears it.
- A new ``ID`` value. ``ID`` reads 0x5842_0102 in release 1.2, and read
  0x5842_0100 in 1.0 and 0x5842_0101 in 1.1.
- Nothing else: no port, pin, strap, clock, reset or scan port changes.

The hand-off of 1.1 (written at commit 687b2e0, the release commit of
1.1, with every file equal to the first hand-off of commit 449df16) took
the row's views
from the ECO row's final database and the tile's from 1.0's:

- LEF: the row's abstract is byte for byte the 1.0 abstract (outline, pins
  and their order, power pins, obstructions), so the spine and the row
  placement need no change. The pin order check of the ECO row's DEF
  passed.
- GDS, netlists, SPEF and SDC: new, from the ECO row. The tile's views are
  byte for byte 1.0's.
- Chains: 152 chains as before, at most 387 flops each, each in one stagger
  group; the 11 new flops (the eight copies of ``FREEZE``, one for each
  tile's counters, and the write, read and collect strobes of
  ``COUNT_CTRL``) stand in chains 9 to 14, all of stagger group 0, so
  58,726 flops in all (58,715 in 1.0). The 1.1 descriptions are
  ``doc/scan/1.1/``.

The row's Liberty models of 1.0 (hand-off at commit 2acb882) and 1.1 (hand-
off at commit 449df16), as the hand-off's Liberty check reads them (clock
insertion on ``clk``, ``clk`` to output over the 1,920 outputs, and the
setup and hold arcs of the 1,920 inputs):

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Corner
     - Release
     - Clock insertion (ps)
     - ``clk`` to output (ps)
     - Input setup (ps)
     - Input hold (ps)
   * - SS
     - 1.0
     - 434.7 to 550.4
     - 565.4 to 836.8
     - -327.3 to -37.3
     - 206.4 to 426.5
   * - SS
     - 1.1
     - 434.7 to 551.4
     - 565.4 to 838.9
     - -327.3 to -37.4
     - 208.4 to 426.5
   * - TT
     - 1.0
     - 329.8 to 418.2
     - 417.6 to 646.3
     - -245.9 to -33.2
     - 152.8 to 320.3
   * - TT
     - 1.1
     - 329.8 to 418.3
     - 417.6 to 648.0
     - -245.9 to -33.8
     - 153.4 to 320.3
   * - FF
     - 1.0
     - 266.5 to 347.6
     - 333.1 to 538.7
     - -202.3 to -18.8
     - 121.5 to 263.8
   * - FF
     - 1.1
     - 266.5 to 347.7
     - 333.1 to 540.2
     - -202.3 to -19.2
     - 122.1 to 263.8

The ECO moved the clock insertion's upper end by 1 ps and the slowest
output by up to 2.1 ps; port budgets at the chip that hold for 1.0 with
that much in hand hold for 1.1. The tile's models are unchanged.

Release 1.2
-----------

Release 1.2 lays out both levels again from the RTL of 1.1 with two mends.
What the chip sees change:

- The order in which a buffer's two VCs leave. A row buffer, a column
  buffer and the input port move their VC pointer only on a grant, so a VC
  whose offer lost arbitration is offered again until it wins, and after a
  reset each round of credits to both VCs starts with VC 0 (Stord-XBAR
  interface, section Offer). Throughput and latency bounds are unchanged.
- An illegal APB access completes with ``apb_pslverr`` also when a core
  reset follows its acknowledge closely.
- ``ID`` reads 0x5842_0102.
- Nothing else: the row's outline (841.428 x 180.900 um), its pins and their
  order, straps, clocks, resets and scan ports are those of 1.0, and the
  tile keeps its outline of 92.34 um square.

The hand-off views of 1.2 come from its release run: one ``make -j2
signoff`` of a fresh clone of commit 50d5227 with an empty build folder.
