Stord-XBAR design review
========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each row below is a fault shown with
its failing case. R1 to R8 are the findings on the plan, C1 to C3 are
cases found later that changed the design, and P1 to P12 (below) are the
findings on a change that was not adopted, and F1 to F10 (at the end) those
on the counter freeze ECO. A finding is serious when the row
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
     - Eight-row switch run, ``make switch-sim``. Over a 3,000-cycle window
       it read 0.837 at the lowest link (mean 0.908), which mixes the
       window's sampling with the switch's own loss. Pooled over eight seeds
       of 50,000 cycles the lowest link sustains 0.9015 and the mean 0.9086
       (closed, with a margin of about 0.009; runs/, Switch sustained
       rate). Its probes put the remaining loss on head-of-line blocking at
       the input VC queues, not on credits or arbitration.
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

Passing in the input queues
---------------------------

A third change for the throughput miss was reviewed before any RTL was
written. Each VC queue of the input port would send its oldest flit whose
row buffer accepts it, from anywhere in its 16 slots, with the order kept
per input, VC and destination column, and the row buffers would drop their
stored row offset to pay for part of the area. The proposal was checked
against the requirements and the sections that it changed, and nothing else:
Stord-XBAR plan, sections Tiles and units, Pipeline and credit loops and
Throughput, and Stord-XBAR interface, sections Link and channel protocol
and Switching and arbitration. Rule 3 of the reservation rule was not in
that package.

Nothing was synthesized, placed or simulated for the review. The findings
on timing (P4) and area (P7) are estimates worked from the proposal's own
figures, taking the average logic cell as 0.096 um2 (the tile's 4,228.5 um2
less 6,562 flops at 0.36 um2, over 26,000 instances less those flops) and
42.8 ps a cell level (the tile's worst synthesized path, 727.8 ps over 17
cells). A blocking finding stops adoption on its own, a major one must be
settled before RTL, and a minor one is a fault in the text.

.. list-table::
   :header-rows: 1
   :widths: 14 40 9 37

   * - Finding
     - Concern
     - Severity
     - Would be settled by
   * - P1, order needs one allowance per column
     - The pick keeps the order per VC and column only if the credit rule
       and rule 3 give the same answer for every flit of one VC and column.
       If rule 3 lets a body flit take a slot that its own head may not, the
       body flit leaves first and the packet breaks.
     - major
     - The message model with rule 3 and the row-bus order invariant (one
       input, two VCs, two columns, a two-slot row buffer, packets of one
       and two flits), and an RTL assertion that no sent flit has an older
       valid flit of its VC and column.
   * - P2, the row-bus invariant checks order only
     - A queue that never passes meets it, and so does the round-robin pick
       that the proposal itself rejected, so the rule that sets the rate
       (the oldest allowed flit wins) is checked nowhere. Random payloads
       repeat, so the model needs a ghost sequence number per input, VC and
       column. Whether a flit in the link register makes a VC active is
       left open.
     - major
     - The model with three invariants (order, choice of the oldest allowed
       slot, activity) and its deadlock check, and a model mutant with the
       round-robin pick that fails the choice invariant.
   * - P3, rule 3 changed without its text or a deadlock argument
     - With passing a VC is active at up to eight row buffers at once. At
       10.5 flits a VC queue, a given column holds a flit of a given VC
       about 75% of the time, so the other VC is held back at most row
       buffers. With the row-buffer limit programmed to 6, freedom from
       deadlock would rest on rule 3 alone.
     - major
     - The changed text of Stord-XBAR interface, section Reservation rule
       and VC limits, and the model with two inputs, one column output,
       two VCs and a two-slot row buffer, at the reset limits and at full
       depth, run to its deadlock check.
   * - P4, the select path is under-counted
     - The send must know the picked column before it updates that
       column's credit and VC counts (the path that ends at ``held_total``).
       The credit lookup per slot, the age compare over 15 slots, the
       one-hot select of the column tag and the decode add about six cell
       levels, not one. At 42.8 ps a level that is about 250 ps against
       +126.0 ps of slack, about -125 ps at SS with ideal wires. The
       row-bus path is longer still. A register in the pick makes the
       row-buffer loop 7 cycles and holds one VC at one row buffer to
       6/7 = 0.86.
     - blocking
     - Synthesis of the input port with the pick at SS under the present
       constraints, then the placed tile, with the paths from the credit
       register to ``held_total`` and to the row-bus register and from the
       link register to the slot write.
   * - P5, queue description inconsistent
     - The behaviour gives each slot a row-offset tag and the cost table
       counts none (96 flops if kept). The write side needs a column register per VC for
       body flits, which is not counted, and the unit table's list per
       column and the age matrix are two different structures.
     - minor
     - One description of the queue, synthesized as in P4.
   * - P6, the row-buffer change is separate
     - Dropping the stored offset does not depend on passing. A body flit
       whose head has left the buffer needs a column register per VC (48
       flops, a third of the saving), the 2:1 choice adds about 43 ps
       before the allocation path (+20 ps after placement), and
       ``row_id + d`` is a timed path from a port.
     - major
     - The placed tile's next-oldest and allocation paths with the change,
       and a bench case at every offset d in which a head leaves the row
       buffer before its body flit arrives.
   * - P7, the area does not fit the outline
     - Tile utilization of 52% is a requirement, so only a larger die is
       open, and it moves every spine pin and lengthens the one-cycle
       row-bus and credit wires. Counting the named logic gives about 1,570
       cells (about 145 um2, against 60 um2 in the proposal). With the
       flops of the proposal and of P5 and P6 the cell area comes to about
       4,461 um2, against the 4,254 um2 that the 8,600 um2 die allows at
       52%. The die would grow to about 95 x 95 um (9,040 um2), or the
       present core would be 54.5% full.
     - blocking
     - Synthesis of the tile with the change and area by module, and a
       floorplan at 52% with the row-bus and credit paths timed after
       placement.
   * - P8, the scoreboard cannot see the rule
     - The scoreboard keeps the expected flits per output, VC and input, so
       a queue with passing off, or with the round-robin pick, passes it,
       and mutants of the pick that keep the order per column survive.
     - major
     - Assertions for the choice of P2, for credits plus occupied slots
       equal to 16 and for no write into an occupied slot; a directed case
       with one column stalled and packets to the seven others behind it;
       coverage of a pass at every distance from 1 to 15 slots; a reset in
       mid-traffic with slots out of order and a four-state run; a mutant
       run over the pick, the column lookup and the age update with every
       mutant killed.
   * - P9, no shown gain on the lowest link
     - On the proposal's own reading the lowest link would be 0.899. Over
       10,000 cycles it read 0.859 with passing and 0.862 without, 0.013
       below what the workload's spread predicts for the proposal, which
       hints that passing leaves some outputs worse off. The 3,000-cycle
       and 10,000-cycle figures also came from different seeds.
     - blocking
     - The sustained switch run of the present design and of the proposal
       (and of ``COL_DEPTH`` = 12, alone and with the proposal) on the same
       seeds, at least three seeds of 50,000 cycles, with the lowest link
       per seed and pooled.
   * - P10, the gain does not pay for the cost
     - About +0.008 on the mean and nothing shown on the lowest link, for
       3 to 5% of the tile's cell area, a larger die, a select path that
       may not close and a weaker order at the ports. The row buffer's
       reset VC limit of 5 against its 6-cycle loop holds one VC to 5/6,
       and heads waited for that limit in 5.7% of their cycles, so a run
       with the limit programmed to 6 costs no area and should come first.
     - major
     - The runs of P9, plus the sustained run with the row-buffer VC limit
       at 6 and the model of P3 at that limit.
   * - P11, sustained rate not defined
     - Every figure was the lowest of 64 links over a short window, which
       measures the workload's spread as much as the switch.
     - minor
     - Warm-up, length, seeds and pooling fixed for the switch run, and the
       run of P9 made to that definition.
   * - P12, single-flit packets and the in-progress state
     - When the in-progress flag and offset of a VC and column are set and
       cleared is not written, nor what a single-flit packet does to them,
       nor how a row buffer knows a body flit as its own once flits of one
       VC for different columns interleave on the row bus.
     - minor
     - The rule written out (set by a head that is not a tail, cleared by a
       tail), and bench cases of single-flit packets interleaved with
       longer packets of the same VC to other columns.

The verdict was not to adopt the change on present evidence, with P4, P7
and P9 blocking.

Since the review, the part of P9 that needs no RTL was run. The behavioural
prototype of the input port ran in the eight-row switch bench on the method
that now measures the design (``make switch-sim``, a 1,000-cycle warm-up
and 50,000 cycles a seed, each link pooled over the seeds).

.. list-table::
   :header-rows: 1

   * - Seeds 1 to 6, 50,000 cycles each
     - Lowest link, per seed
     - Mean, per seed
     - Lowest link, pooled
     - Mean, pooled
   * - Present RTL
     - 0.8899 to 0.8913
     - 0.9056 to 0.9112
     - 0.9010
     - 0.9091
   * - Prototype with passing
     - 0.8643 to 0.8869
     - 0.8829 to 0.9090
     - 0.8941
     - 0.8987

Passing lowered the lowest link in every seed and the mean in five of six,
so P9's hint that passing leaves outputs worse off held, and the pooled
lowest link fell under 0.9. The prototype picks by sequence numbers on the
same credit state and activity rule as the proposal, but it is not RTL, so
these remain estimates.

The change was not adopted. The prototype sustains a lower rate than the
RTL, the area does not fit the die at 52%, and the select path is estimated
at about -125 ps at SS. Neither the RTL nor the message model was
changed. The ordering rule would have gone into ``model/credit.m`` before
any RTL, and it was not written. P1 to P12 are closed with the proposal.
Of their settling runs only the prototype's sustained run was made. The
sustained runs with ``COL_DEPTH`` = 12 and with the row-buffer VC limit at
6 (P9, P10) were not.

Counter freeze ECO
------------------

Version 1.1 adds ``COUNT_CTRL`` with its ``FREEZE`` bit as an ECO on the
released row. Before any RTL of the change was written, the request of chip
integration was checked against Stord-XBAR interface (sections Registers,
Counter freeze and Resets) and Stord-XBAR plan (sections Counter freeze ECO
(version 1.1), Floorplan and Timing budgets), and all three against the 1.0
register file and the release run's final row.

The cases were worked edge by edge on the 1.0 pipeline. Edge q is the first
``clk`` edge at which the first stage of the request synchronizer samples
the request high. ``request_sync`` is high after edge q + 1, the access is
captured into ``hold_*`` at q + 2, decoded into ``read_*`` and ``write_*``
at q + 3 and performed at q + 4, and the acknowledge rises with the read
data at q + 5. The link valids reach the counters through the registers
``rx_flit`` and ``tx_flit`` of the row top, which sample the pins at their
tiles. Placement figures were read from the final DEF and netlist of the
release run, and slacks from its sign-off timing reports. Nothing was
synthesized, placed or simulated for this review. A major finding must be
settled before the RTL patch, and a minor one is a fault in the text or a
missing test. The fixes are proposals, and none is in the interface or the
plan yet.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 28 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1, uncounted flits given in counter edges only
     - A flit sampled at ``link_rx<c>`` at edge n is added at edge n + 1,
       and a flit that the tile drives onto ``link_tx<c>`` after edge m
       (sampled by the partner at m + 1) is added at m + 2, because
       ``rx_flit`` and ``tx_flit`` sit between the pins and the counters.
       With q = 100 and q' = 300, the RX flit sampled at edge 104 is added
       at 105 and dropped, and the one sampled at 304 is counted. The
       section Registers says that a counter counts a flit in the cycle in
       which it is sampled at the pin, so a testbench built from the
       specification counts the flit of edge 104 and drops the one of 304,
       and for ``link_tx`` it has no rule at all. The section Counter
       freeze never says which flits at the pins go uncounted, which the
       request asks for.
     - major
     - Registers states the offsets above in place of the present
       sentence, and the plus-one rule names the RX flit sampled at edge
       q + 3 and the TX flit driven after edge q + 2. Counter freeze adds
       that the flits sampled at ``link_rx<c>`` at edges q + 4 to q' + 3,
       and the flits driven onto ``link_tx<c>`` after edges q + 3 to
       q' + 2, are never counted. The RTL stays as it is.
     - ``+test=freeze`` (run: it passes on the patched RTL in the ECO
       sign-off's bench and in ``make eco_freeze_asserts``, with 133
       counter reads judged exactly against the pin events by these
       offsets and none against a range of edges); the mutants that stop
       the counters one edge early and one edge late at both ends fail it
       (``make eco_freeze_mutants``, run, see F7)
   * - F2, the plan's decode leaves out the strobe, the error term and the
       resets
     - The plan writes the copies from ``write_ctrl`` and
       ``hold_wdata[0]``. Unless ``write_ctrl`` carries ``hold_strb[0]``, a
       write of 0x0000_0000 with ``pstrb`` = 0b1110 clears ``FREEZE``,
       which the specification forbids. The 1.0 error term maps only
       ``hit_id``, ``hit_row``, ``hit_vc`` and ``hit_tile``, so without the
       new hit every access of 0x00C still completes with ``apb_pslverr``.
       No reset is given for the copies, ``write_ctrl`` or ``read_ctrl``.
       A copy without one leaves its counters unknown after reset in the
       four-state run, which checks control outputs only and would not see
       it. The sentence on ``collect_ctrl`` also runs the ID change into
       the collect register.
     - major
     - The plan gives ``write_ctrl`` = ``decode_valid & hold_write &
       hit_ctrl & hold_strb[0]`` and ``read_ctrl`` = ``decode_valid &
       ~hold_write & hit_ctrl``, adds ``hit_ctrl`` to the mapped addresses
       of the error term, and resets ``write_ctrl``, ``read_ctrl`` and every
       copy of ``FREEZE`` from the core reset like ``write_vc``. The ID change
       (bit 0 of ``ID_VALUE`` from 0 to 1) is listed as an item of its own.
     - ``+test=freeze`` (run, passes) opens with writes of ``COUNT_CTRL``
       under ``pstrb`` 0b1111, 0b1110, 0b0000 and 0b0001 with bits 31:1
       set, each read back without an error and with bits 31:1 at 0, and
       reads ``COUNT_CTRL`` in the first cycle after a core reset (0) and
       every counter after it. ``make eco_freeze_mutants`` (run): a
       ``write_ctrl`` without ``hold_strb[0]`` and tile 6's copy without a
       reset both fail the bench. ``make eco_reset_sim`` (run, passes)
       reads the ID (0x5842_0101), then ``COUNT_CTRL``, ``RX_COUNT0`` and
       ``TX_COUNT0`` as 0 after the core reset, and ``make
       eco_reset_sim_bad`` (run) sees it fail on a copy whose tile 0 copy
       of ``FREEZE``, the one that ``COUNT_CTRL`` reads, has no reset
       (``COUNT_CTRL`` reads 0000000X). With idle links a copy other than
       tile 0's gates no flit, so the reset simulation cannot see it
       unreset; the bench's ``copy_no_reset`` mutant covers that case
   * - F3, the ECO's size is stated twice and differently
     - The plan allows "11 new flops and a few hundred gates" and in the
       next sentence replaces the logic in front of all 512 counter bits,
       about 2,000 cells. In the release row those cones hold 2,369 logic
       cells and 1,704 buffers. The freeze changes only the flit term of
       each counter (``carry[0]`` becomes ``flit & ~FREEZE``), and
       each ``rx_flit[c]`` and ``tx_flit[c]`` feeds its own counter alone,
       so rebuilding the cones moves about 4,000 placed cells for a change
       of 16 nets.
     - major
     - The ECO inserts one gate on each of the 16 flit nets before their
       first branch and keeps every other cell of the cones. The plan
       states 16 gates beside the new flops, and the ECO netlist is proved
       equal to the 1.1 RTL.
     - Equivalence of the ECO row to the 1.1 RTL: sign-off's equiv (against
       the patched synthesis) and rtl pass on the final ECO row (runs/,
       Counter freeze ECO, closure runs). The cell difference by kind was
       not written; sign-off's frozen figures give 2,438 cells added and
       2,031 removed
   * - F4, the counters' logic lies outside the fence
     - The west-end fence of the release row is 20.2 by 178.7 um, not 30 by
       180 um. It holds the 512 counter flops, ``write_tile``,
       ``hold_wdata`` and the APB front end, 1,658 logic cells that fill
       12% of it. The counters' next-state logic is outside it: 95% of its
       cells lie between x = 23.7 and 56.9 um, mostly in the north strip
       over tile 0 (median y 167.7 um), with tile 0's counters' part in the
       south strip beside the fence. The flit nets come from ``rx_flit`` and ``tx_flit``, fenced in
       a 10 um square at 223 to 233 um in the south strip. So the new gates
       cannot both join the fence and sit next to the pins they drive, and
       the freeze path leaves the fence. The request's picture of counters
       beside the tiles along the row does not hold either, so the eight
       copies buy nothing.
     - major
     - One ``FREEZE`` register in the fence beside ``write_tile``, four new
       flops in all, or eight copies with the equality assertion of F7. Each
       flit gate is placed unfenced where its net enters the cone. The
       budget table is recomputed from these places: ``FREEZE`` to the
       farthest gate about 210 um (at most 190 ps at 0.9 ps/um), one gate
       on a counter endpoint whose worst slack is +164.1 ps, and
       ``collect_ctrl`` and ``collect_id`` as two new inputs of
       ``acknowledge_rdata[0]`` (+182.7 ps in 1.0).
     - The routed ECO row in func at SS (sign-off's slack, 54 of 54 items)
       and flat timing across both levels in all six sessions (``make
       eco_check_flat_timing``: func SS setup +4.0 ps), run on the final
       ECO row
   * - F5, hold and the margins per mode
     - The plan guards "setup +3.1 ps, hold +0.8 ps", which are the func SS
       setup and the shift and capture FF hold. The func FF hold is
       +1.4 ps, and its worst paths end at scan-in pins of the register
       file's own read registers (``tile_read``), the arcs that stitching
       new flops into a row-top chain adds. The budget table has no hold
       row. Each SDFH flop inverts, so an odd number of new flops in one
       chain flips that chain's polarity in the chain description.
     - minor
     - The plan states the bar per mode and corner (func SS setup +3.1 ps,
       func FF hold +1.4 ps, shift and capture FF hold +0.8 ps, no touched
       path below its 1.0 slack), adds a hold row for the new scan-in and
       data arcs, and spreads the new flops so that no chain passes 400.
     - Row sign-off with ``--release`` on the ECO database (run, see the
       README's Release 1.1), ``make scan_description_check
       HANDOFF_RELEASE=1.1`` after regeneration (passes). Flat timing on the
       final ECO row: func SS setup +4.0 ps, func FF hold +0.98 ps (1.0:
       +1.45 ps), shift FF hold +0.98 ps (1.0: +1.03 ps), the worst hold
       on ``weight_q[3]`` to ``tile_read[108]``, a path that the ECO does not
       touch; the 0.47 ps of func FF hold are spent against this finding's
       rule and stand open. Traced (``scripts/trace_hold_path.tcl``,
       ``scripts/spef_net_caps.py``): the path's clock and data wires are
       unchanged, and three repeater nets beside them, routed again by the
       ECO's route stage, changed their extracted capacitance. The release
       run of 1.1 (``make signoff`` at commit 687b2e0) gave SIGNOFF PASS at
       the tile, the 1.0 row and the ECO row. Release 1.2 lays the row out
       again from RTL: flat timing in its release run (commit 50d5227) reads
       func FF hold +2.8 ps and shift and capture FF hold +1.6 ps (record
       Release 1.2), so the bar is met there.
   * - F6, the ECO has no closure or hand-off plan
     - The plan keeps "the 1.0 sources as they are" while the register file
       changes, and names none of the runs that release a changed row: the
       equivalence of F3, the scan and reset simulations on the final
       netlist, the sign-off mutants, and the hand-off views. The GDS,
       netlists, SPEF and chain description in the hand-off all change, and
       the chip team balances and patterns against them.
     - major
     - The plan lists the 1.1 RTL as a new version of the register file and
       the runs above, with ``make handoff`` and its manifest reissued and
       the changed views named in the integration notes. The row's outline,
       pins and abstract do not change.
     - The runs listed: equiv, scan and reset simulations on the final
       netlist, sign-off's mutants, ``make handoff HANDOFF_RELEASE=1.1``
       with its manifest, integration notes section Release 1.1 (all run)
   * - F7, the testbench cannot tell the freeze edge
     - The 1.0 bench checks a counter against a range from two edges before
       its write's transfer to two edges after the read's, so mutants that
       keep the freeze one edge off survive: gating with ``write_ctrl``
       and ``hold_wdata[0]`` (stops at q + 4), gating at the D input of
       ``rx_flit`` and ``tx_flit`` (one edge late at both ends), and so do a
       copy other than tile 0's never written (a ``COUNT_CTRL`` read shows
       tile 0's copy only), ``pstrb[0]`` ignored, and a write while frozen
       that adds the flit. Edge q is inside the row, so a bench must take
       it from the request synchronizer.
     - major
     - A ``+test=freeze`` with a flit every cycle on every link in both
       directions, freezes and unfreezes with the ``pclk`` phase swept over
       one ``clk`` period so that q falls at every phase, q read from the
       synchronizer's first stage, and every counter checked exactly
       against the pin events by F1's offsets after the freeze, before the
       unfreeze and after it. It includes a write of 0xFFFF_FFFF while
       frozen with a flit on its edge (reads 0xFFFF_FFFF, not 0) and the
       ``pstrb`` cases. Assertions check that the copies are equal at every
       edge and that no counter changes while frozen except by a write.
     - ``+test=freeze`` (run, passes). ``make eco_freeze_mutants`` (run):
       the five mutants above, each with the register file's freeze
       assertions taken out so that only the bench can kill it, all fail
       the bench (stop at q + 4, gating one edge late at both ends, tile
       3's copy never written, ``pstrb[0]`` ignored, a write while frozen
       adding its flit), as does tile 6's copy without a reset; the same
       file without a mutant passes, and ``make eco_freeze_mutants_bad``
       sees the target fail on an equivalent change that survives. The
       late mutant delays the gate by one edge rather than moving it to
       the D inputs of ``rx_flit`` and ``tx_flit``, which gives the same
       counts. The bench takes edge q from the first ``clk`` edge after
       the ``pclk`` edge that samples the setup phase, not from the
       synchronizer's first stage, and the phase is not swept: it drifts,
       since the periods (10 ns and 0.8888 ns) have no short common
       multiple. The two assertions are in the
       patched register file (``freeze_copies_equal``,
       ``frozen_count_holds``), pass the bench's freeze test, and fail it on
       a copy with tile 3's ``FREEZE`` never written and on one with tile
       5's flits not gated (``make eco_freeze_asserts``, run)
   * - F8, the 1.0 bench contradicts version 1.1
     - ``+test=registers`` uses 0x00C as an unmapped address and expects
       ``apb_pslverr`` there, and the reference model and the four-state
       reset test expect ID 0x5842_0100. Both fail on a correct 1.1 row.
     - minor
     - The list of unmapped addresses takes 0x010 in place of 0x00C, and
       the model and the reset test expect 0x5842_0101.
     - ``+test=registers`` of the patched bench (run, passes) takes 0x010
       as its first unmapped address; the reference model and ``make
       eco_reset_sim`` (run, passes) expect ID 0x5842_0101. The 1.0 bench
       and ``make reset_sim`` keep 0x00C and 0x5842_0100 for the 1.0 row
   * - F9, firmware cannot see a broken set
     - A core reset of 64 ``clk`` cycles fits between two of the sixteen
       reads when firmware pauses. It clears ``FREEZE`` and the counters,
       the reads after it return running counts from 0 and none fails, so
       the set mixes two instants. A freezing write that ``presetn`` aborts
       may or may not have taken effect.
     - minor
     - Counter freeze gives the firmware's sequence: write ``FREEZE`` = 1,
       read ``COUNT_CTRL`` back as 1, read the sixteen counters, read
       ``COUNT_CTRL`` again and discard the set if it reads 0 or a read
       failed, then write ``FREEZE`` = 0. It also says that the core reset
       clears the counters with ``FREEZE``.
     - ``+test=freeze`` (run, passes): a core reset between two reads of
       a frozen set, after which ``COUNT_CTRL`` reads 0 in the first cycle
       and the counters run from 0, and a ``presetn`` in the second cycle
       of the freezing write, after which ``COUNT_CTRL`` tells whether it
       took effect and the set read is judged by that. The firmware
       sequence is in the interface (section Counter freeze)
   * - F10, the read path's reason does not match the layout
     - The section Registers reads each tile's registers into a register
       beside that tile because they lie along the whole row. In the
       release row all counters sit in the west-end fence, and the read
       registers and weights of tiles 1 to 7 sit in the north strip between
       69 and 387 um, tile 7's some 350 um from tile 7. The request's copy
       beside each tile was drawn from this text.
     - minor
     - The interface keeps the edges (read register at q + 4, read data at
       q + 5) and drops the placement, which the plan's floorplan gives.
     - Text only

The rest was found consistent. The interface's edges q + 2 to q + 5 match
the 1.0 register file. The plan's copy, written at q + 4 and gating from
the next edge, gives exactly the interface's rule: the counters count at
q + 4, hold from q + 5, still hold at q' + 4 and count from q' + 5. RX and
TX counters stop at the flits sampled at the pins up to edge q + 3, by the
partner for TX, so a frozen set is one instant at the pins.

The front end raises one request at a time, only after it sees the last
acknowledge low, and the ``clk`` side performs each access at q + 4 before
it acknowledges at q + 5. A counter write and a change of ``FREEZE``
therefore never take effect on the same edge, also after a ``presetn``
abort. A read right after the freezing write has its own edge q at least 50
``clk`` edges later and returns the value after edge q + 4 of the write.

At the wrap, with q = 100, a counter at 0xFFFF_FFFE with a flit every cycle
reads 0xFFFF_FFFF after edge 104, holds it to edge 304 and wraps to 0 at
305. The lane-wise carry of the 1.0 counter gives that, and the written
value without the flit, once its flit term is gated.

The core reset clears every copy and every counter on edge t + 2, the
first flit after it is sampled at u + 2 and added at u + 3, and a transfer
in the first 4 ``pclk`` cycles after u + 2 completes either normally or
with ``apb_pslverr``. ``presetn`` alone leaves ``FREEZE`` and the counters
as they are, and a transfer in the first ``pclk`` cycle after it is served
normally. The unused bits, the ``pstrb`` rule, the ID and the read of
``COUNT_CTRL`` at q + 3 match the request. The freeze adds no clock
crossing. The plan's 1.0 slacks match the release sign-off (``write_tile``
+156.7 ps from ``hold_wdata``, the worst counter bit +164.1 ps from the
reset pipeline), and the row's worst setup (+3.1 ps at ``tile_feed3``
from ``rst_n``) and shift hold (+0.8 ps at channel inputs) lie away from
the register file.
