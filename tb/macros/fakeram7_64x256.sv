// ============================================================================
// fakeram7_64x256.sv: behavioral model of the fakeram7_64x256 macro
// ============================================================================

module fakeram7_64x256 (
  input  wire          clk,
  input  wire          ce_in,
  input  wire          we_in,
  input  wire  [5:0]   addr_in,
  input  wire  [255:0] wd_in,
  output reg   [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // A write replaces the word and leaves the read data as it was.
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
