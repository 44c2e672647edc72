// APB4 master with presetn control
package xbar_apb_pkg;

  typedef enum int {
    APB_OK,
    APB_ERROR,
    APB_ABORTED,
    APB_HUNG
  } apb_status_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          reset_after;
    int          reset_length;
    apb_status_t status;
    logic [31:0] read_data;
    int          cycles;
    bit          relaxed;
    longint      first_edge;
    longint      last_edge;
    longint      first_pclk;
    longint      request_edge;
    bit          request_known;
  } apb_transfer_t;

  // The bench calls step at each falling edge of pclk with the slave's
  // outputs and drives the pins from the fields below. The driver owns
  // presetn: a transfer can ask for an APB reset a number of pclk cycles
  // after its setup phase, and reset_request holds one from outside. The
  // bench keeps clk_edge and core_unsettled up to date. A transfer of five
  // cycles records its edge q, the first clk edge after the pclk edge that
  // samples its setup phase, where the request rises. With avoid_coincidence
  // set, a setup phase that a clk edge would sample at the same instant as
  // pclk waits one cycle, so that every five-cycle transfer has its edge q.
  class xbar_apb_driver;

    localparam int HANG_CYCLES = 40;

    typedef enum int {IDLE, SETUP, ACCESS, DONE} phase_t;

    virtual xbar_bench_if vif;

    // pins
    logic          presetn;
    logic [11:0]   paddr;
    logic          psel;
    logic          penable;
    logic          pwrite;
    logic [2:0]    pprot;
    logic [3:0]    pstrb;
    logic [31:0]   pwdata;
    logic [31:0]   prdata;
    logic          pready;
    logic          pslverr;

    int            errors;
    bit            reset_request;
    longint        clk_edge;
    bit            core_unsettled;
    bit            avoid_coincidence;
    realtime       clk_rise;
    realtime       clk_period;
    realtime       pclk_fall;
    realtime       pclk_period;
    longint        pclk_edges;
    longint        presetn_rise;
    longint        setups;
    bit            busy;
    bit            pending;
    apb_transfer_t current;
    phase_t        phase;
    apb_status_t   outcome;
    int            access_cycles;
    int            reset_countdown;
    int            reset_hold;

    function new(virtual xbar_bench_if bench);
      vif = bench;
      errors = 0;
      reset_request = 1;
      clk_edge = 0;
      core_unsettled = 1;
      avoid_coincidence = 0;
      clk_rise = 0;
      clk_period = 0;
      pclk_fall = 0;
      pclk_period = 0;
      pclk_edges = 0;
      presetn_rise = 0;
      setups = 0;
      busy = 0;
      pending = 0;
      phase = IDLE;
      outcome = APB_OK;
      access_cycles = 0;
      reset_countdown = 0;
      reset_hold = 0;
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = '0;
      pprot = '0;
      pstrb = '0;
      pwdata = '0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 20)
        $display("ERROR APB at %0t: %s", $realtime, text);
    endfunction

    function void complete(apb_status_t status);
      current.status = status;
      current.last_edge = clk_edge;
      reset_countdown = 0;
      phase = IDLE;
      psel = 1'b0;
      penable = 1'b0;
      pending = 0;
    endfunction

    function void start();
      psel = 1'b1;
      penable = 1'b0;
      paddr = current.address;
      pwrite = current.write;
      pwdata = current.write ? current.data : 32'(pclk_edges * 32'h9E37_79B9);
      pstrb = current.write ? current.strobe : 4'b0000;
      pprot = 3'(pclk_edges);
      current.first_edge = clk_edge;
      current.first_pclk = pclk_edges + 1;
      current.relaxed = core_unsettled;
      access_cycles = 0;
      reset_countdown = current.reset_after;
      setups++;
      phase = SETUP;
    endfunction

    function void access();
      penable = 1'b1;
      access_cycles++;
      if (phase == ACCESS && $isunknown(pready))
        error("pready unknown in the access phase");
      if (pready === 1'b1) begin
        current.cycles = access_cycles + 1;
        current.read_data = prdata;
        if ($isunknown(pslverr))
          error("pslverr unknown at the end of a transfer");
        outcome = pslverr === 1'b0 ? APB_OK : APB_ERROR;
        if (outcome == APB_OK && !current.write && $isunknown(prdata))
          error("prdata unknown at the end of a read");
        phase = DONE;
      end else if (access_cycles >= HANG_CYCLES) begin
        error($sformatf("transfer at %h hangs", current.address));
        complete(APB_HUNG);
      end else begin
        phase = ACCESS;
      end
    endfunction

    // The bench calls this at every rising edge of clk
    function void clock_rise();
      clk_period = $realtime - clk_rise;
      clk_rise = $realtime;
    endfunction

    // Whether a setup phase driven now is sampled on a clk edge, so that its edge q would stay open
    function bit coincides();
      realtime offset = $realtime + pclk_period / 2 - clk_rise;

      if (clk_period <= 0 || pclk_period <= 0)
        return 0;
      offset = offset - clk_period * $floor(offset / clk_period);
      return offset < 0.001 || clk_period - offset < 0.001;
    endfunction

    // One falling edge of pclk, with the slave's outputs
    function void step(logic [31:0] read_data, logic ready, logic slave_error);
      prdata = read_data;
      pready = ready;
      pslverr = slave_error;
      pclk_edges++;
      pclk_period = $realtime - pclk_fall;
      pclk_fall = $realtime;

      // the rising edge sampled presetn low
      if (!presetn) begin
        if (pready !== 1'b0 || pslverr !== 1'b0)
          error($sformatf("pready %b pslverr %b while presetn is low", pready, pslverr));
        if (phase != IDLE)
          complete(APB_ABORTED);
      end else begin
        if (phase != IDLE && core_unsettled)
          current.relaxed = 1;
        case (phase)
          IDLE:
            if (pending && !reset_request && reset_hold == 0 && !(avoid_coincidence && coincides()))
              start();
          SETUP, ACCESS:
            access();
          DONE: begin
            if (!current.relaxed && (current.cycles < 5 || current.cycles > 9))
              error($sformatf("transfer at %h took %0d pclk cycles, expected 5 to 9", current.address, current.cycles));
            complete(outcome);
          end
        endcase
      end

      // APB reset asked by a transfer, counted in pclk cycles from its setup phase
      if (reset_countdown > 0) begin
        reset_countdown--;
        if (reset_countdown == 0)
          reset_hold = current.reset_length;
      end
      if (!presetn && !(reset_request || reset_hold > 0))
        presetn_rise = pclk_edges + 1;
      presetn = !(reset_request || reset_hold > 0);
      if (reset_hold > 0)
        reset_hold--;
    endfunction

    // Edge q of the transfer whose setup phase the current pclk edge samples.
    // A clk edge within a picosecond of it leaves q open, because simulators
    // may order two edges of one instant either way.
    task request_edge();
      realtime setup_time = $realtime;
      realtime first_time;
      longint  first_edge;

      @(posedge vif.clk);
      first_time = $realtime;
      first_edge = clk_edge + 1;
      @(posedge vif.clk);
      if (first_time - setup_time < 0.001 || setup_time - (2 * first_time - $realtime) < 0.001)
        return;
      current.request_edge = first_edge;
      current.request_known = 1;
    endtask

    task transfer(inout apb_transfer_t item);
      longint setups_before;

      while (busy)
        @(posedge vif.pclk);
      busy = 1;
      current = item;
      current.status = APB_HUNG;
      current.cycles = 0;
      current.request_edge = -1;
      current.request_known = 0;
      setups_before = setups;
      pending = 1;
      while (pending && setups == setups_before)
        @(posedge vif.pclk);
      if (setups != setups_before)
        request_edge();
      while (pending)
        @(posedge vif.pclk);

      // a longer transfer raised its request later
      if (current.status != APB_OK || current.cycles != 5)
        current.request_known = 0;
      item = current;
      busy = 0;
    endtask

  endclass

endpackage
