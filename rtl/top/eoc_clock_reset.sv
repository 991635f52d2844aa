// Clock and reset root: reset synchronizers, divide-by-2 gate for clk_cfg and cfg_phase.
module eoc_clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic scan_mode,
  output logic core_reset_n,
  output logic cfg_reset_n,
  output logic clk_cfg,
  output logic cfg_phase     // high in each clk_core cycle that ends on a clk_cfg edge
);

  // RESET SYNCHRONIZERS
  eoc_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .bypass      (scan_mode),
    .reset_out_n (core_reset_n)
  );

  eoc_reset_sync u_cfg_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_cfg_n),
    .bypass      (scan_mode),
    .reset_out_n (cfg_reset_n)
  );

  // DIVIDER
  logic toggle_q;

  always_ff @(posedge clk_core or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= ~toggle_q;
    end
  end

  // Held high in scan mode, so that no gate enable reads the toggle, which is
  // outside the chains.
  assign cfg_phase = toggle_q || scan_mode;

  // The gate latches toggle_q while clk_core is low, so clk_cfg rises at the
  // edge that ends each cycle with toggle_q high. Scan mode holds it open.
  eoc_clock_gate u_cfg_clock_gate (
    .clk         (clk_core),
    .enable      (toggle_q),
    .test_enable (scan_mode),
    .gated_clk   (clk_cfg)
  );

endmodule
