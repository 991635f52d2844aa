// Top clk_core counters FRAMES_SENT, RECORDS_SENT and FRAMES_INCOMPLETE.
module eoc_core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        request_select,
  input  logic        request_core,    // target field says top core registers
  input  logic        request_write,
  input  logic [1:0]  request_address,
  output logic [31:0] rdata,
  input  logic        trailer_written,
  input  logic [1:0]  records_written,
  input  logic        incomplete_written
);

  logic [31:0] frames_sent_q;
  logic [31:0] records_sent_q;
  logic [31:0] frames_incomplete_q;
  logic        selected;
  logic        clear_frames;
  logic        clear_records;
  logic        clear_incomplete;

  assign selected         = request_select && request_core;
  assign clear_frames     = selected && request_write && request_address == 2'd0;
  assign clear_records    = selected && request_write && request_address == 2'd1;
  assign clear_incomplete = selected && request_write && request_address == 2'd2;

  // COUNTERS
  // A write restarts the counter from the event of its own cycle. The clear
  // selects after the adder to keep the decode off the carry chain.
  // FRAMES_SENT and FRAMES_INCOMPLETE count rarely, so each loads behind a
  // gate opened by its event or its clear.
  logic frames_load;
  logic incomplete_load;
  logic rdata_load;
  logic frames_clk;
  logic incomplete_clk;
  logic rdata_clk;

  assign frames_load     = trailer_written || clear_frames;
  assign incomplete_load = incomplete_written || clear_incomplete;
  assign rdata_load      = selected && !request_write;

  eoc_clock_gate u_frames_gate (
    .clk         (clk),
    .enable      (frames_load),
    .test_enable (scan_enable),
    .gated_clk   (frames_clk)
  );

  eoc_clock_gate u_incomplete_gate (
    .clk         (clk),
    .enable      (incomplete_load),
    .test_enable (scan_enable),
    .gated_clk   (incomplete_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_sent_q <= 32'd0;
    end else if (frames_load) begin
      frames_sent_q <= clear_frames ? 32'(trailer_written) : frames_sent_q + 32'(trailer_written);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records_sent_q <= 32'd0;
    end else begin
      records_sent_q <= clear_records ? 32'(records_written) : records_sent_q + 32'(records_written);
    end
  end

  always_ff @(posedge incomplete_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_incomplete_q <= 32'd0;
    end else if (incomplete_load) begin
      frames_incomplete_q <= clear_incomplete ? 32'(incomplete_written) : frames_incomplete_q + 32'(incomplete_written);
    end
  end

  // READ DATA
  eoc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (rdata_load) begin
      case (request_address)
        2'd0:    rdata <= frames_sent_q;
        2'd1:    rdata <= records_sent_q;
        2'd2:    rdata <= frames_incomplete_q;
        default: rdata <= 32'd0;
      endcase
    end
  end

endmodule
