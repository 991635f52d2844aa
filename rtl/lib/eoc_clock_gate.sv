// Test-enabled clock gate on the kit's latch-based gate cell.
module eoc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

  // A four-state run counts a 0 to X step of the gated clock as a rising edge, so
  // an unknown enable would pass for a good one. It is flagged where the latch takes it.
  a_enable_known: assert property (@(posedge clk) test_enable || enable === 1'b0 || enable === 1'b1);

endmodule
