Stord-XBAR integration notes
============================

The switch uses eight copies of the same hardened row, one for each row
r = 0 to 7, with every row's south edge on the central spine. Inside a row,
tile c owns switch port 8r + c, which is the destination that a head flit
names in ``data[5:0]``. The copies differ only in their ``row_id`` strap and
in where the spine connects them. A row measures about 835 x 180 um in the
current floorplan, and the delivered LEF gives the final outline. The ports
and registers are specified in Stord-XBAR interface, and the floorplan and
clocking in Stord-XBAR plan.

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

The row registers each ``link_tx<c>_credit`` pulse at its tile's pin and
sends against the credit from the second cycle after it samples the pulse.
The credit loop through the link partner is therefore one cycle longer than
with the credit used at once, and the partner's 16 slots per VC must cover
that loop for the link to stream at one flit a cycle.

All links and channels sit on the south edge in the spine owner's order. From
west to east come the groups d = 1, 2, 3 and 4, then the links, then d = 5, 6
and 7. Inside a group the pins follow tile order 0 to 7, and for each tile the
``tx`` flit, ``tx`` credit, ``rx`` flit and ``rx`` credit, bit 0 first. In the
link group each tile has ``link_rx`` flit, ``link_rx`` credit, ``link_tx``
flit and ``link_tx`` credit. ``clk``, ``rst_n`` and ``row_id`` sit between
the d = 4 group and the links. The pin order of the delivered LEF must be
checked against the spine owner's list before hand-off.

Each row's channel ports have a 490 ps budget at both ends. A sending row
presents a channel output at most 888.8 - 490 - 25 = 374 ps after its mean
clock arrival, and the receiving row is timed for the flit to arrive 490 ps
after its own. The spine wire and any lead of the receiving row's clock over
the sending row's must therefore fit in about 116 ps. The minimum budgets are
0 ps at both ends, so for hold the spine wire's minimum delay must cover any
lag of the receiving row's clock.

Clocking
--------

``clk`` is one balanced chip clock for all eight rows and for the link
partners. The registers on the other side of every link and channel hang on
it, so the port budgets of each row count from the mean clock arrival at its
port registers and not from its ``clk`` pin. The row's Liberty view gives
the insertion delay from the ``clk`` pin to those registers, and the chip's
tree must feed each row's pin early by that amount.

``pclk`` runs at 100 MHz, asynchronous to ``clk``, with any phase. The four
scan clocks are described under test hookup below.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. Every register of the
``clk`` domain sees it through a fixed pipeline of k = 2 registers. Every
sender starts after reset with as many credits as its receiver has slots, so
a row that leaves reset on a different edge from its partners would lose or
duplicate credits. The chip must therefore drive one synchronous reset, timed
on the balanced clock, to all eight rows and every link partner.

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
write, and ``apb_pslverr`` reports an error. A transfer takes 5 to 9
``pclk`` cycles, because every access crosses into the ``clk`` domain. While
the core is in reset a transfer completes with ``apb_pslverr``. Every tile
takes its limits and weights from registers beside it, so a new limit or
weight applies within three ``clk`` cycles after its write. The APB
ports and ``presetn`` have a 4 ns budget on ``pclk``. The register map is in
Stord-XBAR interface, section Registers.

Test hookup
-----------

``test_mode`` is held high for the whole test. It switches every register of
the row to the scan clocks, the ``pclk`` logic included.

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

The row has 152 chains (``scan_in[151:0]``, ``scan_out[151:0]``), none longer
than 400 flops, and each chain stays inside one group. Chains 0 to 15 are the
row top's, and chain k of tile c (k = 0 to 16) is on ``scan_in[16 + 17c + k]``
and ``scan_out[16 + 17c + k]``. Each tile chain begins with its head
register in the row top, so the tile chains hold 387 flops, the longest. Each
chain's ``scan_in`` and ``scan_out`` are timed against its group's scan clock
with a 2 ns budget. The chain description gives every chain's ports, group,
length, flop order and inversions.

``scan_en`` is registered on the rising edge of ``scan_clk3`` before it
reaches the chains, and its 2 ns budget counts against ``scan_clk3``. A value
sampled by ``scan_clk3`` in one scan cycle takes effect in every group in the
next scan cycle, so the tester must change ``scan_en`` one scan cycle early.
Take scan cycle n to be the pulses of ``scan_clk0`` to ``scan_clk3`` at
5n, 5n + 1.25, 5n + 2.5 and 5n + 3.75 ns, and L the length of the longest
chain. With ``scan_en`` already sampled high in cycle 0, one pattern is
loaded, captured and unloaded as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Scan cycle
     - ``scan_en`` at the ``scan_clk3`` edge
     - What the chains do in this cycle
   * - 1 to L - 1
     - 1
     - Shift the pattern in.
   * - L
     - 0
     - Last shift of the load.
   * - L + 1
     - 1
     - Capture, group by group in the order 0, 1, 2, 3.
   * - L + 2 to 2L + 1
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

The row takes power only on M8 and M9, from the chip's bumps on a 45 um pitch
over the block, VDD and VSS in a checkerboard. It has no supply pins on other
layers and no pins on its north and east edges. The M9 straps are laid out on
the 45 um bump pitch, so every copy must be placed at the same offset to the
bump grid. The row's static drop budget (1.4% in the row and 1.0% in each
tile at the workload's power) is counted from the bumps, so the drop in the
bumps and the package belongs to the chip.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - The row with its eight tiles merged, one layout for all rows.
   * - LEF
     - The row's abstract: outline, signal pins in spine order, M8 and M9
       power pins, and obstructions on M1 to M7.
   * - Liberty
     - Timing models of the row at the slow and fast corners, with the
       clock insertion delay to the port registers.
   * - Netlist
     - Verilog of the routed row and tile, with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed row and tile at each corner.
   * - SDC
     - The constraints of the func, shift and capture modes as signed off.
   * - Chain description
     - For each of the 152 chains its ports, group and scan clock, length,
       flop order and inversions, together with the ``scan_en`` timing and
       the capture order above.

Every view is to be built by make from one checkout, so that all of them
describe the same layout.
