Stord-XBAR timing exceptions
============================

Every exception in the row's constraints, with its reason and what stands
behind it. The tile's constraints have none beyond its clock and port
budgets. Times are in ps, as in the SDC files.

Functional mode (``xbar_row_func.sdc``, also read by the layout)
----------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Exception
     - Clocks
     - Reason and what stands behind it
   * - ``set_max_delay -ignore_clock_latency 1777.6 -from row_id*``
     - clk
     - ``row_id`` is a static strap: stable before ``rst_n`` rises and
       never changed while the row is out of reset (Integration notes, Row
       strap). The assertion ``strap_static`` in ``xbar_row`` stops any
       simulation that breaks this; ``make strap_sim_bad`` shows it firing
       on a reset bench that changes the strap after reset.
   * - ``set_false_path -hold -from row_id*`` (``xbar_row_ports.sdc``, all
       modes)
     - all
     - The same static strap and the same assertion.
   * - ``set_max_delay -ignore_clock_latency 888.8`` each way between clk
       and pclk, ``set_false_path -hold`` each way
     - clk, pclk
     - The only paths between the clocks are the four-phase request and
       acknowledge through ``xbar_sync`` and the data they qualify (the
       ``crossings`` check, schemes synchroniser and qualified). One clk
       period bounds the data so that it settles before the synchronized
       level that qualifies it.

The scan data ports need no exception in this mode. The row top ANDs every
``scan_in`` and ``scan_out`` with ``test_mode`` (the tile chains' heads and
tails in the RTL, the row top's own chains in the scan stitch), and the mode
holds ``test_mode`` at 0, so no path starts at ``scan_in`` or ends at
``scan_out``. The two-period multicycles that these ports had before rested
on the tester ignoring ``scan_out`` and are gone.

Shift and capture modes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Exception
     - Clocks
     - Reason and what stands behind it
   * - ``set_max_delay -ignore_clock_latency 5000 -from row_id*``
     - scan clocks
     - The static strap, as in the functional mode, bounded by one scan
       period from its port. The scan clocks' insertion of about 1.3 ns to
       the reference pin would otherwise leave the strap 130 ps to reach
       tile 0 (third row pass).

Layout
------

The layout (``xbar_row_layout.sdc``) times the functional and test clocks in
one session as physically exclusive groups. Beside the functional budgets it
times each chain's ``scan_in`` and ``scan_out`` on its group's scan clock,
and the APB, channel and link ports on ``scan_clk0``, as the shift and
capture modes do, so that hold repair sees the scan clocks' insertion at
those ports.

The layout reads the slow and the fast corner in one session, where the
register nearest the mean arrival at both corners is one reference for each
clock's port budgets; sign-off reads one corner a session and picks the
register nearest the mean at each. On the sixth row pass sign-off's
reference at SS came up to 28 ps later than the layout's, so that 95
channel and link inputs that the layout read as met missed setup by up to
17 ps. The layout therefore puts 30 ps more of clk's period outside the
functional inputs (520 ps at the channels, 385 ps at the links) than the
specification's budgets that sign-off checks. This is a margin of the
layout's own; the mode constraints keep the specification's budgets.

Hold repair adds its own margin on top of the constraints' 8 ps of hold
uncertainty and the 5% early and late derates, which sign-off reads as well.
The tile and the row's tree, route and routed stages use 3 ps, which covers
the difference between the layout's extraction and sign-off's (the tile's
sign-off read hold 10.3 ps above zero with the earlier 10 ps). The row's ECO
rounds use 5 ps, since its port budgets count from a reference register
that sign-off, one corner a session, can pick up to 5 ps apart at FF
(seventh pass). Larger margins only bought hold cells: with 10 ps and RVT
clock buffers the row top held 14,645 of them, 15.5% of its cell area.

The ECO on the routed row reads ``xbar_row_eco.sdc``: the layout's
constraints, with the test-mode inputs allowed to change before the edge,
by 15 ps at the APB inputs and 3 ps at the channel and link inputs, for the
same corner mix at FF (the seventh pass read shift and capture hold up to
2.4 ps short where the layout read its 10 ps margin). Only the ECO pads for
these margins, since in every stage they added 10,281 hold cells at the
clock-tree stage and cost 120 ps of setup at global routing (eighth pass,
stopped).
