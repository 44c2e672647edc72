// APB4 front end on pclk. Each transfer is held in registers from its setup phase and
// passed to the clk domain as a four-phase request and acknowledge, and a new request
// starts only once the acknowledge of the last one is seen low. While the core is in
// reset, or when it enters reset during a transfer, the transfer completes with an error.
module xbar_apb_slave (
  input  logic        pclk,
  input  logic        presetn,

  // APB4 slave
  input  logic [11:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [3:0]  pstrb,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // handshake into the clk domain
  output logic        request,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error,

  // core reset of the clk domain
  input  logic        core_rst_n
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST,
    RESPOND
  } state_t;

  state_t      state;
  logic        setup;
  logic        acknowledge_sync;
  logic        core_rst_n_sync;
  logic        core_in_reset;
  logic [1:0]  elapsed;
  logic        fail;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // crossings from the clk domain
  xbar_sync u_sync_acknowledge (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  xbar_sync u_sync_core_reset (
    .clk      (pclk),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_sync)
  );

  assign core_in_reset = ~core_rst_n_sync;
  assign setup = psel & ~penable;

  // A transfer failed for the core reset waits as long as the shortest normal one, so
  // that every transfer takes at least five pclk cycles.
  assign fail = core_in_reset & elapsed[1];

  // transfer state
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      elapsed <= 2'd0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      if (state != IDLE && !elapsed[1]) begin
        elapsed <= elapsed + 2'd1;
      end
      case (state)
        IDLE: begin
          elapsed <= 2'd0;
          if (setup && !core_in_reset && !acknowledge_sync) begin
            request <= 1'b1;
            state <= REQUEST;
          end else if (setup) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (fail) begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= '0;
            state <= RESPOND;
          end else if (!core_in_reset && !acknowledge_sync) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (fail) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= '0;
            state <= RESPOND;
          end else if (acknowledge_sync && !core_in_reset) begin
            request <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= acknowledge_error;
            prdata_q <= acknowledge_rdata;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held access, stable while the request is high
  always_ff @(posedge pclk) begin
    if (state == IDLE && setup) begin
      request_addr <= paddr;
      request_wdata <= pwdata;
      request_strb <= pstrb;
      request_write <= pwrite;
    end
  end

  // Outputs are forced low for the whole time presetn is low, not only from the first
  // edge that samples it.
  assign pready = pready_q & presetn;
  assign pslverr = pslverr_q & presetn;
  assign prdata = prdata_q;

endmodule
