// Input port of a tile. The link register feeds one 16-flit queue per VC.
// The oldest flit of each VC takes its destination column and row offset
// from its packet's head, and at most one VC a cycle loads the row-bus
// register, as the credits of the target row buffer and the reservation rule
// allow. Row-buffer credits are counted per destination column and VC.
module xbar_input_port
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic [2:0]                 row_id,
  input  logic [2*ROW_LIMIT_W-1:0]   row_limit,

  // input link
  input  logic [FLIT_W-1:0]          link_flit,
  output logic [1:0]                 link_credit,

  // row bus and the credits of this input's row buffers
  output logic [BUS_W-1:0]           rowbus,
  input  logic [2*TILES-1:0]         rowbus_credit
);

  // bits that hold the values 0 to n
  function automatic int width_for(int n);
    int width;
    width = 1;
    while ((1 << width) <= n) begin
      width++;
    end
    return width;
  endfunction

  localparam int SLOT_W = 2 + DATA_W;
  localparam int COUNT_W = width_for(QUEUE_DEPTH);
  localparam int HELD_W = ROW_LIMIT_W;

  logic [FLIT_W-1:0]                        link_q;
  logic [1:0]                               enqueue;
  logic [1:0][QUEUE_DEPTH-1:0]              write_slot;
  logic [1:0][QUEUE_DEPTH-1:0]              read_slot;
  logic [1:0][COUNT_W-1:0]                  count;
  logic [1:0]                               queued;
  logic [1:0][QUEUE_DEPTH-1:0][SLOT_W-1:0]  slot_word;
  logic [1:0][SLOT_W-1:0]                   head_word;
  logic [1:0][5:0]                          second_address;
  logic [1:0]                               in_packet;
  logic [1:0][TILES-1:0]                    column;
  logic [1:0][2:0]                          offset;
  logic [1:0]                               take_second;
  logic [1:0]                               take_incoming;
  logic [1:0][TILES-1:0]                    second_column;
  logic [1:0][2:0]                          second_offset;
  logic [TILES-1:0]                         incoming_column;
  logic [2:0]                               incoming_offset;
  logic [1:0][TILES-1:0]                    target;
  logic [TILES-1:0][1:0][HELD_W-1:0]        held;
  logic [TILES-1:0][HELD_W-1:0]             held_total;
  logic [TILES-1:0][1:0][HELD_W-1:0]        held_next;
  logic [TILES-1:0][HELD_W-1:0]             held_total_next;
  logic [TILES-1:0][1:0]                    sent;
  logic [HELD_W-1:0]                        kept;
  logic [HELD_W-1:0]                        other_kept;
  logic [HELD_W-1:0]                        total_kept;
  logic [TILES-1:0][3:0][HELD_W-1:0]        total_if;
  logic [TILES-1:0][1:0][3:0][HELD_W-1:0]   held_if;
  logic [TILES-1:0][3:0]                    room_if;
  logic [TILES-1:0][1:0][3:0]               below_limit_if;
  logic [TILES-1:0][1:0][3:0]               reserved_if;
  logic [TILES-1:0]                         room;
  logic [TILES-1:0]                         room_next;
  logic [TILES-1:0][1:0]                    below_limit;
  logic [TILES-1:0][1:0]                    below_limit_next;
  logic [TILES-1:0][1:0]                    reserved;
  logic [TILES-1:0][1:0]                    reserved_next;
  logic [TILES-1:0][1:0]                    active;
  logic [TILES-1:0][1:0]                    credit_ok;
  logic [1:0]                               ready;
  logic                                     send_vc;
  logic [1:0]                               send;
  logic                                     prefer;
  logic [BUS_W-1:0]                         next_rowbus;

  // link register
  always_ff @(posedge clk) begin
    link_q <= link_flit;
    if (!reset_n) begin
      link_q[BIT_VALID] <= 1'b0;
    end
  end

  assign enqueue[0] = link_q[BIT_VALID] & ~link_q[BIT_VC];
  assign enqueue[1] = link_q[BIT_VALID] & link_q[BIT_VC];

  // queue storage {head, tail, data}
  for (genvar vc = 0; vc < 2; vc++) begin : g_queue
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
      logic              slot_clk;
      logic [SLOT_W-1:0] word_q;

      xbar_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enqueue[vc] & write_slot[vc][slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word_q <= {link_q[BIT_HEAD], link_q[BIT_TAIL], link_q[DATA_W-1:0]};
      end

      assign slot_word[vc][slot] = word_q;
    end
  end

  // oldest flit, and the address field of the one behind it
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      head_word[vc] = '0;
      second_address[vc] = '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        head_word[vc] = head_word[vc] | (read_slot[vc][slot] ? slot_word[vc][slot] : '0);
        second_address[vc] = second_address[vc] | (read_slot[vc][(slot + QUEUE_DEPTH - 1) % QUEUE_DEPTH] ? slot_word[vc][slot][5:0] : '0);
      end
    end
  end

  // head destinations, column in bits 2:0 and row offset in bits 5:3
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      for (int c = 0; c < TILES; c++) begin
        second_column[vc][c] = second_address[vc][2:0] == c[2:0];
      end
      second_offset[vc] = second_address[vc][5:3] - row_id;
    end
    for (int c = 0; c < TILES; c++) begin
      incoming_column[c] = link_q[2:0] == c[2:0];
    end
    incoming_offset = link_q[5:3] - row_id;
  end

  // credit rule per destination column and VC
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      target[vc] = queued[vc] ? column[vc] : '0;
    end
    for (int c = 0; c < TILES; c++) begin
      for (int vc = 0; vc < 2; vc++) begin
        active[c][vc] = (queued[vc] | in_packet[vc]) & column[vc][c];
      end
      for (int vc = 0; vc < 2; vc++) begin
        credit_ok[c][vc] = room[c] & below_limit[c][vc] & ~(reserved[c][vc] & active[c][1-vc]);
      end
    end
  end

  // VC choice
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      ready[vc] = 1'b0;
      for (int c = 0; c < TILES; c++) begin
        ready[vc] = ready[vc] | (target[vc][c] & credit_ok[c][vc]);
      end
    end
    send_vc = ready[1] & (prefer | ~ready[0]);
    send[0] = ready[0] & ~send_vc;
    send[1] = ready[1] & send_vc;
  end

  // row bus {valid per column, head, tail, vc, offset, data}
  always_comb begin
    next_rowbus = '0;
    for (int vc = 0; vc < 2; vc++) begin
      if (send[vc]) begin
        next_rowbus = next_rowbus | {column[vc], head_word[vc][SLOT_W-1:SLOT_W-2], vc[0], offset[vc], head_word[vc][DATA_W-1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    rowbus <= next_rowbus;
    if (!reset_n) begin
      rowbus[BUS_W-1 -: TILES] <= '0;
    end
  end

  // The destination is kept per VC for the oldest flit, or for the packet in
  // progress while its next flit is still to come. It changes after a tail
  // is sent, to the head behind it, or when a head arrives at an idle VC.
  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      take_second[vc] = send[vc] & head_word[vc][SLOT_W-2] & (count[vc] > COUNT_W'(1));
      take_incoming[vc] = enqueue[vc] & (send[vc] ? head_word[vc][SLOT_W-2] & (count[vc] == COUNT_W'(1))
                                                  : ~queued[vc] & ~in_packet[vc]);
    end
  end

  // queues, destinations and link credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= {2{QUEUE_DEPTH'(1)}};
      read_slot <= {2{QUEUE_DEPTH'(1)}};
      count <= '0;
      queued <= '0;
      in_packet <= '0;
      column <= '0;
      offset <= '0;
      prefer <= 1'b0;
      link_credit <= '0;
    end else begin
      for (int vc = 0; vc < 2; vc++) begin
        if (enqueue[vc]) begin
          write_slot[vc] <= {write_slot[vc][QUEUE_DEPTH-2:0], write_slot[vc][QUEUE_DEPTH-1]};
        end
        if (send[vc]) begin
          read_slot[vc] <= {read_slot[vc][QUEUE_DEPTH-2:0], read_slot[vc][QUEUE_DEPTH-1]};
          in_packet[vc] <= ~head_word[vc][SLOT_W-2];
        end
        count[vc] <= count[vc] + COUNT_W'(enqueue[vc]) - COUNT_W'(send[vc]);
        queued[vc] <= (count[vc] > COUNT_W'(1)) | (queued[vc] & ~send[vc]) | enqueue[vc];
        if (take_second[vc]) begin
          column[vc] <= second_column[vc];
          offset[vc] <= second_offset[vc];
        end else if (take_incoming[vc]) begin
          column[vc] <= incoming_column;
          offset[vc] <= incoming_offset;
        end
      end
      if (|ready) begin
        prefer <= ~send_vc;
      end
      link_credit <= send;
    end
  end

  // Next counts and rule flags. Each is worked out from the registered
  // counts and this cycle's send for every pattern of returning credits, and
  // the credits from the pins select last. The limits are compared as they
  // arrive from the register file.
  always_comb begin
    for (int c = 0; c < TILES; c++) begin
      for (int vc = 0; vc < 2; vc++) begin
        sent[c][vc] = send[vc] & column[vc][c];
      end
      for (int returned = 0; returned < 4; returned++) begin
        total_kept = held_total[c] - HELD_W'(returned[0]) - HELD_W'(returned[1]);
        total_if[c][returned] = |sent[c] ? total_kept + 1'b1 : total_kept;
        room_if[c][returned] = |sent[c] ? total_kept != HELD_W'(ROW_DEPTH - 1)
                                        : total_kept != HELD_W'(ROW_DEPTH);
        for (int vc = 0; vc < 2; vc++) begin
          kept = held[c][vc] - HELD_W'(returned[vc]);
          other_kept = held[c][1-vc] - HELD_W'(returned[1-vc]);
          held_if[c][vc][returned] = sent[c][vc] ? kept + 1'b1 : kept;
          below_limit_if[c][vc][returned] = sent[c][vc] ? kept + 1'b1 < row_limit[vc*ROW_LIMIT_W +: ROW_LIMIT_W]
                                                        : kept < row_limit[vc*ROW_LIMIT_W +: ROW_LIMIT_W];
          // The other VC's limit check is left out, as it holds no slot here
          // and a limit is at least 1.
          if (sent[c][1-vc]) begin
            reserved_if[c][vc][returned] = 1'b0;
          end else if (sent[c][vc]) begin
            reserved_if[c][vc][returned] = (total_kept == HELD_W'(ROW_DEPTH - 2)) & (other_kept == '0);
          end else begin
            reserved_if[c][vc][returned] = (total_kept == HELD_W'(ROW_DEPTH - 1)) & (other_kept == '0);
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < TILES; c++) begin
      held_total_next[c] = total_if[c][rowbus_credit[2*c +: 2]];
      room_next[c] = room_if[c][rowbus_credit[2*c +: 2]];
      for (int vc = 0; vc < 2; vc++) begin
        held_next[c][vc] = held_if[c][vc][rowbus_credit[2*c +: 2]];
        below_limit_next[c][vc] = below_limit_if[c][vc][rowbus_credit[2*c +: 2]];
        reserved_next[c][vc] = reserved_if[c][vc][rowbus_credit[2*c +: 2]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      held_total <= '0;
      room <= '1;
      below_limit <= '1;
      reserved <= '0;
    end else begin
      held <= held_next;
      held_total <= held_total_next;
      room <= room_next;
      below_limit <= below_limit_next;
      reserved <= reserved_next;
    end
  end

`ifndef SYNTHESIS
  // Checks start one edge after a reset has acted, as every register is
  // unknown before it. The flags start at 0, so that a simulation that fills
  // registers with random values or ones does not start the checks early.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  assign checks_off = (checks_on !== 1'b1) || (reset_n !== 1'b1);

  // invariants
  for (genvar vc = 0; vc < 2; vc++) begin : g_check_queue
    queue_in_range: assert property (@(posedge clk) disable iff (checks_off) count[vc] <= COUNT_W'(QUEUE_DEPTH));
    queued_matches: assert property (@(posedge clk) disable iff (checks_off) queued[vc] == (count[vc] != '0));
  end
  for (genvar c = 0; c < TILES; c++) begin : g_check_held
    held_in_range: assert property (@(posedge clk) disable iff (checks_off) held_total[c] <= HELD_W'(ROW_DEPTH));
    total_matches: assert property (@(posedge clk) disable iff (checks_off) held_total[c] == held[c][0] + held[c][1]);
  end
`endif

endmodule
