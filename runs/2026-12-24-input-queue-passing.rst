Passing in the input queues, not adopted
========================================

Cause
-----

The eight-row switch run loses its rate on the input side, at the input VC
queues. Each queue reads only its oldest flit, and the credit test looks at
that flit's column alone, so a head that waits for one full row buffer holds
up the flits behind it for the seven other columns. The lines of
``rtl/xbar_input_port.sv`` that do this::

  122  head_word[vc] = head_word[vc] | (read_slot[vc][slot] ? slot_word[vc][slot] : '0);
  145  target[vc] = queued[vc] ? column[vc] : '0;
  162  ready[vc] = ready[vc] | (target[vc][c] & credit_ok[c][vc]);
  216  read_slot[vc] <= {read_slot[vc][QUEUE_DEPTH-2:0], read_slot[vc][QUEUE_DEPTH-1]};

``read_slot`` advances only when the oldest flit is sent. Over the
3,000-cycle window of seed 1 a VC head waited for a full row buffer in 6.0%
of its cycles and for its VC limit in 5.7%, while the eight row buffers that
an input feeds held 3.3 flits between them.

Attempt
-------

Each VC queue would send its oldest flit whose row buffer accepts it, from
anywhere in its 16 slots, with the order kept per input, VC and column. The
change was written into the plan and the interface as a proposal, and a
behavioural prototype of ``xbar_input_port`` (sequence numbers instead of
age bits, the proposal's activity rule for rule 3) was run in the switch
bench. The prototype was never committed.

One-seed figures of the prototype, as measured before the review:

.. list-table::
   :header-rows: 1

   * - Run
     - Present RTL, lowest
     - Present RTL, mean
     - Passing, lowest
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

Sustained run
-------------

The prototype ran on the switch bench's sustained method, six seeds of
50,000 cycles after the 1,000-cycle warm-up, three at a time on cores 12 to
14::

  make switch-sim CPUS=12,13,14 SWITCH_RTL_DIR=<prototype rtl> SWITCH_BUILD=build/switch_passing \
    SWITCH_SEEDS=6 SWITCH_CYCLES=50000 SWITCH_JOBS=3 SWITCH_BUILD_JOBS=3 SWITCH_THREADS=1

It built and ran without error, every seed ended in ``BENCH PASS``, and
make failed as it should on ``switch_output_link_rate_min 0.8941 is under
0.9``. Seed 1's window read 0.8577 and 0.9307, the figures of the earlier
prototype run. The six seeds took 31 minutes of wall time, with other jobs
on the same cores. The RTL figures are the same seeds of the RTL of commit
2eb78b8 from the sustained run of eight seeds (Switch sustained rate over
seeds), pooled over seeds 1 to 6 by ``tests/switch_pool.py``.

.. list-table::
   :header-rows: 1

   * - Seed
     - RTL, lowest
     - RTL, mean
     - Passing, lowest
     - Passing, mean
     - Passing, window lowest
     - Passing, window mean
   * - 1
     - 0.8899
     - 0.9104
     - 0.8818
     - 0.8972
     - 0.8577
     - 0.9307
   * - 2
     - 0.8906
     - 0.9056
     - 0.8869
     - 0.9090
     - 0.8500
     - 0.9333
   * - 3
     - 0.8913
     - 0.9095
     - 0.8829
     - 0.8987
     - 0.8580
     - 0.9345
   * - 4
     - 0.8913
     - 0.9095
     - 0.8643
     - 0.8829
     - 0.7770
     - 0.8476
   * - 5
     - 0.8910
     - 0.9112
     - 0.8835
     - 0.9007
     - 0.8240
     - 0.8825
   * - 6
     - 0.8905
     - 0.9085
     - 0.8843
     - 0.9041
     - 0.8693
     - 0.9386
   * - 1 to 6, pooled
     - 0.9010 (row 4, link 3)
     - 0.9091
     - 0.8941 (row 5, link 2)
     - 0.8987
     - 
     - 

The pool's own lines for the prototype::

  pooled over 6 seeds and 300000 cycles: lowest 0.8941 on row 5 link 2, mean 0.8987
  spread between seeds: a link's rate 0.0111 on average (largest 0.0196), the lowest 0.0082, the mean 0.0088
  pooled rates spread 0.0028 across links, 0.0045 expected from the seeds' spread alone

Passing lowered the lowest link in every seed and the mean in five of six.
The spread between seeds grew as well (the lowest 0.0082 against 0.0005,
the mean 0.0088 against 0.0019), and seeds 4 and 5 read under the RTL even
over their windows.

To see the rate once the buffers have filled, the bench was copied into
``build/switch_passing_late`` with ``WARMUP`` set to 20,000 and run at seed
1 for 3,000 cycles on both RTLs. Its probes over cycles 20,000 to 23,000:

.. list-table::
   :header-rows: 1

   * - Probe, seed 1
     - RTL
     - Passing
   * - Output link sent, mean
     - 0.896
     - 0.888
   * - Output link starved
     - 0.087
     - 0.081
   * - Output waits for the owner of its VC
     - 0.018
     - 0.032
   * - Input VC head waits for a full row buffer
     - 0.065
     - 0.059
   * - Input VC head waits for its VC limit
     - 0.059
     - 0.048
   * - Input VC head waits for the reservation rule
     - 0.000
     - 0.012
   * - Row-buffer VC head waits for column credit
     - 0.039
     - 0.067
   * - Flits held per port: input queues, row buffers, column buffers
     - 20.94, 3.23, 13.19
     - 17.64, 5.35, 13.09

Passing takes little off the starved cycles, and the owner waits nearly
double. Packets of one VC to different columns interleave on the row bus,
so a packet's flits reach their output further apart and the output VC
stays owned longer, which fits these counts.

Review and decision
-------------------

The proposal was reviewed against the requirements and the changed sections
(Stord-XBAR design review, section Passing in the input queues: twelve
findings, verdict not to adopt on present evidence). Its blocking findings
were the new select path, estimated at about -125 ps at SS with ideal wires
inside a row-buffer loop with no stage to spare, the area, estimated at
about 4,461 um2 against the 4,254 um2 that the 8,600 um2 die allows at 52%,
and the throughput gain, with the lowest link at 0.859 with passing against
0.862 without over 10,000 cycles. The sustained run above settles the last
against the change.

The change was not adopted. The RTL and the message model are unchanged,
and the proposal's text is gone from the plan and the interface. The plan's
Throughput section keeps a short account with the figures above.

Not run
-------

No synthesis, placement or timing of the change, so the findings on timing
and area remain estimates. No message model run, since the ordering rule
was never written into ``model/credit.m``. No row testbench, assertion or
mutant run on the prototype. The sustained runs with ``COL_DEPTH`` = 12 and
with the row-buffer VC limit programmed to 6 were not made. The late-window
probes are one seed on a copy of the bench that is not committed.
