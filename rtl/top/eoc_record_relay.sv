// Two-entry register slice for a record stream, valid and ready both registered.
module eoc_record_relay #(
  parameter int WIDTH = 32,
  parameter bit GATED = 1'b0           // data registers behind clock gates
) (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             accept;
  logic             advance;
  logic             out_load;
  logic             skid_load;

  assign in_ready  = !skid_valid_q;
  assign accept    = in_valid && !skid_valid_q;
  assign advance   = out_ready || !out_valid;
  assign out_load  = advance && (skid_valid_q || accept);
  assign skid_load = !advance && accept;

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      if (skid_valid_q) begin
        skid_valid_q <= 1'b0;
      end else begin
        out_valid <= accept;
      end
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  // DATA
  logic out_clk;
  logic skid_clk;

  if (GATED) begin : g_gated
    eoc_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_enable),
      .gated_clk   (out_clk)
    );

    eoc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_enable),
      .gated_clk   (skid_clk)
    );
  end else begin : g_free
    assign out_clk  = clk;
    assign skid_clk = clk;
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_load) begin
      out_data <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
    end else if (skid_load) begin
      skid_data_q <= in_data;
    end
  end

endmodule
