`timescale 1ns/1ps

// Activity dump of the scan bench's shift, over whole scan cycles once every chain is full
module scan_dump;
  import scan_plan::*;

  localparam realtime PERIOD = 5.0;
  // Each window edge falls 0.25 ns ahead of group 0's edge, after the strobe, where no clock
  // or input moves, so the window holds every group's edges and one strobe per cycle.
  localparam realtime OFFSET = -0.25;

  string file;
  int    cycles = 32;
  int    first;

  initial begin
    if (!$value$plusargs("shift_dump=%s", file)) begin
      $fatal(1, "scan_dump: no +shift_dump=FILE");
    end
    void'($value$plusargs("shift_dump_cycles=%d", cycles));

    // The chains are full of the stream after LENGTH cycles, and the enable drops at 2 LENGTH.
    first = LENGTH + 1;
    if (cycles < 1 || first + cycles > 2 * LENGTH - 1) begin
      $fatal(1, "scan_dump: %0d cycles do not fit the shift of %0d cycles", cycles, 2 * LENGTH);
    end

    #(first * PERIOD + OFFSET);
    $dumpfile(file);
    $dumpvars(0, scan_tb.harness.dut);
    #(cycles * PERIOD);
    $dumpflush;
    $display("scan dump: shift cycles %0d to %0d, %0d cycles of %0.2f ns", first, first + cycles - 1, cycles, PERIOD);
    $finish;
  end

endmodule
