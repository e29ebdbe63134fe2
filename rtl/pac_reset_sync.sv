// ============================================================================
// pac_reset_sync.sv: reset synchronizer with test bypass
// ============================================================================

module pac_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_async,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assertion is also synchronous: no ASAP7 scan flip-flop has an
  // asynchronous clear, so every user of rst_n samples it on its clock.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? rst_n_async : stage2;

endmodule
