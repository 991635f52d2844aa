// Register stage of the configuration request and read return under one partition.
module eoc_config_relay #(
  parameter int PARTITION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        return_enable,  // a core read waits for its data
  input  logic        in_select,
  input  logic        in_write,
  input  logic [2:0]  in_target,      // 0 to 3 partition, 4 top core registers
  input  logic [5:0]  in_address,
  input  logic [31:0] in_wdata,
  output logic        out_select,
  output logic        out_write,
  output logic [2:0]  out_target,
  output logic [5:0]  out_address,
  output logic [31:0] out_wdata,
  output logic        partition_select,
  input  logic [31:0] partition_rdata,
  input  logic [31:0] return_in,
  output logic [31:0] return_out
);

  localparam logic [2:0] TARGET = 3'(PARTITION);

  // REQUEST
  // The fields load only around a request, behind their own gate. Every reader
  // uses them with out_select or partition_select, which stay free.
  logic request_load;
  logic request_clk;

  assign request_load = in_select || out_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_select       <= 1'b0;
      partition_select <= 1'b0;
    end else begin
      out_select       <= in_select;
      partition_select <= in_select && (in_target == TARGET);
    end
  end

  eoc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write   <= 1'b0;
      out_target  <= 3'd0;
      out_address <= 6'd0;
      out_wdata   <= 32'd0;
    end else if (request_load) begin
      out_write   <= in_write;
      out_target  <= in_target;
      out_address <= in_address;
      out_wdata   <= in_wdata;
    end
  end

  // READ RETURN
  // Read data is held at every source until the next read, so the return
  // stage needs no valid bit. The target field stays until the next request.
  // The stage loads only while the slave waits for a core read, which spans
  // every edge at which the read's data can move here.
  logic return_clk;

  eoc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_out <= 32'd0;
    end else if (return_enable) begin
      if (out_target == TARGET) begin
        return_out <= partition_rdata;
      end else begin
        return_out <= return_in;
      end
    end
  end

endmodule
