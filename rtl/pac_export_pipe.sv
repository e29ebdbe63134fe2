// ============================================================================
// pac_export_pipe.sv: two register stages of the export bus
// ============================================================================

module pac_export_pipe (
  input  logic         cclk,
  input  logic         cclk_rst_n,
  input  logic         scan_en,
  input  logic         exp_in_valid,
  input  logic [511:0] exp_in_data,
  output logic         exp_out_valid,
  output logic [511:0] exp_out_data
);

  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = 128;

  logic first_load;
  logic second_load;
  logic first_valid;
  logic second_valid;

  assign first_load  = exp_in_valid;
  assign second_load = first_valid;

  // Valid stages
  // The stages take every beat and the reset masks only the output. The
  // synchronized reset rises two edges after the port, as a beat sampled
  // after the port's rise reaches the output, so no such beat is lost.
  always_ff @(posedge cclk) begin
    first_valid  <= first_load;
    second_valid <= second_load;
  end

  assign exp_out_valid = second_valid && cclk_rst_n;

  // Data stages, one clock gate for each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                   first_clk;
    logic                   second_clk;
    logic [SLICE_WIDTH-1:0] first_data;
    logic [SLICE_WIDTH-1:0] second_data;

    pac_clock_gate u_first_gate (
      .clk         (cclk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    pac_clock_gate u_second_gate (
      .clk         (cclk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data <= exp_in_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
    end

    always_ff @(posedge second_clk) begin
      second_data <= first_data;
    end

    assign exp_out_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = second_data;
  end

endmodule
