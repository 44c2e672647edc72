`timescale 1ns/1ps

// Shift, capture and unload of a netlist's chains with the staggered scan clocks
module scan_tb;
  import scan_plan::*;

  localparam realtime PERIOD = 5.0;
  localparam realtime STAGGER = 1.25;
  localparam realtime STROBE = 4.5;
  localparam int SHIFT_CYCLES = 2 * LENGTH;

  logic [3:0]        scan_clk = '0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut harness (
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // stagger clocks, group g rising at g * 1.25 ns in each 5 ns cycle
  for (genvar group = 0; group < 4; group++) begin : g_clock
    initial begin
      #(group * STAGGER);
      forever begin
        scan_clk[group] = 1'b1;
        #(PERIOD / 2);
        scan_clk[group] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // The tester reads scan_out and drives the next cycle's inputs at the strobe, after the
  // last group's edge of cycle k and before the first group's edge of cycle k + 1.
  event strobe;

  initial begin
    #STROBE;
    forever begin
      -> strobe;
      #PERIOD;
    end
  end

  // streams and results
  logic [CHAINS-1:0] stream [SHIFT_CYCLES];
  int                shift_errors [CHAINS];
  int                unload_errors [CHAINS];
  int                capture_errors;
  int                enable_errors;
  int                clock_errors;
  int                unknown_captures;
  int                captured_flops;
  int                captured_new;
  int                gated_flops;
  logic [LENGTH-1:0] captured [CHAINS];

  // The last load bit goes in at cycle SHIFT_CYCLES, and every group captures in the next.
  localparam int CAPTURE_CYCLE = SHIFT_CYCLES + 1;

  // The pins of every scan flop are read around each group edge near the capture. The enable
  // must be low at the capture edge alone, every flop must see its own group's clock rise while
  // shifting, and each must end with the complement of its selected input when clocked or keep
  // its value when its gate is shut.
  for (genvar group = 0; group < 4; group++) begin : g_window
    initial begin
      #((CAPTURE_CYCLE - 2) * PERIOD + group * STAGGER - 0.005);
      for (int cycle = CAPTURE_CYCLE - 2; cycle <= CAPTURE_CYCLE + 1; cycle++) begin
        harness.read_before(group);
        #0.01;
        harness.read_inputs(group);
        #0.015;
        harness.read_outputs(group);
        check_edge(group, cycle);
        #(PERIOD - 0.025);
      end
    end
  end

  function automatic void check_edge(int group, int cycle);
    logic want_enable;
    want_enable = cycle != CAPTURE_CYCLE;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_group[chain] != group) begin
        continue;
      end
      for (int position = 0; position < chain_length[chain]; position++) begin
        logic enable;
        bit   clocked;
        logic expected;
        enable = harness.sample_se[chain][position];
        clocked = harness.sample_clock_before[chain][position] === 1'b0 && harness.sample_clock[chain][position] === 1'b1;
        if (enable !== want_enable) begin
          if (enable_errors < 10) begin
            $display("FAULT chain %0d flop %0d: scan enable %b at the cycle %0d edge of group %0d, expected %b",
                     chain, position, enable, cycle, group, want_enable);
          end
          enable_errors++;
        end
        if (want_enable && !clocked) begin
          if (clock_errors < 10) begin
            $display("FAULT chain %0d flop %0d: no rise of the group %0d clock while shifting in cycle %0d",
                     chain, position, group, cycle);
          end
          clock_errors++;
        end
        if (clocked) begin
          expected = enable ? ~harness.sample_si[chain][position] : ~harness.sample_d[chain][position];
        end else begin
          expected = harness.sample_before[chain][position];
        end
        if (harness.sample_after[chain][position] !== expected) begin
          if (capture_errors < 10) begin
            $display("FAULT chain %0d flop %0d: holds %b after the cycle %0d edge, expected %b",
                     chain, position, harness.sample_after[chain][position], cycle, expected);
          end
          capture_errors++;
        end
      end
      if (cycle == CAPTURE_CYCLE) begin
        captured[chain] = harness.sample_after[chain];
        for (int position = 0; position < chain_length[chain]; position++) begin
          captured_flops++;
          if ($isunknown(captured[chain][position])) begin
            unknown_captures++;
          end
          if (captured[chain][position] !== ~harness.sample_si[chain][position]) begin
            captured_new++;
          end
          if (harness.sample_clock[chain][position] !== 1'b1) begin
            gated_flops++;
          end
        end
      end
    end
  endfunction

  function automatic void check_shift(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic seen;
      if (cycle < chain_length[chain]) begin
        continue;
      end
      expected = stream[cycle - chain_length[chain]][chain] ^ 1'(chain_inverts[chain]);
      seen = scan_out[chain_out[chain]];
      if (seen !== expected) begin
        if (shift_errors[chain] == 0) begin
          $display("FAULT chain %0d: scan_out[%0d] is %b after shift cycle %0d, expected %b",
                   chain, chain_out[chain], seen, cycle, expected);
        end
        shift_errors[chain]++;
      end
    end
  endfunction

  function automatic void check_unload(int step);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      logic expected;
      logic seen;
      position = chain_length[chain] - 1 - step;
      if (position < 0) begin
        continue;
      end
      expected = captured[chain][position] ^ chain_after[chain][position];
      seen = scan_out[chain_out[chain]];
      if (seen !== expected) begin
        if (unload_errors[chain] == 0) begin
          $display("FAULT chain %0d: scan_out[%0d] is %b at unload step %0d, expected %b from flop %0d",
                   chain, chain_out[chain], seen, step, expected, position);
        end
        unload_errors[chain]++;
      end
    end
  endfunction

  function automatic int total(int counts [CHAINS]);
    int sum = 0;
    foreach (counts[chain]) begin
      sum += counts[chain];
    end
    return sum;
  endfunction

  // Bit k of the stream is driven at strobe k for cycle k + 1, the first cycle whose scan
  // enable is registered, and leaves a chain of length L at strobe k + L. Its last bits stay in
  // the chains as the load of the capture. The tester drops scan_en one cycle ahead, at the
  // strobe before the last load cycle, so that the last group's clock registers it low at the
  // end of that cycle, and raises it at the next strobe for the unload.
  initial begin
    int drop;
    drop = SHIFT_CYCLES - 1 + ($test$plusargs("enable_late") ? 1 : 0);
    foreach (stream[cycle]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[cycle][chain] = 1'($urandom);
      end
    end

    for (int cycle = 0; cycle < CAPTURE_CYCLE + LENGTH; cycle++) begin
      @(strobe);
      if (cycle < CAPTURE_CYCLE) begin
        check_shift(cycle);
      end else begin
        check_unload(cycle - CAPTURE_CYCLE);
      end
      scan_in = cycle < SHIFT_CYCLES ? stream[cycle] : '0;
      scan_en = cycle != drop;
    end

    $display("scan shift: %0d chains of up to %0d flops, %0d cycles, %0d mismatches",
             CHAINS, LENGTH, SHIFT_CYCLES, total(shift_errors));
    $display("scan capture: %0d flops in cycle %0d, %0d differ from a shift, %0d held by a shut gate, %0d unknown",
             captured_flops, CAPTURE_CYCLE, captured_new, gated_flops, unknown_captures);
    $display("scan capture: %0d enable faults, %0d clock faults, %0d state faults, %0d unload mismatches",
             enable_errors, clock_errors, capture_errors, total(unload_errors));
    if (total(shift_errors) || total(unload_errors) || enable_errors || clock_errors || capture_errors
        || captured_flops == 0 || unknown_captures) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
