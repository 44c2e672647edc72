Shift-mode IR drop from the shift simulation
============================================

The project's shift-mode IR check analysed the row four times, once for each
stagger group, with the row top and that group's two tiles switching and the
other six tiles at leakage. A static drop is set by the average current over
the scan cycle, and every group shifts once in each 5 ns cycle, so the average
holds all eight tiles' shift power at once. The check also ran, in
``make signoff``, on an assumed toggle of every flop in each cycle rather than
on the shift simulation's activity.

The check now takes its activity from a dump of the scan shift simulation on
the final netlists, with ``scan_en`` high so that every clock gate is open.
``make scan_dump`` runs the scan bench with a second top that dumps 32 whole
scan cycles, starting one cycle after every chain is full of the random
stream (cycle 387 of the tile, 388 of the row), and ends the run there. Each
window edge falls 0.25 ns ahead of group 0's edge, where no clock or input
moves. The check reads the window from the dump's first and last time stamps
and fails unless it is whole cycles of the scan clock, unless every pin of
the netlist takes its activity from the dump, or when the dump is missing.
``check_ir_shift`` depends on both dumps, so ``make signoff`` builds them and
has no assumed activity to fall back on.

The row analysis now draws every tile instance and the row top at once. Each
tile's average power comes from the tile's own check run on the row's dump
under that instance's scope (``u_tile0`` to ``u_tile7``), because in the row
the row top drives the tiles' inputs while they shift. That gives 4.89 to
4.98 mW, against 4.65 mW for the tile simulated alone with its other inputs
held. The functional clocks ``clk`` and ``pclk`` are held low by the bench in
shift, but the timer keeps a constrained clock's own activity on its network
where the dump disagrees, so the check holds at 0 every clock whose ports the
dump never toggles. That took 0.24 mW of a 1.125 GHz tree off the row top.

The row's figure went down, not up. The old row top power, 28.0 mW with every
flop toggling in every cycle, was the larger error. Random shift data toggles
a flop about every other cycle, and the row top comes to 17.9 mW. The worst
VDD pin is the same in both runs, a ``scan_clk0`` clock buffer at the west end
(``clkbuf_10_2__f__08469_``, 23.5 um, 153.1 um), so the row's worst drop is
set by the row top's own current there rather than by the tiles'.

Run
---

``make check_ir_shift check_ir_shift_bad CHECKS_DIR=build/checks_ir
SCAN_DIR=build/checks_ir/scansim CPUS=0-2 THREADS=3 SIM_THREADS=2`` on the
release 1.0 databases (``build/xbar_tile/routed.odb`` and
``build/xbar_row/final.odb``), with the netlists, chain descriptions and
dumps made afresh from them. These took about 3 minutes, the ten
analyses 4 minutes 47 seconds. Lines from ``build/checks_ir``::

  check_ir_shift: xbar_tile routed at the slow corner (0.63 V), activity of 32 shift cycles of
    build/checks_ir/scansim/xbar_tile/routed/shift.vcd under scan_tb/harness/dut (126575 pins), parasitics from extraction
  check_ir_shift: PASS VDD average over the scan cycle, power 4.65 mW, drop 0.80 mV 0.127% limit 1.0%
  check_ir_shift: PASS VSS average over the scan cycle, power 4.65 mW, drop 0.76 mV 0.121% limit 1.0%
  check_ir_shift: xbar_tile routed ... of build/checks_ir/scansim/xbar_row/final/shift.vcd under scan_tb/harness/dut/u_tile4
  check_ir_shift: PASS VDD average over the scan cycle, power 4.98 mW, drop 0.82 mV 0.130% limit 1.0%
  check_ir_shift: PASS VSS average over the scan cycle, power 4.98 mW, drop 0.77 mV 0.123% limit 1.0%
  check_ir_shift: xbar_row final at the slow corner (0.63 V), activity of 32 shift cycles of
    build/checks_ir/scansim/xbar_row/final/shift.vcd under scan_tb/harness/dut (142135 pins, clk, pclk held), parasitics from extraction
  check_ir_shift: PASS VDD average over the scan cycle, power 57.43 mW (row top 17.91 mW, 8 tiles of 4.89 to 4.98 mW),
    drop 2.87 mV 0.456% limit 1.4%, worst at clkbuf_10_2__f__08469_ (23.5, 153.1)
  check_ir_shift: PASS VSS average over the scan cycle, power 57.43 mW (row top 17.91 mW, 8 tiles of 4.89 to 4.98 mW),
    drop 2.49 mV 0.396% limit 1.4%, worst at load_slew48765 (413.0, 155.5)

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Before (assumed toggles, worst group)
     - After (shift dump, cycle average)
   * - tile, VDD
     - 0.206% at 8.68 mW
     - 0.127% at 4.65 mW alone, 0.130% at 4.98 mW in the row
   * - tile, VSS
     - 0.192% at 8.68 mW
     - 0.121% at 4.65 mW alone, 0.123% at 4.98 mW in the row
   * - row, VDD
     - 0.978% at 48.12 mW (group 0)
     - 0.456% at 57.43 mW
   * - row, VSS
     - 0.698% at 48.12 mW (group 1)
     - 0.396% at 57.43 mW

Both levels are well inside their shares of 1.0% and 1.4%. The check fails
on its bad inputs (``check_ir_shift_bad``): ``check_ir_shift: FAIL no shift
dump build/checks_ir/cases/ir_no_dump/none.vcd``, and ``FAIL VDD ... 0.127%
limit 0.01%`` with the tight limit.

Not checked
-----------

No per-group window figure was made. The stagger puts each group's current
into the 1.25 ns after its edge, which is a dynamic question that this static
check does not answer. The grid analysis reports 56.8 mW of total power
against the check's sum of 57.43 mW. The old run showed a gap of the same
kind (47.8 against 48.12 mW), and it was not traced. The drop is the
analysis's own. The dump covers one window of 32 cycles with one random
stream (the bench's default seed). Cycles with a denser stream than random
data were not simulated.
