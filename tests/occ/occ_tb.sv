// ============================================================================
// occ_tb.sv: pulse check of one clock controller
// ============================================================================

`timescale 1ps / 1fs

module occ_tb;

  parameter real   FAST_PERIOD = 943.0;
  parameter string CLOCK_NAME  = "cclk";

  localparam real TCLK_PERIOD    = 10000.0;
  localparam real TOLERANCE      = 1.0;
  localparam int  FUNC_CYCLES    = 40;
  localparam int  SHIFT_PULSES   = 6;
  localparam int  CAPTURE_CYCLES = 40;

  typedef enum int {SETTLE, FUNC, SHIFT, CAPTURE, GAP} phase_t;

  logic fast_clk  = 1'b0;
  logic tclk      = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  wire  clk_out;

  pac_occ dut (
    .fast_clk  (fast_clk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_out)
  );

  always #(FAST_PERIOD / 2.0) fast_clk = !fast_clk;

  // Pulse recorder
  phase_t  phase = SETTLE;
  phase_t  rise_phase;
  realtime rise_time;
  realtime last_rise;
  int      pulses;
  int      bad_pulses;
  int      bad_spacing;
  int      failures = 0;
  real     expected_width;

  always @(posedge clk_out) begin
    last_rise  = rise_time;
    rise_time  = $realtime;
    rise_phase = phase;
    if (phase == CAPTURE && pulses == 1) begin
      if (rise_time - last_rise > FAST_PERIOD + TOLERANCE || rise_time - last_rise < FAST_PERIOD - TOLERANCE)
        bad_spacing++;
    end
  end

  always @(negedge clk_out) begin
    real width;
    width = $realtime - rise_time;
    if (phase != SETTLE) begin
      pulses++;
      if (rise_phase != phase || width > expected_width + TOLERANCE || width < expected_width - TOLERANCE) begin
        bad_pulses++;
        $display("  pulse at %0.1f ps in phase %s: width %0.1f ps, expected %0.1f ps",
                 rise_time, rise_phase.name(), width, expected_width);
      end
    end
  end

  task automatic start_phase(input phase_t next, input real width);
    if (phase == GAP && pulses != 0) begin
      $display("occ %s: %0d pulses between phases, FAIL", CLOCK_NAME, pulses);
      failures++;
    end
    phase          = next;
    expected_width = width;
    pulses         = 0;
    bad_pulses     = 0;
    bad_spacing    = 0;
  endtask

  task automatic check_phase(input string label, input int expected);
    if (pulses == expected && bad_pulses == 0 && bad_spacing == 0) begin
      $display("occ %s %s: %0d pulses of %0.1f ps, ok", CLOCK_NAME, label, pulses, expected_width);
    end else begin
      $display("occ %s %s: %0d pulses (expected %0d), %0d of wrong width or phase, %0d misplaced, FAIL",
               CLOCK_NAME, label, pulses, expected, bad_pulses, bad_spacing);
      failures++;
    end
  endtask

  task automatic shift(input string label);
    scan_en = 1'b1;
    #(TCLK_PERIOD);
    start_phase(SHIFT, TCLK_PERIOD / 2.0);
    repeat (SHIFT_PULSES) begin
      #(TCLK_PERIOD / 2.0) tclk = 1'b1;
      #(TCLK_PERIOD / 2.0) tclk = 1'b0;
    end
    #(TCLK_PERIOD / 2.0);
    check_phase(label, SHIFT_PULSES);
  endtask

  task automatic capture(input string label);
    start_phase(CAPTURE, FAST_PERIOD / 2.0);
    scan_en = 1'b0;
    #(CAPTURE_CYCLES * FAST_PERIOD);
    check_phase(label, 2);
    start_phase(GAP, FAST_PERIOD / 2.0);
  endtask

  initial begin
    // Functional mode, after the synchronizer has settled
    #(10 * FAST_PERIOD + 0.3 * FAST_PERIOD);
    start_phase(FUNC, FAST_PERIOD / 2.0);
    #(FUNC_CYCLES * FAST_PERIOD);
    check_phase("functional", FUNC_CYCLES);

    // Scan sequence
    start_phase(GAP, FAST_PERIOD / 2.0);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(3 * FAST_PERIOD);
    shift("shift 1");
    capture("capture 1");
    shift("shift 2");
    capture("capture 2");
    shift("shift 3");

    if (failures == 0)
      $display("occ %s: PASS", CLOCK_NAME);
    else
      $display("occ %s: FAIL, %0d checks failed", CLOCK_NAME, failures);
    $finish;
  end

endmodule
