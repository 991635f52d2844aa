// Paired copies of the configuration units on shared inputs, for the write-kind equivalence proofs.
module eoc_config_slave_pair (
  input logic        clk_cfg,
  input logic        cfg_reset_n,
  input logic        core_reset_n,
  input logic        s_axil_awvalid,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic [31:0] s_axil_wdata,
  input logic        s_axil_bready,
  input logic        s_axil_arvalid,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_rready,
  input logic [31:0] return_data
);

  // COPIES
  // The script edits u_mutant after reading, so both start from the same RTL.
  logic [1:0]       awready;
  logic [1:0]       wready;
  logic [1:0]       bvalid;
  logic [1:0][1:0]  bresp;
  logic [1:0]       arready;
  logic [1:0]       rvalid;
  logic [1:0][31:0] rdata;
  logic [1:0][1:0]  rresp;
  logic [1:0]       request;
  logic [1:0]       request_write;
  logic [1:0][2:0]  request_target;
  logic [1:0][5:0]  request_address;
  logic [1:0][31:0] request_wdata;

  eoc_config_slave u_design (
    .clk_cfg         (clk_cfg),
    .cfg_reset_n     (cfg_reset_n),
    .core_reset_n    (core_reset_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (awready[0]),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (wready[0]),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_bvalid   (bvalid[0]),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (bresp[0]),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (arready[0]),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (rvalid[0]),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (rdata[0]),
    .s_axil_rresp    (rresp[0]),
    .request         (request[0]),
    .request_write   (request_write[0]),
    .request_target  (request_target[0]),
    .request_address (request_address[0]),
    .request_wdata   (request_wdata[0]),
    .return_data     (return_data)
  );

  eoc_config_slave u_mutant (
    .clk_cfg         (clk_cfg),
    .cfg_reset_n     (cfg_reset_n),
    .core_reset_n    (core_reset_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (awready[1]),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (wready[1]),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_bvalid   (bvalid[1]),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (bresp[1]),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (arready[1]),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (rvalid[1]),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (rdata[1]),
    .s_axil_rresp    (rresp[1]),
    .request         (request[1]),
    .request_write   (request_write[1]),
    .request_target  (request_target[1]),
    .request_address (request_address[1]),
    .request_wdata   (request_wdata[1]),
    .return_data     (return_data)
  );

  // RESET AT THE START
  logic initial_step = 1'b1;
  logic past_valid   = 1'b0;

  always_ff @(posedge clk_cfg) begin
    initial_step <= 1'b0;
    past_valid   <= cfg_reset_n & ~initial_step;
  end

  always_comb begin
    if (initial_step) begin
      assume (!cfg_reset_n);
    end
  end

  // PORTS
  // request_write is compared only while request is high, because the core side
  // reads it only then.
  always_comb begin
    if (!initial_step) begin
      a_awready: assert (awready[0] == awready[1]);
      a_wready:  assert (wready[0] == wready[1]);
      a_bvalid:  assert (bvalid[0] == bvalid[1]);
      a_bresp:   assert (bresp[0] == bresp[1]);
      a_arready: assert (arready[0] == arready[1]);
      a_rvalid:  assert (rvalid[0] == rvalid[1]);
      a_rdata:   assert (rdata[0] == rdata[1]);
      a_rresp:   assert (rresp[0] == rresp[1]);
      a_request: assert (request[0] == request[1]);
      a_target:  assert (request_target[0] == request_target[1]);
      a_address: assert (request_address[0] == request_address[1]);
      a_wdata:   assert (request_wdata[0] == request_wdata[1]);
      a_request_write: assert (!request[0] || request_write[0] == request_write[1]);
    end
  end

  // HELPERS
  always_comb begin
    if (!initial_step) begin
      h_state:   assert (u_design.state_q == u_mutant.state_q);
      h_wait:    assert (u_design.wait_q == u_mutant.wait_q);
      h_seen:    assert (u_design.reset_seen_q == u_mutant.reset_seen_q);
      h_scratch: assert (u_design.scratch_q == u_mutant.scratch_q);
      h_resp:    assert (u_design.resp_q == u_mutant.resp_q);
      h_request_wait:    assert (!request[0] || u_design.state_q == 3'd3);  // CORE_WAIT
      h_core_wait_write: assert (u_design.state_q != 3'd3 || request_write[0] == request_write[1]);
    end
  end

  // COVERS
  // The copies must part at least once, and a core request must follow.
  logic parted = 1'b0;

  always_ff @(posedge clk_cfg) begin
    if (request_write[0] != request_write[1]) begin
      parted <= 1'b1;
    end
  end

  always_comb begin
    if (past_valid) begin
      c_parted:           cover (request_write[0] != request_write[1]);
      c_request_after:    cover (parted && request[0] && !request_write[0]);
      c_write_after:      cover (parted && request[0] && request_write[0]);
    end
  end

endmodule

module eoc_config_relay_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_enable,
  input logic        return_enable,
  input logic        in_select,
  input logic [1:0]  in_write,        // per copy
  input logic [2:0]  in_target,
  input logic [5:0]  in_address,
  input logic [31:0] in_wdata,
  input logic [31:0] partition_rdata,
  input logic [31:0] return_in
);

  // COPIES
  // One pair of relays for each partition number, all on the same inputs.
  logic [3:0][1:0]       out_select;
  logic [3:0][1:0]       out_write;
  logic [3:0][1:0][2:0]  out_target;
  logic [3:0][1:0][5:0]  out_address;
  logic [3:0][1:0][31:0] out_wdata;
  logic [3:0][1:0]       partition_select;
  logic [3:0][1:0][31:0] return_out;

  for (genvar k = 0; k < 4; k++) begin : g_partition
    for (genvar c = 0; c < 2; c++) begin : g_copy
      eoc_config_relay #(
        .PARTITION (k)
      ) u_relay (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_enable      (scan_enable),
        .return_enable    (return_enable),
        .in_select        (in_select),
        .in_write         (in_write[c]),
        .in_target        (in_target),
        .in_address       (in_address),
        .in_wdata         (in_wdata),
        .out_select       (out_select[k][c]),
        .out_write        (out_write[k][c]),
        .out_target       (out_target[k][c]),
        .out_address      (out_address[k][c]),
        .out_wdata        (out_wdata[k][c]),
        .partition_select (partition_select[k][c]),
        .partition_rdata  (partition_rdata),
        .return_in        (return_in),
        .return_out       (return_out[k][c])
      );
    end
  end

  // RESET AT THE START
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assume (!in_select || in_write[0] == in_write[1]);
  end

  // OUTPUTS
  for (genvar k = 0; k < 4; k++) begin : g_check
    always_comb begin
      if (!initial_step) begin
        a_select:           assert (out_select[k][0] == out_select[k][1]);
        a_partition_select: assert (partition_select[k][0] == partition_select[k][1]);
        a_selected:         assert (!partition_select[k][0] || out_select[k][0]);
        a_target:           assert (out_target[k][0] == out_target[k][1]);
        a_address:          assert (out_address[k][0] == out_address[k][1]);
        a_wdata:            assert (out_wdata[k][0] == out_wdata[k][1]);
        a_return:           assert (return_out[k][0] == return_out[k][1]);
        a_write:            assert (!out_select[k][0] || out_write[k][0] == out_write[k][1]);
      end
    end
  end

endmodule

module eoc_partition_regs_pair (
  input logic            clk_core,
  input logic            rst_core_n,
  input logic            scan_enable,
  input logic            cfg_select,
  input logic [1:0]      cfg_write,   // per copy
  input logic [5:0]      cfg_address,
  input logic [31:0]     cfg_wdata,
  input logic [1:0]      records_written,
  input logic [1:0]      records_dropped,
  input logic            row_dropped,
  input logic            frame_marked,
  input logic            frame_skipped,
  input logic [1:0][1:0] pair_state,
  input logic [1:0]      queue_level
);

  logic [1:0][31:0]  cfg_rdata;
  logic [1:0][511:0] column_mask;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    eoc_partition_regs u_regs (
      .clk_core        (clk_core),
      .rst_core_n      (rst_core_n),
      .scan_enable     (scan_enable),
      .cfg_select      (cfg_select),
      .cfg_write       (cfg_write[c]),
      .cfg_address     (cfg_address),
      .cfg_wdata       (cfg_wdata),
      .cfg_rdata       (cfg_rdata[c]),
      .column_mask     (column_mask[c]),
      .records_written (records_written),
      .records_dropped (records_dropped),
      .row_dropped     (row_dropped),
      .frame_marked    (frame_marked),
      .frame_skipped   (frame_skipped),
      .pair_state      (pair_state),
      .queue_level     (queue_level)
    );
  end

  // RESET AT THE START
  logic initial_step = 1'b1;

  always_ff @(posedge clk_core) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_core_n);
    end
    assume (!cfg_select || cfg_write[0] == cfg_write[1]);
  end

  // OUTPUTS
  always_comb begin
    if (!initial_step) begin
      a_rdata:   assert (cfg_rdata[0] == cfg_rdata[1]);
      a_mask:    assert (column_mask[0] == column_mask[1]);
      h_counter: assert (g_copy[0].u_regs.counter == g_copy[1].u_regs.counter);
      h_events:  assert (g_copy[0].u_regs.event_count == g_copy[1].u_regs.event_count);
    end
  end

endmodule

module eoc_core_registers_pair (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_enable,
  input logic       request_select,
  input logic       request_core,
  input logic [1:0] request_write,   // per copy
  input logic [1:0] request_address,
  input logic       trailer_written,
  input logic [1:0] records_written,
  input logic       incomplete_written
);

  logic [1:0][31:0] rdata;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    eoc_core_registers u_core_registers (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_enable        (scan_enable),
      .request_select     (request_select),
      .request_core       (request_core),
      .request_write      (request_write[c]),
      .request_address    (request_address),
      .rdata              (rdata[c]),
      .trailer_written    (trailer_written),
      .records_written    (records_written),
      .incomplete_written (incomplete_written)
    );
  end

  // RESET AT THE START
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assume (!request_select || request_write[0] == request_write[1]);
  end

  // OUTPUTS
  always_comb begin
    if (!initial_step) begin
      a_rdata:      assert (rdata[0] == rdata[1]);
      h_frames:     assert (g_copy[0].u_core_registers.frames_sent_q == g_copy[1].u_core_registers.frames_sent_q);
      h_records:    assert (g_copy[0].u_core_registers.records_sent_q == g_copy[1].u_core_registers.records_sent_q);
      h_incomplete: assert (g_copy[0].u_core_registers.frames_incomplete_q
                            == g_copy[1].u_core_registers.frames_incomplete_q);
    end
  end

endmodule
