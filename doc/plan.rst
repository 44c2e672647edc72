Stord-XBAR plan
===============

Stord-XBAR is one row of a 64-port crossbar in ASAP7, clocked at 1.125 GHz
(888.8 ps). The switch has eight rows of eight tiles, and every tile owns one
input link and one output link. The row is eight identical hardened tiles
(``xbar_tile``) and the row top (``xbar_row``), about 222,000 placed
instances with no macros. All eight rows of the switch use the same GDS, and
the strap ``row_id`` tells a row which one it is. What is seen at the ports
and registers is specified in Stord-XBAR interface, and this plan does not
repeat it.

A flit that enters tile (r, c) is broadcast on row r's bus. The bus carries a
valid bit for each tile, so only the tile of the destination column c' writes
the flit, into its row buffer for input c. The subswitch of tile (r, c') sends
it on the column channel toward the destination row r', and the output port
of tile (r', c') gathers it onto its output link. Each tile drives one column
channel toward every row. The channel to its own row stays inside the tile,
so the row has 56 outgoing and 56 incoming channels at the spine, plus 16
links.

Tiles and units
---------------

Inside a tile the data flows from north to south. The input port and the row
buffers sit near the north edge, the subswitch in the middle, and the column
buffers and the output port near the south edge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Per tile
     - Contents
   * - ``xbar_input_port``
     - 1
     - Link register, two VC queues of 16 flits with separate storage, head
       decode of destination column and row offset, the row-bus register,
       the credits for its eight row buffers (one in each tile), and the
       link credit return.
   * - ``xbar_row_buffer``
     - 8
     - One per row input, 6 flits shared by both VCs with the order kept for
       each VC. Offers one flit a cycle to the subswitch.
   * - ``xbar_subswitch``
     - 1
     - Allocates each of the eight column outputs among the row buffers by
       weighted round robin, keeps VC ownership from head to tail, switches
       the flit into the column output register in the same cycle, and keeps
       the credits of the seven outgoing column channels.
   * - ``xbar_output_port``
     - 1
     - Eight column buffers of ``COL_DEPTH`` (10) flits, shared by both VCs,
       one per row offset. Arbitrates them onto the output link in one cycle
       with the same ownership rule, and keeps 16 credits per VC toward the
       link partner, whose returned credits it registers at the pin.

The subswitch is the hardest unit and is written first. Clock gates sit
behind ``xbar_clock_gate`` (the kit's ICG, with ``scan_en`` on its test
enable), clock muxes behind ``xbar_clock_mux`` and synchronizers behind
``xbar_sync``. Every storage slot is clock gated, and every reset is
synchronous.

Row top
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Row bus
     - One stage register for each of the 8 buses, 38 bits each
       (``{valid[7:0], head, tail, vc, offset[2:0], data[23:0]}``), placed
       near the middle of the north strip. Tile c receives only its own valid
       bit of each bus.
   * - Credit returns
     - One stage for the 64 row-buffer credit pairs (column tile c to input
       tile i), next to the row-bus stage.
   * - Channel retiming
     - An out stage and an in stage for each of the 112 channels and their
       credits, each placed between its tile and its spine pin.
   * - Register file
     - APB4 slave on ``pclk``, with a four-phase request and acknowledge
       into the ``clk`` domain, where the registers live: ID, row strap, VC
       limits, the weights of every tile, and a received and a sent flit
       counter for every link.
   * - Tile feeds
     - One ``u_tile_feed<c>`` beside the west edge of each tile, with the
       tile's first reset stage and a registered copy of its VC limits and
       weights.
   * - Reset and clocks
     - The two-register ``rst_n`` pipeline of the row top's own logic, the
       clock muxes, the ``scan_en`` register and tie-offs.

Pipeline and credit loops
-------------------------

The two credit loops set the pipeline. A shared buffer streams one VC at one
flit a cycle only if that VC may hold as many slots as its loop has cycles.
The row buffer's 6 slots match its loop, and the column buffer's 10 slots
exceed its loop of 8. Edges are counted from the launch of a flit at edge 0.

.. list-table:: Row-buffer loop (6 cycles)
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Event
   * - 0
     - Row-bus register in input tile i launches the flit.
   * - 1
     - Row-bus stage in the row top.
   * - 2
     - Row buffer in tile c written, and allocated.
   * - 3
     - Column output register in tile c, and the row-buffer credit leaves.
   * - 4
     - Credit stage in the row top.
   * - 5
     - Credit register in tile i, and the next send is decided.
   * - 6
     - Next flit launched.

.. list-table:: Column-buffer loop from a far row (8 cycles)
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Event
   * - 0
     - Column output register in tile c launches the flit.
   * - 1
     - Out stage at the spine pin of this row.
   * - 2
     - In stage at the spine pin of the far row.
   * - 3
     - Column buffer in the far tile written, and arbitrated.
   * - 4
     - Link register in the far tile, and the channel credit leaves.
   * - 5
     - Credit out stage at the far row's pin.
   * - 6
     - Credit in stage at this row's pin.
   * - 7
     - Credit register in tile c, and the column output is allocated.
   * - 8
     - Next flit launched.

The column buffer of the tile's own row (d = 0) is fed inside the tile,
without the row top's stages, so its loop takes 4 cycles. The tile registers
``link_tx_credit`` at its pin and sends against a returned credit from the
second cycle after it is sampled, which makes the loop through the link
partner one cycle longer than first planned.

Without contention the latencies are exact, and each is within the
specification's limit. Column allocation and output arbitration take one
cycle each.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - ``link_rx`` pin to ``chan_tx`` pin
     - 7
     - 9
   * - ``chan_rx`` pin to ``link_tx`` pin
     - 3
     - 5
   * - ``link_rx`` pin to ``link_tx`` pin inside one row
     - 8
     - 
   * - Row-buffer credit loop across the full row
     - 6
     - 6

The stages that make up each latency are listed in Stord-XBAR interface,
section Pipeline and latency. The row-buffer loop has no stage to spare, so
the row-bus and credit stages must each cross half the row in one cycle (see
the timing budgets below).

Throughput
----------

Every output link must sustain 0.9 flits per cycle under uniform random full
load. The testbench's workload defines that load. Every input link is offered
one flit a cycle, destinations are uniform over the 64 ports, the VC is drawn
for each packet, packet lengths are uniform from 1 to 4 flits, and payloads
are random. The link partner keeps packets of both VCs waiting and sends a
flit in every cycle in which either VC holds a credit, in either VC order. A
partner that holds only a few packets, or sends strictly in packet order,
idles while the row could take a flit of the other VC, and then offers less
than full load. Packets longer than the buffering on one path (about 14
flits) block their input VC until they own the output, so a long-packet run
is measured and reported but not held to 0.9.

The row testbench reaches 0.991 on its lowest link, but its spine model
supplies seven eighths of each output's traffic. The eight-row switch run
loads every row's own input side as well. Over a 3,000-cycle window after a
1,000-cycle warm-up it read 0.837 on its lowest link and 0.908 on average,
but over so short a window an output's demand alone spreads by about 0.03
flit/cycle, and the lowest of 64 links lands well under the mean by sampling
alone. The run (``make switch-sim``) therefore counts every link's flits
over eight seeds of 50,000 cycles after the same warm-up, and a link's
sustained rate is its flits summed over the seeds divided by the cycles
summed over the seeds. The lowest of the 64 sustained rates must be at
least 0.9.

On the RTL of release 1.2 (commit aea6f36) the lowest sustained rate is
0.9027 (row 3, link 0) and the mean 0.9084, beside 0.841 over the window of
seed 1. The RTL before the VC pointer mend (commit b45a14e) read 0.9015 and
0.9086. The links' rates spread no more than sampling predicts, and the
lowest link differs in every seed, so every link sustains about 0.909 and
the switch meets the requirement by about 0.009. The lowest link's margin is
inside the sampling, though: the lowest single seed reads 0.879 to 0.896,
and on the earlier RTL seeds 1 to 4 pooled alone read 0.9006 and seeds 5 to
8 0.8957. Two
changes were tried over the 3,000-cycle window and read below 0.9 there as
well: an input port that keeps a packet together (0.856) and ``COL_DEPTH`` =
12 (0.862). A third, passing in the input queues, was not adopted (below).

Both shared buffers follow the reservation rule and the VC limits of
Stord-XBAR interface, section Reservation rule and VC limits. The limits reset
to the depth minus one, so that one VC can never take the last slot from the
other. A single VC then streams at its limit divided by the loop length, and
at full rate once the limit reaches the loop length.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Loop
     - Reset limit
     - Rate at the reset limit
     - Rate with the limit at full depth
   * - Row buffer
     - 6
     - 5
     - 5/6
     - 1.0
   * - Column buffer, from a far row
     - 8
     - 9
     - 1.0
     - 1.0
   * - Column buffer, own row (d = 0)
     - 4
     - 9
     - 1.0
     - 1.0

Passing in the input queues (not adopted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input port reads only the oldest flit of each VC queue, and ``ready``
tests the credits of that flit's column alone, so a head that waits for one
row buffer holds up the flits behind it for the seven others. A third change
let each VC queue send its oldest flit whose row buffer accepts it, from
anywhere in its 16 slots, with the order kept per input, VC and column. A
behavioural prototype of the input port (not RTL, and picking by sequence
numbers) was run in the eight-row switch bench, and its figures are
estimates for the change.

.. list-table:: Prototype estimates, eight-row switch run
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Present RTL, lowest link
     - Present RTL, mean
     - Passing, lowest link
     - Passing, mean
   * - 3,000-cycle window, seed 1
     - 0.837
     - 0.908
     - 0.858
     - 0.931
   * - 10,000 cycles, seed 2
     - 0.862
     - 0.901
     - 0.859
     - 0.909
   * - Sustained, seeds 1 to 6 of 50,000 cycles, pooled
     - 0.9010
     - 0.9091
     - 0.8941
     - 0.8987

The gain over the window does not last. Over 50,000 cycles passing lowered
the lowest link in every seed and the mean in five seeds of six, and the
spread of the mean between seeds grew from 0.002 to 0.009.

The bench's probes, moved to cycles 20,000 to 23,000 of seed 1 by a longer
warm-up, show what limits the rate once the buffers have filled. Without passing an output link is
starved in 8.7% of its cycles, because the input VC heads wait for a full
row buffer (6.5% of their cycles) and for the VC limit (5.9%). With passing
the starved cycles fall only to 8.1%, while the cycles in which an output
waits for the owner of its VC rise from 1.8% to 3.2%. The heads still wait
for a full row buffer and the VC limit in 5.9% and 4.8% of their cycles,
and now also for the reservation rule in 1.2%. We read this as the cost of
interleaving packets of one VC to different columns on the row bus, where a
packet's flits reach its output further apart and its output VC stays owned
longer.

The change was not adopted, and the RTL and the message model are as
described here. Its review (Stord-XBAR design review, section Passing in
the input queues) also estimated the new select path at about -125 ps at SS
and the tile's cell area at about 4,461 um2, against the 4,254 um2 that the
8,600 um2 die allows at 52%.

Sizes and the column buffer depth
---------------------------------

The plan estimated a tile at 26,000 placed instances and the row top at
14,000, which gives 8 x 26,000 + 14,000 = 222,000 for the row. ``COL_DEPTH``
is the one parameter that moves the size much, since each step adds 216 flops
of storage to a tile. Any depth from 6 to 12 was accepted, and the first
synthesis set it to the depth that brings the tile nearest 26,000 placed
instances, counting what the trial placement adds to the synthesized cells.

.. list-table:: Trial placements of the tile
   :header-rows: 1

   * - ``COL_DEPTH``
     - Placed instances
   * - 8
     - 23,587
   * - 10
     - 25,900
   * - 11
     - about 26,500

Depth 10 came nearest and was taken (Tile trial placements and the choice of
COL_DEPTH). Its reset limit of 9 exceeds the 8-cycle loop, so one VC from a
far row streams at the full rate without reprogramming. The timing rework
that followed added a few flops, and the latest tile places at 26,507
instances. The row top's size by kind follows the flop tables below.

.. list-table:: Tile flops at ``COL_DEPTH`` = 10, from synthesis
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - Input queues, 2 x 16 flits x 26 bits
     - 832
   * - Row buffers, 8 x 6 flits x 30 bits (flit with row offset, no valid)
     - 1,440
   * - Column buffers, 8 x 10 flits x 27 bits
     - 2,160
   * - Link registers, link credit register, row-bus register, eight column
       output registers
     - 320
   * - Pointers, order, credits, ownership, arbiters, configuration
     - 1,810
   * - Total
     - 6,562

.. list-table:: Row top flops, from synthesis
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - Channel retiming, 112 x (28 flit + 2 credit)
     - 3,360
   * - Row-bus stage, 8 x 38
     - 304
   * - Credit stage, 64 x 2
     - 128
   * - Registers: limits 14, weights 512, counters 512
     - 1,038
   * - Tile feeds, 8 x (14 limit + 64 weight + 1 reset)
     - 632
   * - APB front end, handshake, counter events, reset pipeline, ``scan_en``
       register
     - 361
   * - Total
     - 5,823

The row top is far larger than the 14,000 instances first planned, though its
synthesized logic is close to that estimate. Most of the rest are repeaters
on nets that cross the row: the 112 channel bundles and the 8 links run from
the tiles along the south strip to their spine pins, in the spine's order,
and the row bus and credit returns run along the north strip. Neither can be
shortened without changing the spine's pin order or the tile's outline.

.. list-table:: Row-top cells by kind (final row of the closure runs, commit a9b3b47 flow; ``scripts/row_top_kinds.py``)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Kind
     - Cells
     - Area (um2)
     - Where
   * - Synthesized logic (synthesis wrote 17,051 cells)
     - 16,869
     - 3,261.8
     - every unit of the row top
   * - Repeaters
     - 23,721
     - 2,923.3
     - 14,589 in the south strip (channel and link bundles), 7,588 in the
       north strip (row bus and credits), 1,051 at the west end, 493 beside
       the tiles
   * - Hold cells
     - 6,070
     - 467.5
     - mostly the channel and link inputs
   * - Port buffers
     - 2,425
     - 173.3
     - one at each port
   * - Clock tree
     - 500
     - 100.8
     - LVT buffers of the ``clk``, ``pclk`` and scan trees
   * - Logic rebuilt by timing repair
     - 219
     - 25.9
     -
   * - Total
     - 49,804
     - 6,952.6
     -

The corrected plan is therefore about 50,000 placed cells in the row top and
about 266,000 for the row (eight tiles of 27,058 routed cells), against the
222,000 first estimated. The difference is wire, not logic.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - Period
     - Rising edge
     - Clocks
   * - ``clk``
     - 888.8 ps
     - 0
     - The core, every tile and the row top.
   * - ``pclk``
     - 10 ns
     - asynchronous
     - The APB front end.
   * - ``scan_clk0``
     - 5 ns
     - 0
     - Stagger group 0, the row top and tiles 0 and 1, in test mode. The
       ``pclk`` logic also runs on it.
   * - ``scan_clk1``
     - 5 ns
     - 1.25 ns
     - Group 1, tiles 2 and 3.
   * - ``scan_clk2``
     - 5 ns
     - 2.5 ns
     - Group 2, tiles 4 and 5.
   * - ``scan_clk3``
     - 5 ns
     - 3.75 ns
     - Group 3, tiles 6 and 7, and the ``scan_en`` register.

The groups shift 1.25 ns apart to spread the shift current over the cycle.
One ``xbar_clock_mux`` per tile, selected by ``test_mode``, feeds the tile's
``clk`` pin with ``clk`` or with its group's scan clock. It sits beside the
tile's west edge, where the clock pin is. Two more muxes feed the row top's
``clk`` and ``pclk`` domains from ``scan_clk0``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed clocks
   * - func
     - 0
     - 0
     - ``clk``, ``pclk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``
   * - capture
     - 1
     - 0 for one scan cycle
     - ``scan_clk0`` to ``scan_clk3``

A single-cycle path from the ``scan_en`` port cannot meet four groups whose
edges span 3.75 ns. The port is therefore registered once on ``scan_clk3`` by
a non-scan flop, qualified by ``test_mode``, and distributed from there. A
value sampled in one scan cycle reaches groups 0, 1, 2 and 3 at their edges
in the next scan cycle, in that order, and the port is timed against
``scan_clk3``. Capture therefore happens in the scan cycle after the
``scan_clk3`` edge that samples ``scan_en`` low. Stord-XBAR integration
notes, section Test hookup, gives the tester's sequence.

Every mode is timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV,
25 ps setup and 8 ps hold uncertainty. Clock skew stays within 100 ps across
the row in func, and within each stagger group in shift.


Clock insertion budget
----------------------

The ``clk`` pin sits in the middle of the south edge. From it the tree
reaches the ten clock muxes, then behind the core mux about 6,100 row-top
registers spread over the whole row (845 by 180 um, the register file's
behind their clock gates), and behind each tile's mux the tile's own tree.
Every tile flop therefore sees the trunk to its mux, the mux and the tile's
tree, and the tree balances the row top's registers against that.

The insertion sets the hold cost of the ports. A channel input must hold
from the reference register's early arrival to its own register's late one,
and the 5% derates apply to the part of the tree that the two do not share,
which for registers at opposite ends of the row is nearly all of it. At an
insertion of L at FF that costs about 0.1 L, plus 8 ps of uncertainty and
the registers' own spread. The row has about 3,600 port input bits, so every
10 ps of hold that each needs costs about one delay cell a bit, some 200 um2
or 3% of the row top's cell area. With RVT clock buffers the insertion was
about 700 ps at SS (420 ps at FF), and the channel inputs took 14,645 hold
buffers, 15.5% of the row top's area. The budget below keeps L at FF near
300 ps, so that the derates cost about 30 ps and the hold cells stay under
the specification's 8%.

.. list-table:: Insertion at SS, midway between early and late arrival (second LVT pass, routed row through the ECO)
   :header-rows: 1
   :widths: 44 18 38

   * - Segment
     - Budget
     - Built
   * - ``clk`` pin to the core mux output
     - 100 ps
     - 88 ps
   * - Core mux to the row-top registers (about 11 levels of LVT buffers)
     - 440 ps
     - 389 to 438 ps
   * - ``clk`` pin to a tile's ``clk`` pin, through its mux
     - 360 ps
     - 314 to 353 ps
   * - A tile's ``clk`` pin to its flops (the tile's own tree)
     - 180 ps
     - 147 to 182 ps (tile view)
   * - ``clk`` pin to any register of the row
     - 540 ps
     - 461 to 535 ps

The row top's tree is the longest branch: its registers span the whole
row, and the tree builder's binary tree takes about eleven levels of 35 to
45 ps to reach them. The tiles' trunks are delayed to meet it. A lower
budget would need a hand-built spine with a regional tree under each tile,
which was not tried. The skew limit of 100 ps applies across the row in func
and within each stagger group in shift.

Scan
----

Every flop is a scan flop, except the ``scan_en`` register. A chain holds at
most 400 flops and stays inside one stagger group, which in practice means
inside one tile or inside the row top. No chain crosses a group, so no lockup
latch is needed. A chain that did cross would need one.

Each tile chain begins with a head register in the row top, placed by its
tile and clocked by the tile's own clock (``g_scan_head`` in ``xbar_row``),
which registers the chain's ``scan_in`` before the tile. Without it the
groups of tiles 2 to 7 had no register of the row top on their scan clocks,
so the scan ports' 2 ns budgets counted from the clock source, over 1 ns
before the tiles' flops, and hold repair put thousands of delay cells at the
west end (fifth row pass). The stitch makes each head a scan flop whose D
and SI both take ``scan_in``, so it shifts and captures the same value.
Every ``scan_in`` and ``scan_out`` of the row is ANDed with ``test_mode``
(the tile chains' heads and tails in the RTL, the row top's chains in the
stitch), so that in functional mode no path starts or ends at a scan port
and the long ``scan_out`` wires stay quiet.

The chain count follows the flop count. A tile's 6,562 flops need 17
chains, the longest of 386 flops, and the row top's 6,083 scan flops fill 16
chains of at most 381. The row has 16 + 8 x 17 = 152 chains. Chains 0 to 15
are the row top's, and chain k of tile c is chain 16 + 17c + k, 387 flops
long with its head. Loading the longest chain takes 387 scan cycles, or
1.94 us at 200 MHz. The chain description for the test team lists each
chain's ports, group, length, order and inversions, and the capture order of
the groups.

Floorplan
---------

The row is a long rectangle with its south edge on the switch's central
spine. The tiles are placed in a line from west to east, tile 0 at the west
end. The strips, the west end and the channels were chosen by trial
floorplans and placements of the row top (Row top first placements). The APB
front end and the register file are fenced in the west end, because the
placer otherwise pulled the register file into the south strip that the
channel bundles need.

.. code-block:: text

   +------+-----------------------------------------------------------+
   |      | north strip: row-bus and credit stages, feeds       28 um |
   | west +--------+----+--------+----+-- ... --+----+--------+-------+
   | end  | tile 0 |chan| tile 1 |chan|         |chan| tile 7 | ~92 um
   |30 um |        |10um|        |    |         |    |        |       |
   |      +--------+----+--------+----+-- ... --+----+--------+-------+
   |      | south strip: channel retiming, lengthwise bundles 60.5 um |
   +------+-----------------------------------------------------------+
            d=1    d=2    d=3    d=4  | links |  d=5    d=6    d=7
                                 clk, rst_n, row_id

Each size is snapped up to the grid that keeps every tile pin on a track of
the row.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Region
     - Size
     - Contents
   * - Tiles 0 to 7
     - 92.3 x 92.3 um, sized by the floorplan from the netlist
     - Row-bus pins on the north edge, link and channel pins on the south
       edge, clock, reset, strap, configuration and scan pins on the west
       edge.
   * - Channels between tiles
     - 10.0 to 10.3 um, 12 um at most
     - Clock muxes, and the tile feeds whose reset and configuration enter
       the tile's west edge.
   * - North strip
     - 28.1 um
     - Row-bus and credit stages near the middle, scan and configuration
       feeds.
   * - South strip
     - 60.5 um
     - Channel retiming between the tiles and the spine pins, and the
       bundles that run lengthwise from each tile to its spine groups.
   * - West end
     - 30.2 um
     - APB front end, register file and counters in a fence, APB and scan
       pins.

Tile outline
~~~~~~~~~~~~

The tile is square, with side sqrt(A / 0.52), where A is the cell area of the
synthesized tile with every flop swapped for its scan twin. The floorplan
computes it from the netlist. The latest tile has A = 4,228.5 um2, which
gives a core of 90.2 x 90.2 um and, with its 1.08 um margins, a die of
92.3 x 92.3 um. Placement adds buffers, hold cells and taps, so the placed
tile fills 54.1% of its core against 52% after the scan swap. It meets
timing at SS in func with ideal clocks, with a worst slack of +6.2 ps.

Row length and height
~~~~~~~~~~~~~~~~~~~~~

The tile pitch is the tile's width plus a channel of about 10 um, snapped up
to the grid, so the row's length follows the tile. The floorplan trials ran
on the depth-8 tile of 86.9 um, at a 97.2 um pitch, with a row of
799.7 x 175.5 um under 72 bumps. The depth-10 tile abstract of 91.5 um gives
a 101.5 um pitch and a row of 834.5 x 180.1 um under 76 bumps. The reworked
tile is about 0.9 um wider and adds about 8 um to the length and 1 um to the
height. The middle of the tiles (between tiles 3 and 4) falls at 431 um from
the west edge, which is also the middle of the pin span on the south edge.

South strip height
~~~~~~~~~~~~~~~~~~

The spine's pin order groups the channels by row offset rather than by tile,
so most channels run lengthwise in the south strip from their tile to their
group. Across the middle of the strip run the d = 1 to 4 channels of tiles 4
to 7 (4 x 4 x 60 = 960 wires), and the links and d = 5 to 7 channels of
tiles 0 to 3 (4 x 60 + 4 x 3 x 60 = 960 wires), about 1,900 in all. The
horizontal layers and the share of each that the power grid leaves are these.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks per um
     - Left by the grid
     - Usable per um
   * - M2
     - 36 nm
     - 27.8
     - 87% (one rail in 7.5 tracks of a 270 nm row)
     - 24.1
   * - M4
     - 48 nm
     - 20.8
     - 95% (via stacks)
     - 19.8
   * - M6
     - 64 nm
     - 15.6
     - 80% (straps)
     - 12.5
   * - Total
     - 
     - 64.2
     - 
     - 56.4

We plan to fill no more than 60% of these with the bundles, because the
retiming cells, their pin access and the turns into the pins need the rest.
That gives 34 tracks per um of height, so the 1,920 wires need
1,920 / 34 = 57 um. The strip is 60 um, or 60.5 um on the grid.

The north strip is checked the same way. On each side of the stages about 550
row-bus and credit wires pass (272 broadcast, 152 into the stage and 128
credits), which would need 16 um. The configuration and scan feeds of tiles 4
to 7 add about 400 wires (270 configuration, 136 scan), so a 20 um strip
fills about 85% of its usable tracks. The trial placements found 20 um
crowded along the whole strip, and at 28 um the same wires fill about 60%,
the fill we allow in the south strip.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - South
     - Every link and channel in the spine owner's order, and ``clk``,
       ``rst_n`` and ``row_id`` at the middle.
   * - West
     - APB (``pclk``, ``presetn``, ``apb_*``) and test (``test_mode``,
       ``scan_en``, ``scan_clk0`` to ``scan_clk3``, ``scan_in``,
       ``scan_out``).
   * - North, east
     - None. The bumps above the block feed the power grid.

The spine pin order runs from west to east through the groups d = 1, 2, 3 and
4, then the links, then d = 5, 6 and 7. Inside a group the pins follow tile
order 0 to 7, and for each tile ``tx`` flit, ``tx`` credit, ``rx`` flit and
``rx`` credit, bit 0 first. In the link group the order for each tile is
``link_rx`` flit, ``link_rx`` credit, ``link_tx`` flit and ``link_tx``
credit. For example, the d = 1 group starts with ``chan_tx0_1_flit[0]`` at
its west end and ends with ``chan_rx7_1_credit[1]``. Each group holds
8 x 60 = 480 pins, and ``clk``, ``rst_n`` and ``row_id`` sit between the
d = 4 group and the links.

The south edge carries 56 x 30 + 56 x 30 + 8 x 60 = 3,840 link and channel
pins on about 800 um east of the west end, one every 0.21 um. They are
placed on the vertical layers M3, M5 and M7 in turn, so each layer carries a
pin every 0.62 um, which is about 17 M3 tracks, 13 M5 tracks or 10 M7 tracks
and leaves room for the strip's vertical wiring between them. The 400 APB
and test pins on the 180 um west edge are one every 0.45 um, on M4 and M6.

Routing layers
~~~~~~~~~~~~~~

Tiles route M1 to M6 and end their power grid on M6. The row top routes up to
M7, which also crosses the tiles from north to south. M8 and M9 carry power
only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Use
   * - M1
     - vertical
     - 36 nm
     - Cell pins and rails
   * - M2
     - horizontal
     - 36 nm
     - Rails and local wiring
   * - M3
     - vertical
     - 36 nm
     - Tile and row signals, south-edge pins
   * - M4
     - horizontal
     - 48 nm
     - Tile and row signals, lengthwise bundles
   * - M5
     - vertical
     - 48 nm
     - Signals, south-edge pins, power straps
   * - M6
     - horizontal
     - 64 nm
     - Signals, lengthwise bundles, power straps, tile power pins
   * - M7
     - vertical
     - 64 nm
     - Row top only, over the tiles too, south-edge pins, power straps
   * - M8
     - horizontal
     - 80 nm
     - Power only
   * - M9
     - vertical
     - 80 nm
     - Power only, from the bumps

Power grid and IR drop
----------------------

The cell rails run on M1 and M2 in every row, tied to vertical straps on M5
and horizontal straps on M6. A tile's grid ends on M6, and its abstract
offers the M6 straps as its power pins. The row top builds the same rails and
straps in its strips, channels and west end. Vertical M7 straps run over the
whole row and tie the tiles' and the row top's M6 down to M8 and M9, which are
fed from bumps on a 45 um pitch over the block, VDD and VSS in a
checkerboard. The M9 straps lie on the bump pitch, so every row must sit at
the same offset to the bump grid.

Static drop must stay within 3% per rail at 1.25 times the power of the
testbench's full-load run. Since static drop scales with current, that is
3% / 1.25 = 2.4% at the workload's power, which is the figure the sign-off
check measures. The drops of the two levels add, so the budget is split
between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share at the workload's power
     - At 0.63 V
   * - Tile
     - From its M6 pins to the cell rails
     - 1.0%
     - 6.3 mV
   * - Row
     - From the bumps through M9, M8 and M7 to the tiles' M6 and the row
       top's own cells
     - 1.4%
     - 8.8 mV
   * - Total
     - 
     - 2.4%
     - 15.1 mV

The same limits hold in shift, with the shift simulation's activity and every
clock gate open. The stagger spreads that current over four edges per scan
cycle. The shift-mode drop will be computed by our own script, since the
sign-off check covers the functional workload only.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, not
from the clock pin. The registers on the other side of every link and channel
hang on the same balanced chip clock, so the row's own insertion delay is not
charged to the ports.

.. list-table:: Row ports
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Left inside (period - budget - 25 ps)
   * - ``chan_*`` flits and credits
     - ``clk``
     - 490 ps
     - 374 ps
   * - ``link_*`` flits and credits
     - ``clk``
     - 355 ps
     - 509 ps
   * - ``apb_*``, ``presetn``
     - ``pclk``
     - 4 ns
     - 5.975 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - the group's scan clock (``scan_clk3`` for ``scan_en``)
     - 2 ns
     - 2.975 ns

The channels are retimed in the row top, and the 374 ps covers the run from
each out stage to its pin. The links are not retimed. A link register in
tile 0 is about 400 um from its pin in the link group, and the 355 ps budget
leaves 533 ps (509 ps after the uncertainty) for the register's
clock-to-output, the tile's own path and the row's wire to the pin.

The first row placements measured the row's wires at about 0.7 to 0.9 ps/um
at SS from the placement estimate, not the 0.3 ps/um that the first budgets
assumed (Row top first placements). The tile therefore gives the row as much
of each cross-row path as its own logic allows. Every tile output leaves a
register at the pin, and the link inputs, ``link_tx_credit`` included, meet
one there. Each tile takes its first reset stage and its configuration from
registers beside it (``u_tile_feed<c>``), so a new limit or weight applies
within three cycles of the write, and the reset latency stays 2. Each budget
covers what lies outside the tile, and the tile keeps the rest of the cycle
after 25 ps of uncertainty.

.. list-table:: Tile ports
   :header-rows: 1
   :widths: 24 12 44 20

   * - Ports
     - Budget
     - Outside the tile
     - Left in the tile
   * - Every output, ``link_rx_flit``, ``link_tx_credit``
     - 650 ps
     - The row's wire to the next stage, or for a link the row's 355 ps plus
       295 ps of wire to the pin
     - 214 ps
   * - ``rowbus_rx``, ``rbcredit_rx``
     - 575 ps
     - The run from the row-bus or credit stage near the middle, up to
       about 400 um
     - 289 ps
   * - ``chan_rx_flit``
     - 600 ps
     - The run from the channel's in stage
     - 264 ps
   * - ``chan_tx_credit``
     - 525 ps
     - The run from the credit's in stage
     - 339 ps
   * - ``cfg_*``, ``rst_n``
     - 300 ps
     - The tile feed beside the west edge
     - 564 ps
   * - ``row_id``
     - 400 ps
     - The strap from the row's pins
     - 464 ps

At 0.7 to 0.9 ps/um the 400 um link run from tile 0 takes 280 to 360 ps of
its 295 ps, so the link path has at best 15 ps to spare and may miss by up
to 65 ps. The flat timing run across both levels checks these splits.

The row top's placed timing is open, see runs/. Its placements so far used
the tile views from before the tile registered ``link_tx_credit`` at its
pin. They still miss on the long runs to the end tiles, which carry the
links and their credits, the row bus and the channel credits. A few weights
from the register file to the far tile feeds and some channel out stages to
their pins miss as well.

Counter freeze ECO (version 1.1)
--------------------------------

Version 1.1 adds ``COUNT_CTRL`` and its ``FREEZE`` bit (Stord-XBAR
interface, section Counter freeze) as an ECO on the released row. The tile
and the 1.0 sources stay as they are. The change is confined to the register
file in the row top.

* Two decode registers beside the others, ``write_ctrl`` and ``read_ctrl``,
  set at edge q + 3 from a new address hit (0x00C).
* Eight copies of ``FREEZE``, one in each tile's counter group
  (``g_tile[c].freeze_q``), all written from ``write_ctrl`` and
  ``hold_wdata[0]`` at edge q + 4, the edge at which a counter write takes
  effect. A copy gates its two counters' flit from the next edge on, and a
  counter written while its copy is set takes the written value without the
  flit.
* One collect register, ``collect_ctrl``, which takes tile 0's copy at edge
  q + 4 for a read of ``COUNT_CTRL``, and the new ``ID`` value in bit 0 of
  the read data.

The eight copies are written on one edge from one decode register, so all
sixteen counters stop and start on the same edge. The RTL adds 11 flops and a
few gates, but every counter's next state changes, so an ECO that brings in
the changed registers' cones replaces the logic in front of all 512 counter
bits. The 1.0 layout has 2,369 logic cells and 1,704 buffers there. The cone
comparison of the two netlists (section ECO flow below) finds 1,247 changed
register cones and 4,440 gates to bring in, more than the counters alone,
because it compares structure and synthesis restructured some unchanged
logic.

Where the new cells go
~~~~~~~~~~~~~~~~~~~~~~

The register file's flops sit in the west-end fence (20.2 by 178.7 um), but
the counters' next-state logic lies at x 24 to 57 um, much of it in the
north strip over tile 0. The new cells are legalized among the locked cells
of the released database, next to the pins they connect, and do not join the
fence. The new flops become scan flops, hang on the nearest
leaf buffer of the core clock tree and are stitched into the nearest
row-top chain. The row top's chains all shift on ``scan_clk0`` (stagger
group 0) and hold at most 400 flops.

Freeze path budget
~~~~~~~~~~~~~~~~~~

The longest new path runs from ``write_ctrl`` to the farthest copy and is
then one gate in front of a counter's carry chain. At the measured 0.7 to
0.9 ps/um of row wire, a run of about 210 um across the fence and the
counters' logic takes at most 190 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
     - 1.0 slack of the paths it sits beside
   * - ``write_ctrl`` to each ``freeze_q``
     - 864 ps (period less 25 ps uncertainty), about 300 ps used
     - 157 ps (``hold_wdata`` to ``write_tile``)
   * - ``freeze_q`` to a counter bit
     - one AND gate, about 20 ps, added to the counter's path
     - 164 ps (worst counter bit)
   * - ``read_ctrl`` and ``freeze_q`` to ``collect_ctrl``
     - 864 ps, about 200 ps used
     - 157 ps

The ECO's repair may touch only its own cells and may not spend the 1.0
margins: setup +3.1 ps (func SS), hold +0.8 ps (shift FF) and +1.4 ps (func
FF), whose worst paths are scan inputs in the register file's own chains,
where the new flops are stitched. Every scan flop inverts, so a new flop
changes the polarity of the rest of its chain, and the chain description is
written again from the ECO's database. The new paths above
start with more than 100 ps to spare, so repair should have little to do
beyond hold on the new flops.

ECO flow and closure
~~~~~~~~~~~~~~~~~~~~

The cone comparison hashes each register's fan-in cone in both netlists and
proves the cones that hash differently equal or not by SAT (Yosys
equivalence between the two cones, cut at the same register outputs, block
pins and ports); only the cones not proved equal come in (514: the 512
counter bits, the read of ``COUNT_CTRL`` and the error flag), with the 11
new flops. Inside them, a net whose structure equals a released net's is
taken from the released layout, and so is a net of equal function: both
netlists' cone nets are simulated on the same random leaf values, and the
pairs of equal values are proved by the same SAT equivalence, again and
again on the pairs it proved, until a round proves all that it is given; a
second simulation on other values must agree with each proved pair.

The ECO stage reads the released row's final database and that edit. Each
new gate is seeded on the place of a released cone cell of its own register
group that the edit removes; the placer then spreads the new cells among the
locked start cells for wire length, at a bin density of 0.4 with a site of
padding, the legalizer puts them on sites and annealing shortens their
wires. The released gates belong to no fence and stand east of the register
file's fence; the new gates do the same, and the new flops join the register
file's fence. A cone's leaf is taken at the released repeater of its net
nearest the new cell. The dead cones go once nothing reads them. The new
flops hang on the nearest leaf of the core tree and join the nearest
register-file chain with room (never right after a synchronizer's stage).
Repair of setup and hold runs on placement and again on the global routes,
with every start cell and every net that no new cell touches held, by sizing
and buffering only (no logic rebuilt, no pins swapped). The route stage
takes the detailed wires off every signal net with a pin within 110 um east
of the fence in the north strip, or within 40 um of it elsewhere, routes
those nets globally anew with the changed nets, with half the global
capacity at tile 0's north-west corner, routes them in detail, frees held
nets that then break a slew or capacitance limit for the repair on
extracted wires, and calls the router again while its markers fall. A mend
stage on the routed database then runs one more repair round for the pins
over a slew or capacitance limit (whose routing mends markers too), moves
each new flop that stands more than 20 um from its leaf's driver to the
leaf of its clock with the nearest driver, gives the drivers of nets whose
pins the flow reads over 310 ps the SLVT flavour of their own cell (sign-
off's extraction reads slews up to 2.5% above the flow's), and calls the
router with its own seed while markers are left, each step kept only if it
does better; it lays fill, lifts the holds and writes the final database
and DEF; the GDS merges the tiles. Closure then needs the ECO's
sign-off with its frozen table, the project's checks on the ECO row, the
chain description and the hand-off views with their manifest. Since release
1.2 the row is laid out from RTL that holds the freeze, and the ECO's files
run only at the commit that the README names for release 1.1. Its route and
mend stages stop the router by a wall-time limit, so they do not repeat
exactly, and a later ECO must stop it by its own iteration or marker counts.

A net routed again is routed whole, so a long released net with one pin in
the route stage's area takes new tracks along its whole length, and nets
that the ECO does not touch then see other neighbours in extraction. In
1.1 three repeater nets that start in the area and run 55 to 66 um east
took 0.47 ps of func FF hold from a scan link beside them (record Release
1.1, section The func FF hold traced). A later ECO on this row should keep
the wires of such nets outside the area, or route again only their part
inside it, and judge the change on flat hold at FF before sign-off.
