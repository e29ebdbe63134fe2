// ============================================================================
// link_epoch_tb.sv: waiting request against the cclk reset epoch step
// ============================================================================

`timescale 1ps / 1fs

module link_epoch_tb;

  localparam real        CCLK_PERIOD  = 943.0;
  localparam real        LCLK_PERIOD  = 1000.0;
  localparam real        PHASE_FIRST  = 5.0;
  localparam real        PHASE_STEP   = 10.0;
  localparam int         PHASE_COUNT  = 100;
  localparam int         GRANT_FIRST  = -3;
  localparam int         GRANT_LAST   = 4;
  localparam int         DELAY_COUNT  = 4;
  localparam int         LENGTH_COUNT = 2;
  localparam int         SETTLE_LIMIT = 200;
  localparam logic [5:0] WAITING_TAG  = 6'h15;
  localparam logic [5:0] FRESH_TAG    = 6'h2a;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic cclk = 1'b0;
  logic lclk = 1'b0;
  real  lclk_stretch = 0.0;

  always #(CCLK_PERIOD / 2.0) cclk = !cclk;

  // The low phase is stretched once on request to place the lclk edges
  // against the cclk reset edge. Both are free running otherwise.
  initial begin
    #(LCLK_PERIOD / 4.0);
    forever begin
      lclk = 1'b1;
      #(LCLK_PERIOD / 2.0);
      lclk = 1'b0;
      #(LCLK_PERIOD / 2.0 + lclk_stretch);
      lclk_stretch = 0.0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         cclk_rst_n = 1'b0;
  logic         lclk_rst_n = 1'b0;
  logic         req_valid  = 1'b0;
  logic [5:0]   req_tag    = 6'd0;
  logic [47:0]  req_handle = 48'd0;
  logic         rsp_pop    = 1'b1;
  logic         ltx_credit = 1'b0;
  logic         lrx_valid  = 1'b0;
  logic [127:0] lrx_flit   = 128'd0;
  logic         scan_en    = 1'b0;
  wire          req_ready;
  wire          rsp_valid;
  wire  [127:0] rsp_flit;
  wire          link_reset;
  wire          ltx_valid;
  wire  [127:0] ltx_flit;
  wire          lrx_credit;

  pac_link dut (
    .cclk       (cclk),
    .cclk_rst_n (cclk_rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_tag    (req_tag),
    .req_handle (req_handle),
    .rsp_valid  (rsp_valid),
    .rsp_flit   (rsp_flit),
    .rsp_pop    (rsp_pop),
    .link_reset (link_reset),
    .lclk       (lclk),
    .lclk_rst_n (lclk_rst_n),
    .ltx_valid  (ltx_valid),
    .ltx_flit   (ltx_flit),
    .ltx_credit (ltx_credit),
    .lrx_valid  (lrx_valid),
    .lrx_flit   (lrx_flit),
    .lrx_credit (lrx_credit),
    .scan_en    (scan_en)
  );

  // ==========================================================================
  // Late crossing reset
  // ==========================================================================

  // The crossing reset reaches its lclk synchronizer through a transport
  // delay, as routing skew between the two control bits would. The whole
  // synchronizer input is forced from a net because iverilog can force
  // neither one bit nor an expression. Bit 1 is crossing_reset and bit 0
  // core_reset, as in the RTL.
  real        crossing_delay = 0.0;
  logic       crossing_reset_late;
  wire  [1:0] control_late = {crossing_reset_late, dut.core_reset};

  always @(dut.crossing_reset)
    crossing_reset_late <= #(crossing_delay) dut.crossing_reset;

  initial force dut.u_lclk_control_sync.async_in = control_late;

  // ==========================================================================
  // Flit monitor
  // ==========================================================================

  logic       watching = 1'b0;
  logic [1:0] start_epoch;
  logic [1:0] epoch_before;
  int         waiting_flits;
  int         late_flits;
  int         fresh_flits;
  int         wrong_flits;
  logic [1:0] late_epoch;
  logic [1:0] late_sent_in;

  // Sampled at the falling edge, so epoch_before is the epoch in the cycle
  // in which the flit was launched.
  always @(negedge lclk) begin
    if (watching && ltx_valid) begin
      if (ltx_flit[127:124] != 4'h1 || ltx_flit[115:48] != 68'd0) begin
        wrong_flits++;
      end else if (ltx_flit[121:116] == WAITING_TAG && ltx_flit[47:0] == handle_of(WAITING_TAG)) begin
        waiting_flits++;
        if (ltx_flit[123:122] != start_epoch || epoch_before != start_epoch) begin
          late_flits++;
          late_epoch   = ltx_flit[123:122];
          late_sent_in = epoch_before;
        end
      end else if (ltx_flit[121:116] == FRESH_TAG && ltx_flit[47:0] == handle_of(FRESH_TAG)) begin
        fresh_flits++;
        if (ltx_flit[123:122] != start_epoch + 2'd1)
          wrong_flits++;
      end else begin
        wrong_flits++;
      end
    end
    epoch_before = dut.epoch;
  end

  function automatic logic [47:0] handle_of(input logic [5:0] tag);
    return {8'h5a, {5{tag, 2'b01}}};
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_running(output logic settled);
    int cycles = 0;
    while ((dut.cross_state != 2'b00 || dut.lclk_half_reset !== 1'b0) && cycles < SETTLE_LIMIT) begin
      @(posedge cclk);
      cycles++;
    end
    settled = (cycles < SETTLE_LIMIT);
    repeat (4) @(posedge cclk);
  endtask

  task automatic send_request(input logic [5:0] tag, output logic accepted);
    int cycles = 0;
    @(posedge cclk);
    while (!req_ready && cycles < SETTLE_LIMIT) begin
      @(posedge cclk);
      cycles++;
    end
    accepted = req_ready;
    if (!accepted)
      return;
    req_valid  <= 1'b1;
    req_tag    <= tag;
    req_handle <= handle_of(tag);
    @(posedge cclk);
    req_valid  <= 1'b0;
  endtask

  // Waits for the lclk edge at the given time, which must be a future edge.
  task automatic lclk_edge_at(input real edge_time);
    while ($realtime < edge_time - 1.0) @(posedge lclk);
    if ($realtime > edge_time + 1.0)
      $fatal(1, "link_epoch: lclk edge at %0.1f ps missed, now %0.1f ps", edge_time, $realtime);
  endtask

  function automatic real delay_of(input int index);
    case (index)
      0:       return 0.0;
      1:       return 100.0;
      2:       return 300.0;
      default: return 600.0;
    endcase
  endfunction

  // A one-cycle reset is shorter than an lclk period, so its epoch step
  // depends on the core reset being held.
  function automatic int reset_length_of(input int index);
    return (index == 0) ? 16 : 1;
  endfunction

  function automatic real wrap(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  // ==========================================================================
  // One trial
  // ==========================================================================

  // A request waits without a credit. cclk_rst_n is sampled low at the
  // reset edge for reset_cycles cycles, the first lclk edge after it comes phase ps later, and a
  // single credit is sampled grant lclk cycles after that first edge.
  task automatic run_trial(input int reset_cycles, input real phase, input int grant,
                           output string error, output logic sent_early);
    logic settled;
    logic accepted;
    real  reset_edge;
    real  first_edge;
    real  grant_edge;

    error      = "";
    sent_early = 1'b0;

    // Reset of both sides
    watching = 1'b0;
    @(posedge cclk) cclk_rst_n <= 1'b0;
    @(posedge lclk) lclk_rst_n <= 1'b0;
    repeat (12) @(posedge lclk);
    @(posedge cclk) cclk_rst_n <= 1'b1;
    @(posedge lclk) lclk_rst_n <= 1'b1;
    wait_running(settled);
    if (!settled) begin
      error = "crossing did not reach RUNNING after the power-up reset";
      return;
    end

    start_epoch   = dut.epoch;
    waiting_flits = 0;
    late_flits    = 0;
    fresh_flits   = 0;
    wrong_flits   = 0;
    watching      = 1'b1;

    // Waiting request
    send_request(WAITING_TAG, accepted);
    if (!accepted) begin
      error = "req_ready stayed low before the cclk reset";
      return;
    end
    repeat (8) @(posedge lclk);
    if (dut.req_read_gray == dut.req_write_gray_lclk) begin
      error = "request did not reach the lclk half";
      return;
    end

    // Phase placement
    @(posedge cclk);
    reset_edge = $realtime + 12 * CCLK_PERIOD;
    first_edge = reset_edge + phase;
    grant_edge = first_edge + grant * LCLK_PERIOD;
    @(posedge lclk);
    lclk_stretch = wrap(first_edge - $realtime, LCLK_PERIOD);

    // cclk reset and credit grant
    fork
      begin
        lclk_edge_at(grant_edge - LCLK_PERIOD);
        ltx_credit <= 1'b1;
        @(posedge lclk) ltx_credit <= 1'b0;
      end
      begin
        while ($realtime < reset_edge - CCLK_PERIOD - 1.0) @(posedge cclk);
        cclk_rst_n <= 1'b0;
        repeat (reset_cycles) @(posedge cclk);
        cclk_rst_n <= 1'b1;
      end
    join

    wait_running(settled);
    if (!settled) begin
      error = "crossing did not reach RUNNING after the cclk reset";
      return;
    end
    if (dut.epoch != start_epoch + 2'd1) begin
      $sformat(error, "epoch %0d after the cclk reset, expected %0d", dut.epoch, start_epoch + 2'd1);
      return;
    end

    // Fresh request after the reset
    send_request(FRESH_TAG, accepted);
    if (!accepted) begin
      error = "req_ready stayed low after the cclk reset";
      return;
    end
    @(posedge lclk) ltx_credit <= 1'b1;
    @(posedge lclk) ltx_credit <= 1'b0;
    repeat (24) @(posedge lclk);
    watching = 1'b0;

    if (late_flits != 0)
      $sformat(error, "waiting request left in epoch %0d with epoch field %0d", late_sent_in, late_epoch);
    else if (waiting_flits > 1)
      $sformat(error, "waiting request left %0d times", waiting_flits);
    else if (wrong_flits != 0)
      $sformat(error, "%0d unexpected flits", wrong_flits);
    else if (fresh_flits != 1)
      $sformat(error, "fresh request left %0d times, expected once", fresh_flits);
    sent_early = (waiting_flits == 1);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    string error;
    string verdict;
    int    reset_cycles;
    logic  sent_early;
    int    early;
    int    trials;
    int    failures;
    int    total_failures;
    int    total_trials;
    int    grant_failures;
    real   phase;
    real   phase_low;
    real   phase_high;

    total_failures = 0;
    total_trials   = 0;
    for (int length = 0; length < LENGTH_COUNT; length++) begin
      reset_cycles = reset_length_of(length);
      for (int index = 0; index < DELAY_COUNT; index++) begin
        crossing_delay = delay_of(index);
        trials         = 0;
        failures       = 0;
        early          = 0;

        for (int grant = GRANT_FIRST; grant <= GRANT_LAST; grant++) begin
          grant_failures = 0;
          for (int step = 0; step < PHASE_COUNT; step++) begin
            phase = PHASE_FIRST + step * PHASE_STEP;
            run_trial(reset_cycles, phase, grant, error, sent_early);
            trials++;
            if (error == "" && sent_early)
              early++;
            if (error != "") begin
              if (grant_failures == 0) begin
                phase_low = phase;
                $display("  %0d-cycle reset, delay %0.0f ps, phase %0.0f ps, grant %0d: %s",
                         reset_cycles, crossing_delay, phase, grant, error);
              end
              phase_high = phase;
              grant_failures++;
            end
          end
          if (grant_failures != 0)
            $display("  %0d-cycle reset, delay %0.0f ps, grant %0d: %0d of %0d phases fail, %0.0f to %0.0f ps",
                     reset_cycles, crossing_delay, grant, grant_failures, PHASE_COUNT,
                     phase_low, phase_high);
          failures += grant_failures;
        end

        verdict = (failures == 0) ? "ok" : "FAIL";
        $display("link_epoch %2d-cycle reset, delay %3.0f ps: %0d trials, %3d sent before the epoch step, %3d fail, %s",
                 reset_cycles, crossing_delay, trials, early, failures, verdict);
        total_trials   += trials;
        total_failures += failures;
      end
    end

    if (total_failures == 0)
      $display("link_epoch: PASS, %0d trials", total_trials);
    else
      $display("link_epoch: FAIL, %0d of %0d trials", total_failures, total_trials);
    $finish;
  end

  // Watchdog
  initial begin
    #(600_000_000.0);
    $display("link_epoch: FAIL, sweep did not finish by %0.0f ns", $realtime / 1000.0);
    $finish;
  end

endmodule
