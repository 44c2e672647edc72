Mutant survivors of the sign-off draws
======================================

Six mutants of the last sign-off draws survived the bench: row 18, 27 and 31
(final row, run of 00:50) and tile 19, 27 and 103 (tile, run of 22:12). We
added two bench runs, ``rules`` and ``scan_capture``, each of which checks
the specified behaviour that one or more of these mutants break, and listed
them in the row's and the tile's bench. The RTL is unchanged (commit
2eb78b8). Five of the six are now caught. Tile 27 still survives, and we
argue below that no legal input can reach it.

New runs
--------

``rules`` takes 4,848 cycles (1.2 to 1.7 s) and checks at the row's pins:

* The weighted round robin of one column output per tile (1 + t mod 7 for
  tile t) through every pointer position p and every pair of requesters k
  and j with p in the cyclic range k + 1 to j, at weight 1. A lone flit from
  input p - 1 puts the pointer on p, then k and j request in the same cycle
  and j must win (Interface, Switching and arbitration). 224 slots of three
  grants at each of the eight outputs.
* Rule 2 at all 56 far column outputs. With the far credits held back, one
  VC takes eight slots beside two of the other VC, its limit drops to 2,
  and the credits return, first for both VCs in one cycle. The far rows
  check that the VC sends nothing while it holds 2 or more (Interface,
  Reservation rule and VC limits).
* Rule 3 at all 56 far column outputs. The other VC has a limit of 1 and
  holds one slot with a second flit waiting, so it is active. The streaming
  VC must end with nine slots, since the other VC holds one.
* Rule 1 at every input port and column. At row limits 1 and 6 and column
  limits 1 and 9, VC 1 fills the last slot of a row buffer that VC 0 shares,
  with flits of both VCs still waiting. The scoreboard catches a flit sent
  into the full buffer.
* The VC choice of every input port. Both VCs wait behind a full row
  buffer, and the far row returns one credit every four cycles. The link
  credits must alternate between the VCs.

``scan_capture`` takes 3,046 cycles (0.7 to 1.1 s). It programs every limit
and weight off its reset value, lets ``scan_clk3`` sample ``scan_en`` low,
runs four capture cycles on the staggered scan clocks with ``test_mode``
high and no traffic, reads back every limit and weight and then runs
traffic (Interface, Test modes).

For these runs the spine model can hold a far row's credits
(``hold_credits``) and return them one at a time (``credit_gap``), and each
sender keeps the VC order of the credits it receives. The scan clocks are
driven by a process of the bench module, because Verilator missed every
edge of the row top's clock mux output while a class drove the mux input
through the bench interface (seen with ``scan_clk0`` and ``clk_core``).

Mutants
-------

Each mutant was made by hand in a scratch copy of the RTL. Where it sits in
one instance, a ``MUTANT`` parameter was threaded from ``xbar_row`` to that
instance. The place of each was read from the mutated netlist of the draw
(the cell, its credit pattern ``returned``, offset and VC). The copies were
built without the RTL's assertions (``-DSYNTHESIS``), as the mutant check
reads the RTL without them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Mutant
     - Behaviour broken
     - Run
     - First failing line on the hand-made copy
   * - row 18
     - In test mode ``scan_en`` low must leave the clock gates to their
       functional enables, so a capture without traffic keeps every register.
       The mutant opens every gate and loads the held write data.
     - ``scan_capture``
     - ``ERROR edge 1394: register 008 reads 00008445, expected 00007834``
   * - row 27
     - Rule 3 at tile 6, column output 4, VC 1. When VC 0 holds exactly one
       slot, bit 0 of its count is lost and VC 1 is refused the last slot.
     - ``rules``
     - ``ERROR edge 2916: chan_tx6_4: VC 1 holds 8 slots and VC 0 1, expected 9 and 1``
   * - row 31
     - Round robin at tile 2, column output 3. With the pointer on 6 and
       inputs 1 and 3 requesting, both are granted.
     - ``rules``
     - ``ERROR edge 402: output 24 VC 0: head e0fed6a is not the next head of any source (misrouted, duplicated or corrupted)``
   * - tile 19
     - Rule 2 at column output 7, VC 0, in a cycle where both VCs' credits
       return and nothing is sent. VC 0 goes on above a lowered limit.
     - ``rules``
     - ``ERROR edge 1763: channel 14 VC 0: flit sent while the VC holds 4 slots, limit 2``
   * - tile 27
     - Rule 1 at the input port for column 1, in a cycle where both VCs'
       credits of that column return and VC 1 is sent.
     - ``rules``
     - none: the exact copy passes (see below)
   * - tile 103
     - The input port's VC preference moves in every cycle rather than only
       when both VCs are ready.
     - ``rules``
     - ``ERROR edge 4399: link_rx0: credits 0 and 1 both on VC 1, expected the VCs to alternate``

On the design every run of the bench passes, with the RTL's assertions and
without them (24 runs).

Tile 27
-------

The drawn mutant is the copy of ``room_if`` for both credits of column 1
returning in the same cycle (``returned`` = 3), where ``total_kept`` is
``held_total - 2`` in three bits. The mutant changes ``room`` only when
``total_kept`` is 5 or 6, that is with ``held_total`` at 7, which the
count never reaches, or at 0 with two credits returning, which a row buffer
never sends. Inside the row the credits come from the tile's own row buffers
through the credit stage, all reset on the same edge, so no run of the row
bench can reach it. The mutant check proves from the tile's pins, where
``rbcredit_rx`` is free, and so keeps it as a survivor. A copy that drops
``sent[1][1]`` for all four credit patterns is caught by ``rules`` (``ERROR
edge 3334: output 16 VC 1: head f03e721 is not the next head of any
source``), and the exact copy passes ``rules``. It stays an open survivor.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants before (all, control)
     - Mutants after (all, control)
     - Survivors after
   * - tile
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20 (2 proved equivalent)
     - 27
   * - row, with both runs listed
     - 27 of 30, 20 of 20
     - 30 of 30, 20 of 20 (3 proved equivalent)
     - none

The tile run (``signoff run signoff/xbar_tile.toml --only bench,mutants``,
04:26 to 04:32) passed bench with 12 runs and mutants. Its draw is the same
as before, and rules caught tile 19 and tile 103.

The row's bench list is the one in ``design.json``, which still lists the
ten earlier runs, so the row run on the committed configuration
(``signoff run signoff/xbar_row.toml --only bench,mutants``, 05:10 to
05:34) does not run the new ones. It passed bench and mutants with 27 of 30
and 20 of 20, and rows 18, 27 and 31 survived as before. We ran the row
from a copy of ``design.json`` with both
runs added, outside the repository (04:41 to 05:03). Mutants passed:
``scan_capture`` caught row 18 and ``rules`` caught rows 27 and 31. Bench
failed on four items::

  fail clock/scan_clk0: period_ns is null; the runs applied 5.0 ns

because ``design.json`` declares the scan clocks with no period, as no run
toggled them before. With ``period_ns`` 5.0 for ``scan_clk0`` to
``scan_clk3`` in the same copy, bench passed 20 of 20 items (05:07 to
05:10). The row's ``design.json`` therefore needs both runs in its bench list
and these four periods.

Not run
-------

Gate-level simulation of the new runs, coverage and the full sign-off of
either level were not run. ``scan_capture`` drives ``test_mode`` high,
which the netlists' scan flops see with ``scan_en`` low. Shift is not
simulated, as the RTL has no chains.
