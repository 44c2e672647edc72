Stord-XBAR interface
====================

Stord-XBAR is one row of a 64-port crossbar built from eight rows of eight
tiles. Tile (r, c) owns input link c and output link c of row r. A flit that
enters tile (r, c) is broadcast on row r's bus, buffered in tile (r, c') of its
destination column, switched there onto the column channel toward its
destination row r', and gathered by the output port of tile (r', c'). This
document states what is seen at the row's ports and registers. It is the
reference for the testbench and the reference model.

Flits
-----

Every link and column channel carries a 28-bit flit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 27
     - valid
     - The other fields are meaningful in this cycle.
   * - 26
     - head
     - First flit of a packet.
   * - 25
     - tail
     - Last flit of a packet. A one-flit packet has head and tail set.
   * - 24
     - vc
     - Virtual channel, 0 or 1.
   * - 23:0
     - data
     - Payload. In a head flit, bits 5:3 are the destination row and bits
       2:0 the destination column.

The payload and the VC of every flit, the head's included, are delivered
unchanged.

Ports
-----

All ports except the APB and scan ports are synchronous to ``clk``. The row
never knows its position from its layout, so ``row_id`` gives it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.125 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``.
   * - ``row_id``
     - in
     - 3
     - Row index r of this row in the switch, static.
   * - ``link_rx<c>_flit``
     - in
     - 28
     - Input link of tile c.
   * - ``link_rx<c>_credit``
     - out
     - 2
     - Credits of input link c, one bit per VC.
   * - ``link_tx<c>_flit``
     - out
     - 28
     - Output link of tile c.
   * - ``link_tx<c>_credit``
     - in
     - 2
     - Credits of output link c, one bit per VC.
   * - ``chan_tx<c>_<d>_flit``
     - out
     - 28
     - Column channel from tile c of this row toward row (r + d) mod 8,
       d = 1 to 7.
   * - ``chan_tx<c>_<d>_credit``
     - in
     - 2
     - Its credits.
   * - ``chan_rx<c>_<d>_flit``
     - in
     - 28
     - Column channel from tile c of row (r + d) mod 8 toward this row.
   * - ``chan_rx<c>_<d>_credit``
     - out
     - 2
     - Its credits.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, synchronous to ``pclk``.
   * - ``apb_*``
     - 
     - 
     - APB4 slave: ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``,
       ``pprot[2:0]``, ``pstrb[3:0]``, ``pwdata[31:0]``, ``prdata[31:0]``,
       ``pready``, ``pslverr``.
   * - ``test_mode``
     - in
     - 1
     - Selects the scan clocks for every register.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - Scan clocks of the four stagger groups.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 152 each
     - Scan chains. Both are qualified by ``test_mode``: with ``test_mode``
       low, ``scan_in`` is not read and ``scan_out`` is held low.

The spine joins ``chan_tx<c>_<d>`` of row r to ``chan_rx<c>_<8-d>`` of row
(r + d) mod 8. The channel from a tile to its own row (d = 0) stays inside the
tile.

Link and channel protocol
-------------------------

Flow control is per VC with credits. A credit is a one-cycle pulse on
``credit[vc]`` for each freed slot, and both VCs may pulse in one cycle. A
sender may send a flit on a VC only while it holds a credit for that VC, and
a flit consumes one credit. After reset every sender holds as many credits as
the receiver has slots.

.. list-table::
   :header-rows: 1

   * - Interface
     - Receiver's slots
     - Credits after reset
   * - ``link_rx<c>`` (this row receives)
     - 16 per VC, separate storage
     - The link partner starts with 16 per VC.
   * - ``link_tx<c>`` (this row sends)
     - 16 per VC at the partner
     - The row starts with 16 per VC.
   * - ``chan_rx<c>_<d>`` (this row receives)
     - ``COL_DEPTH`` = 10, shared by both VCs
     - The far row's sender starts with 10 and applies the reservation rule.
   * - ``chan_tx<c>_<d>`` (this row sends)
     - 10 shared at the far row
     - The row starts with 10 and applies the reservation rule.

Packets are wormhole. Flits of one packet stay in order, packets on one VC
never interleave on a link or channel, and packets of the two VCs may
interleave flit by flit. A flit with ``valid`` low carries nothing, and its
other bits are ignored. The link partner must follow the same rules on
``link_rx``. A packet enters at ``link_rx<c>`` and leaves at the
``link_tx`` of its destination column, either in this row or in row
(destination row) through one column channel pair.

Flits from one input link on one VC to one output link leave in the order in
which they entered. Packets from different inputs to one output may leave in
any order. A flit that is not delivered is a fault, and so is a flit
delivered twice or to another port.

Pipeline and latency
--------------------

The tables count clock edges from the edge that samples the flit at the input
pin (edge 1). Without contention the latencies below are exact.

.. list-table::
   :header-rows: 1

   * - Path
     - Edges
     - Cycles
   * - ``link_rx`` pin to ``chan_tx`` pin
     - link register, queue, row-bus register, row-bus stage, row buffer,
       column output register, out stage
     - 7
   * - ``chan_rx`` pin to ``link_tx`` pin
     - in stage, column buffer, link register
     - 3
   * - ``link_rx`` pin to ``link_tx`` pin in one row
     - link register, queue, row-bus register, row-bus stage, row buffer,
       column output register, column buffer, link register
     - 8

A flit sampled at ``link_rx`` by edge n appears at ``chan_tx`` after edge
n + 6 and is seen by the far row at edge n + 7. Credits are returned as slots
free.

.. list-table::
   :header-rows: 1

   * - Credit
     - Pulses
   * - ``link_rx<c>_credit``
     - on the pin in the cycle after the edge at which the row-bus register
       takes the flit, so that without contention a flit sampled at edge n
       has its credit sampled by the partner at edge n + 3
   * - ``chan_rx<c>_<d>_credit``
     - two cycles after the flit leaves its column buffer onto the link
       (tile credit register, then the credit out stage at the pin)
   * - ``link_tx<c>_credit`` (received)
     - registered at the tile's pin, so a pulse that the row samples at edge
       y can first be used by a flit that the partner samples at edge y + 3
   * - row-buffer and column-buffer credits inside the row
     - as in the credit loops of the plan (6 and 8 cycles)

A single VC streams one flit a cycle through a shared buffer only when its
limit is at least the length of the buffer's credit loop: 6 cycles for a row
buffer and 8 for a column buffer fed from another row (4 for the tile's own
row, d = 0). At the reset limits (depth minus one) one VC alone therefore
streams at 5/6 of a flit per cycle through a row buffer, and at the full rate
through a column buffer, whose 10 slots leave 9 to one VC.

Switching and arbitration
-------------------------

The input port of tile i decodes each head's destination column c' and row
offset d = (destination row - ``row_id``) mod 8, and sends the packet's flits
over the row bus to row buffer i of tile c'. Each tile keeps one 6-flit row
buffer for every input of its row. Its subswitch switches each row buffer's
flits to column output d, which drives ``chan_tx<c'>_<d>``, or, for d = 0,
the tile's own column buffer 0. The output port of tile c' holds one column
buffer for every row offset and sends their flits onto ``link_tx<c'>``.

Ownership
  A VC of a column output, or of an output link, is owned by one buffer from
  the grant of a head to the grant of its tail. A head is granted only while
  that VC is free, and a body or tail flit only by the output that its VC's
  packet owns. The input port sends one VC's packet to one row buffer from
  head to tail.

Offer
  Each shared buffer (row buffer or column buffer) offers one flit a cycle,
  the oldest flit of one VC. A VC can be offered when its oldest flit is
  allowed to go (ownership, and credits under the reservation rule). When
  both VCs can be offered, the buffer offers the VC that its pointer names,
  VC 0 after reset. The pointer moves only on a grant, to the VC other than
  the one that went, and stays where it is after an offer that lost
  arbitration. The input port keeps a pointer between its two queues by the
  same rule, moved by each send. For example, if after a reset one credit
  returns to each VC in the same cycle, in each of four rounds, both VCs can
  go in the first cycle of a round and one alone in the second, and the VCs
  leave in the order 01 01 01 01.

Weighted round robin
  Each column output arbitrates among the row buffers that offer it a flit,
  and each output port among its column buffers. Each requester j has a
  weight w(j) from 1 to 15. The arbiter keeps a pointer p and a count n, both
  0 after reset. The grant goes to the first requester at or after p in
  cyclic order. If the winner is p, n increases by one, and when n reaches
  w(p) the pointer moves to p + 1 and n returns to 0. If the winner is
  another requester w, the pointer moves to w with n = 1, or to w + 1 with
  n = 0 if w(w) is 1. With every weight at 1 (the reset value) this is plain
  round robin. Each requester that stays ready receives a share of grants in
  proportion to its weight, within one grant per round.

Reservation rule and VC limits
------------------------------

Row buffers (6 slots) and column buffers (10 slots) are shared by both VCs, so
the sender keeps two rules. For each downstream buffer and VC it counts the
slots held, from the flit's send until its credit returns, and
free = depth - held(0) - held(1). VC v may send only when all hold:

1. free > 0;
2. held(v) < limit(v), the programmed VC limit;
3. not (free = 1, held(other) = 0, and the other VC is active at this
   buffer). The other VC is active when it has a packet in progress to the
   buffer or a flit waiting for it at the sender, and it is below its own
   limit.

The limits reset to the depth minus one (5 for row buffers, 9 for column
buffers). A slot then always remains for the other VC, so a VC whose progress
depends on the other VC (requests on one, replies on the other) cannot be
blocked by it. The full depth can be programmed for single-VC streaming at
full rate through a row buffer. That gives up the guarantee: a link partner that withholds one
VC's credits until it receives a packet on the other VC can then hang the
switch, and the protocol model shows the case. An earlier form of rule 3
refused the last slot whenever the other VC held flits, and two buffers
feeding one output could then wait on each other for good (design review,
finding R1). With the limits at full depth, rule 3 as stated keeps that case
live. At the reset limits rule 2 already leaves the slot.

A limit lowered below the slots a VC holds stops that VC until enough
credits return. Flits already sent are not affected. A packet in progress
waits in the same way and keeps its ownership.

Registers
---------

The registers sit in the ``clk`` domain and are reached through the APB4
slave. Addresses are byte addresses of 32-bit words, ``paddr[1:0]`` is
ignored, and ``pprot`` is ignored. A write updates only the byte lanes whose
``pstrb`` bit is set, and the range checks apply to the merged value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5842_0102
     - Block identifier and version (release 1.2).
   * - 0x004
     - ``ROW``
     - RO
     - see contents
     - Bits 2:0 ``row_id``, bits 11:8 row buffer depth (6), bits 19:16
       ``COL_DEPTH`` (10).
   * - 0x008
     - ``VC_LIMIT``
     - RW
     - 0x0000_9955
     - Bits 2:0 and 6:4 the row-buffer limits of VC 0 and VC 1 (1 to 6),
       bits 11:8 and 15:12 the column-buffer limits of VC 0 and VC 1 (1 to
       ``COL_DEPTH``). The limits apply to every sender of the row.
   * - 0x00C
     - ``COUNT_CTRL``
     - RW
     - 0x0000_0000
     - Bit 0 ``FREEZE``: while 1, every flit counter keeps its value. Bits
       31:1 read 0. From version 1.1.
   * - 0x100 + 0x20 c
     - ``SUB_WEIGHT<c>``
     - RW
     - 0x1111_1111
     - Tile c's column-output weights, row buffer i in bits 4i+3:4i (1 to
       15). All eight column outputs of the tile use them.
   * - 0x104 + 0x20 c
     - ``OUT_WEIGHT<c>``
     - RW
     - 0x1111_1111
     - Tile c's output-port weights, column buffer d in bits 4d+3:4d (1 to
       15).
   * - 0x108 + 0x20 c
     - ``RX_COUNT<c>``
     - RW
     - 0
     - Flits accepted on ``link_rx<c>``, wrapping at 2^32.
   * - 0x10C + 0x20 c
     - ``TX_COUNT<c>``
     - RW
     - 0
     - Flits sent on ``link_tx<c>``, wrapping at 2^32.

Unused bits read 0 and ignore writes. A transfer completes with
``apb_pslverr`` and changes nothing when it reads or writes an unmapped
address, writes a read-only register, writes a limit outside its range or a
weight of 0, or meets the core in reset. A read with an error returns 0.

A flit sampled at ``link_rx<c>`` at edge n is counted at edge n + 1, and a
flit that the row drives onto ``link_tx<c>`` after edge m (sampled by the
partner at m + 1) is counted at edge m + 2, because each link's flit is
registered between the pins and the counters. A write to a counter that
takes effect at the edge at which a flit is counted leaves the written value
plus one, so no flit goes uncounted. A new limit or
weight applies within three cycles after the write. An arbiter's pointer and count
are kept, and a count at or above a new weight moves the pointer at the next
grant.

An APB transfer takes the setup phase, then wait states with ``apb_pready``
low while the access crosses into the ``clk`` domain through a four-phase
request and acknowledge, then one access cycle with ``apb_pready`` high.
Accesses are performed in the order of the transfers.

The request rises at a ``pclk`` edge. In every transfer that completes
normally, it rises four ``pclk`` edges before the edge that samples
``apb_pready`` high. Let edge q be the first ``clk`` edge that samples the
request high. The access is captured at edge q + 2 and decoded at edge
q + 3, and a write takes effect at edge q + 4. A read takes each tile's
registers as they stand after edge q + 3 into a register of that tile's own
at edge q + 4, and collects these into the read data at edge q + 5, when the
acknowledge rises. A counter read therefore includes every flit counted up
to edge q + 3. The read data are gathered in these two steps so that the OR
across the eight tiles has a ``clk`` cycle to itself.

Edge q comes at most one ``clk`` cycle after the request rises, so the
acknowledge rises at most 5.4 ns after it, within the ``pclk`` cycle that
follows the setup phase. The length of a transfer is therefore set on the
``pclk`` side.

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``pclk`` cycles
   * - Core out of reset, setup phase after at least one idle cycle, or in
       the first cycle after ``presetn`` is sampled high
     - 5
   * - Core out of reset, setup phase directly after the access cycle of the
       previous transfer
     - 6
   * - Core in reset for the whole transfer, completed with ``apb_pslverr``
     - 5
   * - Core seen entering or leaving reset during the transfer
     - 5 to 8

A transfer of 5 cycles takes the setup phase, the cycle in which the ``clk``
side raises the acknowledge, two cycles through the synchronizer into
``pclk``, and the access cycle. The request falls at the start of the access cycle and the
acknowledge follows it within three ``clk`` cycles, but the APB front end sees
it low only at the second ``pclk`` edge after the access cycle. A setup phase
that follows at once therefore waits one cycle more. While the front end sees
the core in reset it holds the request back, and it fails the transfer at the
end of its fourth cycle, so that a failed transfer takes 5 cycles like the
shortest normal one. When it sees the core leave reset before then, the
request rises up to three cycles late and the transfer takes up to 8 cycles,
and so does a transfer whose core enters reset after its request has risen.
A transfer that the core reset meets after its request has risen completes
with the response that its acknowledge gave when the front end sees the
acknowledge before the reset, and with ``apb_pslverr`` otherwise. An illegal access therefore completes with
``apb_pslverr`` wherever the reset falls.

Counter freeze
--------------

From version 1.1 the sixteen flit counters can be frozen, so that firmware
reads all of them as they stood at one instant. Firmware writes
``COUNT_CTRL`` with ``FREEZE`` set, reads the counters one transfer at a
time, and writes ``FREEZE`` back to 0. A counter counts a flit at a ``clk``
edge when it adds that flit to its value at that edge.

A write of ``COUNT_CTRL`` takes effect at edge q + 4 like any other write.
When it sets ``FREEZE``, every counter still counts at edge q + 4 and counts
nothing from edge q + 5 on. When a later write clears ``FREEZE`` at its own
edge q' + 4, every counter still holds at that edge and counts again from
edge q' + 5. The flits that the sixteen counters would have counted at edges
q + 5 to q' + 4 inclusive are never counted: at the pins these are the flits
sampled at ``link_rx<c>`` at edges q + 4 to q' + 3, and the flits driven onto
``link_tx<c>`` after edges q + 3 to q' + 2. Every counter read whose
transfer follows the freezing write therefore returns the counter's value
after edge q + 4, until a write sets it or ``FREEZE`` is cleared.

A counter written while ``FREEZE`` is 1 takes the written value exactly at
its edge q + 4 (no flit is added) and keeps it until ``FREEZE`` is cleared.
A write of ``COUNT_CTRL`` with ``pstrb[0]`` low leaves ``FREEZE`` as it is.
A read of ``COUNT_CTRL`` returns ``FREEZE`` as it stands after its edge
q + 3. A counter frozen at 0xFFFF_FFFF keeps that value and wraps to 0 at
the first flit it counts after ``FREEZE`` is cleared.

``FREEZE`` is a register of the ``clk`` domain. The core reset clears it
like every other register, and a reset of the APB side alone (``presetn``)
leaves it as it is. A core reset between two counter reads therefore clears
the counters and unfreezes them. Firmware that needs to know that its set is
whole reads ``COUNT_CTRL`` after the last counter read and discards the set
if ``FREEZE`` reads 0 or any of the transfers completed with
``apb_pslverr``.

Resets
------

Every register of the ``clk`` domain is reset synchronously through a fixed
pipeline of two registers from ``rst_n``, the reset latency k = 2. Let edge t
be the first ``clk`` edge that samples ``rst_n`` low, and edge u the first
that samples it high again.

* From edge t + k until edge u + k no flit is accepted on a link or channel,
  no credit is returned, and every ``valid`` and ``credit`` output is low.
  Flits inside the row are lost, and every credit counter returns to the
  receiver's depth.
* The first flit accepted after reset is the one sampled at edge u + k. The
  link partners and the other rows must see ``rst_n`` rise on the same edge
  and must present nothing that is sampled before edge u + k.
* The registers return to their reset values. While the core is in reset,
  an APB transfer completes with ``apb_pslverr`` and changes nothing.
  Transfers whose setup phase starts more than 4 ``pclk`` cycles after edge
  u + k complete normally. A transfer that starts earlier completes either
  normally or with ``apb_pslverr``, never hangs, and has taken effect exactly
  when it completes without error.
* ``rst_n`` must stay low for at least 64 ``clk`` cycles. This covers the
  reset pipeline and lets the APB side see the core in reset and close its
  handshake.

``presetn`` resets only the APB front end. It aborts a transfer in progress
without a response, leaves the registers and the traffic untouched, and
leaves the handshake idle. An aborted write may or may not have taken effect.
``presetn`` must stay low for at least 2 ``pclk`` cycles. While it is low
``apb_pready`` and ``apb_pslverr`` are low. A transfer may start in the first
``pclk`` cycle after ``presetn`` is sampled high. Both resets may be asserted
together, in any order and from any state.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``pclk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``, 200 MHz, rising 1.25 ns apart
   * - capture
     - 1
     - 0 for one cycle
     - as in shift

Stagger group 0 holds the row top and tiles 0 and 1, group 1 tiles 2 and 3,
group 2 tiles 4 and 5, and group 3 tiles 6 and 7. In test mode ``pclk``
logic runs on ``scan_clk0`` as well. Every chain stays inside one group.

The ``scan_en`` port is registered on the rising edge of ``scan_clk3`` and
only then reaches the chains. A change of ``scan_en`` sampled at a
``scan_clk3`` edge is seen by groups 0, 1 and 2 at their next edges and by
group 3 at the ``scan_clk3`` edge after that, so capture happens group by
group in the order 0, 1, 2, 3. To capture once, the tester drives
``scan_en`` low so that exactly one ``scan_clk3`` edge samples it low, one
scan cycle before the capture pulses, and high again for the unload. The
chain description gives each chain's group and the capture order.
