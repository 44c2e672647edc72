Switch sustained rate over seeds
================================

The eight-row switch run joins eight RTL rows at the spine under uniform
random full load and used to read every output link over one 3,000-cycle
window after a 1,000-cycle warm-up. That window read 0.837 at the lowest of
the 64 links and 0.908 on average. Over 3,000 cycles an output receives about
1,100 packets, so its demand alone spreads by about 0.03 flit/cycle, and the
lowest of 64 such readings lands about 2.4 spreads under the mean. The
window's lowest link therefore mixed sampling with any loss of the switch
itself, and could not tell which link, if any, was really slow.

Method
------

The bench now also counts each output link's flits over ``SWITCH_CYCLES``
cycles (50,000) from the same start as the window, and ``make switch-sim``
runs ``SWITCH_SEEDS`` seeds (4), four at a time on one simulation thread
each. ``tests/switch_pool.py`` pools the counts: a link's pooled rate is its
flits summed over the seeds over the cycles summed over the seeds. The lowest
pooled rate of the 64 links is the figure held to 0.9. The window reading of
seed 1 stays in the output as ``switch_output_link_rate_min_window``, and each
seed's own window is listed beside its long reading. The bench is built by
the simulator (Tools, section Simulator).

The command was::

  make switch-sim CPUS=8-11 SWITCH_BUILD=build/switch_rate SWITCH_RTL_DIR=build/switch_rate_rtl/rtl

with the RTL taken by ``git archive`` from commit df335c1, whose ``rtl/`` is
that of commit b45a14e. The run was repeated on the RTL of commit 2eb78b8,
which gates the row's scan ports with ``test_mode``, and every seed's counts
were equal to the flit. Four seeds side by side took 6 min 55 s and 8 min
49 s of wall time (about 6 to 7 minutes of one core per seed, with other jobs
on the same cores), and the bench builds in about 10 s. Eight seeds, four at
a time, took 15 min 5 s.

Results
-------

.. code-block:: text

   seed   cycles  lowest  output  mean    window lowest  window mean
      1    50000  0.8899      23  0.9104  0.8373         0.9076
      2    50000  0.8906      13  0.9056  0.8443         0.9088
      3    50000  0.8913       3  0.9095  0.8597         0.9074
      4    50000  0.8913       2  0.9095  0.8650         0.9248
   pooled over 4 seeds and 200000 cycles: lowest 0.9006 on row 5 link 0, mean 0.9088
   spread between seeds: a link's rate 0.0078 on average (largest 0.0161), the lowest 0.0007, the mean 0.0021
   pooled rates spread 0.0033 across links, 0.0039 expected from the seeds' spread alone
   FIGURE switch_output_link_rate_min 0.9006

.. list-table::
   :header-rows: 1

   * - Seeds
     - Cycles each
     - Lowest link
     - Mean
     - Lowest over the 3,000-cycle window
   * - 1
     - 50,000
     - 0.8899 (row 2, link 7)
     - 0.9104
     - 0.8373
   * - 2
     - 50,000
     - 0.8906 (row 1, link 5)
     - 0.9056
     - 0.8443
   * - 3
     - 50,000
     - 0.8913 (row 0, link 3)
     - 0.9095
     - 0.8597
   * - 4
     - 50,000
     - 0.8913 (row 0, link 2)
     - 0.9095
     - 0.8650
   * - 5
     - 50,000
     - 0.8910 (row 4, link 3)
     - 0.9112
     - 0.8597
   * - 6
     - 50,000
     - 0.8905 (row 3, link 1)
     - 0.9085
     - 0.8567
   * - 7
     - 50,000
     - 0.8875 (row 6, link 5)
     - 0.9069
     - 0.8183
   * - 8
     - 50,000
     - 0.8912 (row 2, link 1)
     - 0.9072
     - 0.8160
   * - 1 to 4, pooled (the default run)
     - 200,000
     - 0.9006 (row 5, link 0)
     - 0.9088
     - 0.8373 (seed 1)
   * - 5 to 8, pooled
     - 200,000
     - 0.8957 (row 3, link 1)
     - 0.9084
     - 0.8597 (seed 5)
   * - 1 to 8, pooled
     - 400,000
     - 0.9015 (row 3, link 1)
     - 0.9086
     - 0.8373 (seed 1)

Between seeds, one link's 50,000-cycle rate spreads by 0.0078 on average,
close to the 0.007 that the demand's sampling alone gives at that length.
Over seeds 1 to 4 the pooled rates spread across the links by 0.0033, no
more than the 0.0039 that this sampling predicts (0.0025 against 0.0027 over
all eight seeds), and a link's rate in one seed does not follow its rate in
another (correlations of -0.20 to 0.25 between any two of the eight seeds).
No row or link position stands out either: over the eight seeds the rows'
pooled means lie between 0.9074 and 0.9107. So every output sustains about
the mean, 0.909, and the lowest link of a run is the one that sampling put
lowest.

The default run passes: the pooled lowest link reads 0.9006 against 0.9.
That margin of 0.0006 is far smaller than the 0.004 sampling spread of a
pooled link, so we ran seeds 5 to 8 as well (``SWITCH_SEEDS=8``, build folder
``build/switch_rate_8seeds``, RTL of commit 2eb78b8). Pooled alone, those
four seeds read 0.8957 at their lowest link (row 3, link 1) with a mean of
0.9084, and would fail. Their link rates do not follow those of seeds 1 to 4
(correlation 0.03 between the two halves' pooled rates), and all eight seeds
pooled read 0.9015 with a mean of 0.9086. The lowest of 64 pooled links sits
about 2.4 sampling spreads under the mean, about 0.009 at four seeds, which
is as large as the switch's whole margin over the requirement. At the
default length the verdict of ``make switch-sim`` therefore turns on the
seeds drawn, not on the RTL. A run long enough for the lowest link to settle
within 0.004 of the mean needs about 22 seeds of 50,000 cycles.

Failing inputs
--------------

The pooling was run on a log cut after its 26th output line, on a log with
one count garbled, on a log whose ``BENCH PASS`` was turned into a failure,
on one log for two seeds and on one seed given twice. It failed on each
(``seed_2.log: 26 of 64 outputs``, ``unparsed line: SUSTAINED output 17
flits 2x39``, and so on). ``make switch-sim`` with ``SWITCH_CYCLES=100``
fails every seed at the bench's own length check, and make fails with them.
With two seeds of 3,000 cycles the pooled lowest link reads 0.8692 and make
fails on ``switch_output_link_rate_min 0.8692 is under 0.9``.

Not run
-------

The long-packet run and the row testbench were not run again. The
behavioural prototype of passing in the input queues (Stord-XBAR plan,
section Throughput) was not measured with this method, since it is not in
the RTL. No run used more than eight seeds, and none used Verilator (its
build was stopped, as Tools, section Simulator, notes).
