// Proof model of the kit's clock gate, held open.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // Every gated bank loads only on its gate's enable through its own load mux
  // (make check-gates), so an open gate gives the same next state in every
  // cycle, and the proofs keep one clock.
  assign GCLK = CLK;

endmodule
