Stord-XBAR design review
========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each row below is a fault shown with
its failing case. R1 to R8 are the findings on the plan, and C1 to C3 are
cases found later that changed the design. A finding is serious when the row
would deadlock, lose data or miss a target, and minor otherwise. The fixes
are in Stord-XBAR interface and Stord-XBAR plan.

The last column names what shows each fix. The ``+test`` runs of the row
testbench, with random seeds 1 to 3 besides them, pass in the sign-off bench
check at both levels. The protocol models pass under ``make model`` in about
3 minutes, and their old rule and full-depth limits with a withholding
consumer deadlock as expected. Checks marked planned or open have not passed
yet.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1, last-slot rule deadlocks
     - Column buffer X is full of VC1 flits waiting for a link VC1 owned by a
       packet in buffer Y, and Y is in the mirror state. The owner of link
       VC0 needs the last slot in X, which the first rule refused to both
       VCs, so four packets wait in a cycle. The same rule also left the last
       slot idle whenever both VCs held flits.
     - serious
     - A VC is refused the last free slot only while the other VC holds no
       slot in that buffer and is active there. The sender counts a slot
       from the flit's send to its credit.
     - ``model/credit.m`` with the two-buffer case, ``+test=both_vcs``
   * - R2, ``scan_en`` cannot be timed in capture
     - The four group edges lie 1.25 ns apart, so a 2 ns input budget from
       any one reference clock misses setup at some group by about 1.1 ns or
       misses hold at another.
     - serious
     - ``scan_en`` is registered once on ``scan_clk3`` by a non-scan flop
       qualified by ``test_mode``, every group sees a change at its next
       edge, and the port is timed against ``scan_clk3``.
     - Capture-mode timing at SS and FF: the tile passes in the whole
       sign-off run, where its ``scan_en`` input is budgeted 600 ps of the
       stagger; the final row passes capture-mode timing at SS and FF in
       its whole sign-off run (hold +1.7 ps at worst, runs/, Row passes with
       chain heads). Scan load-capture-unload simulation on the final
       netlists passes at both levels (``make scan_sim``). Flat timing in
       capture on the final row: setup met at SS and FF, hold -12.3 ps at
       FF on channel outputs whose budget counts from a tile's flop, which
       the flat design picks as the reference; between registers hold is
       +8.5 ps. Open for the flat reading of port budgets.
   * - R3, reset stated at the pin
     - ``rst_n`` reaches the tiles through registers, so a tile can still send
       a flit and a credit after the pin goes low. A flit sent in the first
       cycle after ``rst_n`` rises reaches an input port still in reset, is
       dropped, and leaks a credit for good.
     - serious
     - The interface states the reset latency k = 2 and defines the ports
       and the first cycle after reset against edges t + k and u + k. The
       integration notes tell every row and link partner to send nothing
       sampled before u + 2.
     - ``+test=resets`` (reset in mid-traffic, a flit and an APB access in
       the first accepted cycle, minimum lengths alone and together from a
       random start)
   * - R4, 0.9 unreachable with long packets
     - A packet of 16 flits or more blocks its input VC until it owns the
       output, because only about 14 flits fit on one path. The output rate
       then saturates at about 0.76 to 0.82.
     - serious
     - The workload is defined with uniform destinations over 64 ports, a
       random VC per packet and lengths of 1 to 4 flits. Long packets are
       measured and reported, not held to 0.9.
     - ``+test=workload`` (``output_link_rate_min`` 0.991, goal at least
       0.9), ``+test=long_packets`` (0.944)
   * - R5, ``COL_DEPTH`` chosen to match an instance count
     - A tile slightly over 26,000 instances at depth 8 moves the depth to
       7, where one VC from a far row no longer streams at full rate. A tile
       well under moves it to 12, which needs about 18 chains a tile instead
       of 16.
     - serious
     - None to the rule, because the depth is the lever on size and any
       value from 6 to 12 is accepted. Depth 10 came nearest. At its reset
       limit one VC from a far row streams at full rate, and a tile needs
       17 chains.
     - Tile trial placements and the choice of COL_DEPTH (runs/),
       ``+test=stream``
   * - R6, port budgets charged with insertion delay
     - Counted from the ``clk`` pin, 275 to 450 ps of insertion delay makes
       every ``chan_tx`` and ``link_tx`` output miss by 40 to 250 ps, and
       every input needs 140 to 225 ps of hold padding.
     - serious
     - Budgets count from the mean clock arrival at the port registers. The
       links stay unretimed.
     - Sign-off ``sdc``, ``clocks`` and ``slack`` in func at SS and FF: the
       tile passes with budgets from the tree's mean arrival, and so does
       the final row (setup +0.27 ps, runs/, Row passes with chain heads).
       Flat timing in func on the final row: setup +12.8 ps (SS), hold
       -3.8 ps (FF) at channel inputs whose budget counts from a tile's
       flop; open for the flat reading of port budgets.
   * - R7, an 84 um tile is too small
     - 84 x 84 um at 52% gives 3,669 um2, which leaves 0.074 um2 a cell
       after the scan flops, less than the muxes that the tile is made of.
     - serious
     - The floorplan sizes the tile from its synthesized cell area at 52%,
       now 92.3 um square. The row length follows.
     - ``make check_utilization`` (52.4% after the scan swap, 59.5%
       routed), and the tile's whole sign-off run, which passes
   * - R8, a VC limit of 0
     - With VC1's limit at 0, a VC1 head waits forever, counts as active,
       and holds VC0 to 5/6 through that row buffer. A VC1 packet in
       progress keeps its ownership indefinitely.
     - minor
     - Limits accept 1 to the depth, and any other write completes with
       ``apb_pslverr`` and changes nothing. A VC at its limit is not active
       for the reservation rule.
     - ``+test=registers`` (writes 0 and depth + 1), ``+test=limits``
       (limit lowered in mid-traffic), ``model/subswitch.m``
   * - C1, one VC blocks the other for good
     - A link partner withholds VC0 credits until it receives a VC1 packet.
       VC0 flits fill a shared buffer while VC1 is idle, and the VC1 packet
       that would release them never gets a slot.
     - serious
     - The VC limits reset to the depth minus one, so a slot always remains
       for the other VC. Full depth stays programmable for single-VC
       streaming and gives up the guarantee.
     - ``model/credit.m`` with the withholding partner, ``+test=limits``,
       ``+test=stream`` (5/6, 7/8 and 1.0)
   * - C2, the throughput test misses a slow input side
     - The row testbench models the other seven rows at the spine, and they
       supply 7/8 of each output's traffic. The workload run therefore
       passes even if the row's own input side is too slow.
     - serious
     - An eight-row RTL switch run measures ``output_link_rate_min`` over
       all 64 links.
     - Eight-row switch run, ``make switch-sim`` (lowest link 0.837, mean
       0.908 over 3,000 cycles, below 0.9, open). Its probes put the loss on
       head-of-line blocking at the input VC queues, not on credits or
       arbitration.
   * - C3, capture one scan cycle late
     - The registered ``scan_en`` delays capture by one scan cycle, which
       neither the chain description nor the shift-only scan simulation
       shows. A tester that drops ``scan_en`` in the capture cycle itself
       shifts once more and captures during the unload.
     - serious
     - The chain description and the integration notes state that
       ``scan_en`` changes one scan cycle early and give the capture order
       0, 1, 2, 3. A load, capture and unload simulation runs on the final
       netlist.
     - Scan load-capture-unload simulation on the routed netlists of both
       levels (``make scan_sim``, passes; it fails when ``scan_en`` drops one
       cycle late)
