Stord-XBAR design review
========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each row below is a fault shown with
its failing case. R1 to R8 are the findings on the plan, C1 to C3 are
cases found later that changed the design, and P1 to P12 (below) are the
findings on a change that was not adopted. A finding is serious when the row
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
