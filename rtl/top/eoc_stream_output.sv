// North-east stream output: transfer stages, eight-beat buffer and the m_axis registers.
module eoc_stream_output #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        credit_return,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  // TRANSFER STAGES
  // Two plain stages carry the beats from the SRAMs towards the pins. The
  // first one decodes tkeep and tlast from the word types.
  logic        stage1_valid_q;
  logic [63:0] stage1_data_q;
  logic        stage1_full_q;      // upper word is not padding
  logic        stage1_last_q;
  logic        stage2_valid_q;
  logic [63:0] stage2_data_q;
  logic        stage2_full_q;
  logic        stage2_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_data_q  <= 64'd0;
      stage1_full_q  <= 1'b0;
      stage1_last_q  <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_data_q  <= 64'd0;
      stage2_full_q  <= 1'b0;
      stage2_last_q  <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid;
      stage1_data_q  <= in_data;
      stage1_full_q  <= in_data[62:61] != 2'b11;
      stage1_last_q  <= in_data[30:29] == 2'b10 || in_data[62:61] == 2'b10;
      stage2_valid_q <= stage1_valid_q;
      stage2_data_q  <= stage1_data_q;
      stage2_full_q  <= stage1_full_q;
      stage2_last_q  <= stage1_last_q;
    end
  end

  // BUFFER
  // Credits keep it from overflowing, so a beat in stage 2 is always written.
  logic [DEPTH-1:0][65:0] buffer_q;
  logic [INDEX_WIDTH:0]   write_index_q;
  logic [INDEX_WIDTH:0]   read_index_q;
  logic                   buffer_empty;
  logic [65:0]            head;
  logic                   load;
  logic                   pop;

  assign buffer_empty = write_index_q == read_index_q;
  assign head         = buffer_q[read_index_q[INDEX_WIDTH-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
    end else begin
      if (stage2_valid_q) begin
        write_index_q <= write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= read_index_q + 1'b1;
      end
    end
  end

  // Each entry loads behind its own gate, opened by a write into it.
  logic [DEPTH-1:0] entry_load;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gated_clk;

    assign entry_load[i] = stage2_valid_q && write_index_q[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i);

    eoc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_q[i] <= '0;
      end else if (entry_load[i]) begin
        buffer_q[i] <= {stage2_last_q, stage2_full_q, stage2_data_q};
      end
    end
  end

  // OUTPUT REGISTERS
  logic keep_upper_q;

  assign load = !m_axis_tvalid || m_axis_tready;
  assign pop  = load && !buffer_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 64'd0;
      m_axis_tlast  <= 1'b0;
      keep_upper_q  <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (load) begin
        m_axis_tvalid <= !buffer_empty;
      end
      if (pop) begin
        m_axis_tdata <= head[63:0];
        keep_upper_q <= head[64];
        m_axis_tlast <= head[65];
      end
      credit_return <= pop;
    end
  end

  assign m_axis_tkeep = {{4{keep_upper_q}}, 4'hf};

  // CHECKS
  logic [INDEX_WIDTH:0] buffer_level;

  assign buffer_level = write_index_q - read_index_q;

  // Gate-level runs start from random state, so the checks wait for a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_buffer_has_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !stage2_valid_q || buffer_level < (INDEX_WIDTH + 1)'(DEPTH));

endmodule
