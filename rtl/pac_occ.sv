// ============================================================================
// pac_occ.sv: on-chip clock controller for one fast clock
// ============================================================================

module pac_occ (
  input  logic fast_clk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  localparam logic [2:0] WINDOW_FIRST = 3'd5;
  localparam logic [2:0] WINDOW_LAST  = 3'd6;
  localparam logic [2:0] COUNT_DONE   = 3'd7;

  logic       scan_en_fast;
  logic [2:0] pulse_count;
  logic       pulse_window;
  logic       fast_enable;
  logic       tclk_enable;
  logic       fast_gated;
  logic       tclk_gated;

  pac_sync #(.WIDTH(1)) u_scan_en_sync (
    .clk      (fast_clk),
    .async_in (scan_en),
    .sync_out (scan_en_fast)
  );

  // Pulse counter on the raw fast clock
  // Counts 1 to 4 wait after scan_en falls, 5 and 6 open the gate, and 7
  // holds it closed. There is no reset: functional mode and shift both
  // return the counter to 0.
  always_ff @(posedge fast_clk) begin
    if (!test_mode || scan_en_fast) begin
      pulse_count  <= 3'd0;
      pulse_window <= 1'b0;
    end else begin
      if (pulse_count != COUNT_DONE)
        pulse_count <= pulse_count + 3'd1;
      pulse_window <= (pulse_count == WINDOW_FIRST - 3'd1) || (pulse_count == WINDOW_LAST - 3'd1);
    end
  end

  assign fast_enable = !test_mode || pulse_window;
  assign tclk_enable = test_mode && scan_en;

  // Clock gates
  // The test enables are tied low: scan_en selects tclk here and must not
  // open the fast gate during shift.
  pac_clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  pac_clock_gate u_tclk_gate (
    .clk         (tclk),
    .enable      (tclk_enable),
    .test_enable (1'b0),
    .gated_clk   (tclk_gated)
  );

  // Root
  OR2x2_ASAP7_75t_R u_root_or (
    .A (fast_gated),
    .B (tclk_gated),
    .Y (clk_out)
  );

endmodule
