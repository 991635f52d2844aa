// Top level of Headwind-EOC: four partitions, record merge, output stream and configuration.
module eoc_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  output logic         cfg_phase,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         row0_valid,
  input  logic         row0_beat,
  input  logic [8:0]   row0_address,
  input  logic [255:0] row0_data,
  input  logic         row1_valid,
  input  logic         row1_beat,
  input  logic [8:0]   row1_address,
  input  logic [255:0] row1_data,
  input  logic         row2_valid,
  input  logic         row2_beat,
  input  logic [8:0]   row2_address,
  input  logic [255:0] row2_data,
  input  logic         row3_valid,
  input  logic         row3_beat,
  input  logic [8:0]   row3_address,
  input  logic [255:0] row3_data,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   s_axil_wstrb,     // accepted and ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // CLOCK AND RESET ROOT
  logic clk_cfg;
  // The configuration slave also reads the core reset, as a timed status.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic cfg_reset_n;

  eoc_clock_reset u_clock_reset (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .scan_mode    (scan_mode),
    .core_reset_n (core_reset_n),
    .cfg_reset_n  (cfg_reset_n),
    .clk_cfg      (clk_cfg),
    .cfg_phase    (cfg_phase)
  );

  // CONFIGURATION SLAVE
  logic        request;
  logic        request_write;
  logic [2:0]  request_target;
  logic [5:0]  request_address;
  logic [31:0] request_wdata;
  logic        request_select;
  logic [31:0] core_rdata;
  logic [3:0]        config_select;
  logic [3:0]        config_write;
  logic [3:0][2:0]   config_target;
  logic [3:0][5:0]   config_address;
  logic [3:0][31:0]  config_wdata;
  logic [3:0][31:0]  config_return;
  logic [3:0]        partition_select;
  logic [3:0][31:0]  partition_rdata;
  logic              return_wait;

  eoc_config_slave u_config (
    .clk_cfg         (clk_cfg),
    .cfg_reset_n     (cfg_reset_n),
    .core_reset_n    (core_reset_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .return_data     (config_return[0]),
    .return_wait     (return_wait)
  );

  // CONFIGURATION BRIDGE
  // The request flop holds for two clk_core cycles and cfg_phase is low in the
  // first of them, so this makes the one-cycle request.
  assign request_select = request && !cfg_phase;

  eoc_config_relay #(
    .PARTITION (0)
  ) u_config_relay0 (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_enable      (scan_enable),
    .return_enable    (return_wait),
    .in_select        (request_select),
    .in_write         (request_write),
    .in_target        (request_target),
    .in_address       (request_address),
    .in_wdata         (request_wdata),
    .out_select       (config_select[0]),
    .out_write        (config_write[0]),
    .out_target       (config_target[0]),
    .out_address      (config_address[0]),
    .out_wdata        (config_wdata[0]),
    .partition_select (partition_select[0]),
    .partition_rdata  (partition_rdata[0]),
    .return_in        (config_return[1]),
    .return_out       (config_return[0])
  );
  eoc_config_relay #(
    .PARTITION (1)
  ) u_config_relay1 (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_enable      (scan_enable),
    .return_enable    (return_wait),
    .in_select        (config_select[0]),
    .in_write         (config_write[0]),
    .in_target        (config_target[0]),
    .in_address       (config_address[0]),
    .in_wdata         (config_wdata[0]),
    .out_select       (config_select[1]),
    .out_write        (config_write[1]),
    .out_target       (config_target[1]),
    .out_address      (config_address[1]),
    .out_wdata        (config_wdata[1]),
    .partition_select (partition_select[1]),
    .partition_rdata  (partition_rdata[1]),
    .return_in        (config_return[2]),
    .return_out       (config_return[1])
  );
  eoc_config_relay #(
    .PARTITION (2)
  ) u_config_relay2 (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_enable      (scan_enable),
    .return_enable    (return_wait),
    .in_select        (config_select[1]),
    .in_write         (config_write[1]),
    .in_target        (config_target[1]),
    .in_address       (config_address[1]),
    .in_wdata         (config_wdata[1]),
    .out_select       (config_select[2]),
    .out_write        (config_write[2]),
    .out_target       (config_target[2]),
    .out_address      (config_address[2]),
    .out_wdata        (config_wdata[2]),
    .partition_select (partition_select[2]),
    .partition_rdata  (partition_rdata[2]),
    .return_in        (config_return[3]),
    .return_out       (config_return[2])
  );
  eoc_config_relay #(
    .PARTITION (3)
  ) u_config_relay3 (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_enable      (scan_enable),
    .return_enable    (return_wait),
    .in_select        (config_select[2]),
    .in_write         (config_write[2]),
    .in_target        (config_target[2]),
    .in_address       (config_address[2]),
    .in_wdata         (config_wdata[2]),
    .out_select       (config_select[3]),
    .out_write        (config_write[3]),
    .out_target       (config_target[3]),
    .out_address      (config_address[3]),
    .out_wdata        (config_wdata[3]),
    .partition_select (partition_select[3]),
    .partition_rdata  (partition_rdata[3]),
    .return_in        (core_rdata),
    .return_out       (config_return[3])
  );

  // PARTITIONS
  logic [3:0]        partition_valid;
  logic [3:0]        partition_ready;
  logic [3:0][31:0]  partition_data;
  logic [4:0][3:0]   scan_link;

  assign scan_link[0] = scan_in;
  assign scan_out     = scan_link[4];

  /* verilator lint_off PINCONNECTEMPTY */
  eoc_partition u_partition0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .row_valid   (row0_valid),
    .row_beat    (row0_beat),
    .row_address (row0_address),
    .row_data    (row0_data),
    .rec_valid   (partition_valid[0]),
    .rec_ready   (partition_ready[0]),
    .rec_data    (partition_data[0]),
    .rec_last    (),
    .cfg_select  (partition_select[0]),
    .cfg_write   (config_write[0]),
    .cfg_address (config_address[0]),
    .cfg_wdata   (config_wdata[0]),
    .cfg_rdata   (partition_rdata[0]),
    .scan_enable (scan_enable),
    .scan_in     (scan_link[0]),
    .scan_out    (scan_link[1])
  );
  eoc_partition u_partition1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .row_valid   (row1_valid),
    .row_beat    (row1_beat),
    .row_address (row1_address),
    .row_data    (row1_data),
    .rec_valid   (partition_valid[1]),
    .rec_ready   (partition_ready[1]),
    .rec_data    (partition_data[1]),
    .rec_last    (),
    .cfg_select  (partition_select[1]),
    .cfg_write   (config_write[1]),
    .cfg_address (config_address[1]),
    .cfg_wdata   (config_wdata[1]),
    .cfg_rdata   (partition_rdata[1]),
    .scan_enable (scan_enable),
    .scan_in     (scan_link[1]),
    .scan_out    (scan_link[2])
  );
  eoc_partition u_partition2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .row_valid   (row2_valid),
    .row_beat    (row2_beat),
    .row_address (row2_address),
    .row_data    (row2_data),
    .rec_valid   (partition_valid[2]),
    .rec_ready   (partition_ready[2]),
    .rec_data    (partition_data[2]),
    .rec_last    (),
    .cfg_select  (partition_select[2]),
    .cfg_write   (config_write[2]),
    .cfg_address (config_address[2]),
    .cfg_wdata   (config_wdata[2]),
    .cfg_rdata   (partition_rdata[2]),
    .scan_enable (scan_enable),
    .scan_in     (scan_link[2]),
    .scan_out    (scan_link[3])
  );
  eoc_partition u_partition3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .row_valid   (row3_valid),
    .row_beat    (row3_beat),
    .row_address (row3_address),
    .row_data    (row3_data),
    .rec_valid   (partition_valid[3]),
    .rec_ready   (partition_ready[3]),
    .rec_data    (partition_data[3]),
    .rec_last    (),
    .cfg_select  (partition_select[3]),
    .cfg_write   (config_write[3]),
    .cfg_address (config_address[3]),
    .cfg_wdata   (config_wdata[3]),
    .cfg_rdata   (partition_rdata[3]),
    .scan_enable (scan_enable),
    .scan_in     (scan_link[3]),
    .scan_out    (scan_link[4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // RECORD RELAYS
  // Each stream enters a skid under its own partition and one relay under
  // every partition that it passes. The partition number goes into record
  // bits 15:14 before the skid, and bit 31 flips by their XOR.
  // Streams from the east pass fewer partitions, so their remaining stages
  // sit at the merger. Every stream then has four two-entry stages, and a
  // partition's drain can run as far ahead of the merge as any other's:
  // with fewer stages, partition 3's summary word was accepted too late to
  // free its bank pair for the first records two frames on.
  localparam int STAGES = 4;

  logic [3:0][31:0]             filled_data;
  logic [3:0][STAGES:0]         stage_valid;
  logic [3:0][STAGES:0]         stage_ready;
  logic [3:0][STAGES:0][31:0]   stage_data;
  logic [3:0]                   merge_valid;
  logic [3:0]                   merge_ready;
  logic [3:0][31:0]             merge_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      filled_data[k] = partition_data[k];
      if (partition_data[k][30:29] == 2'b00) begin
        filled_data[k][15:14] = 2'(k);
        filled_data[k][31]    = partition_data[k][31] ^ (k == 1 || k == 2);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_stream
    assign stage_valid[k][0]  = partition_valid[k];
    assign partition_ready[k] = stage_ready[k][0];
    assign stage_data[k][0]   = filled_data[k];

    // The first stage behind each partition stays free of gates, to keep
    // its clock arrival at the partition boundary.
    for (genvar j = 0; j < STAGES; j++) begin : g_stage
      eoc_record_relay #(
        .GATED (j != 0)
      ) u_relay (
        .clk         (clk_core),
        .rst_n       (core_reset_n),
        .scan_enable (scan_enable),
        .in_valid    (stage_valid[k][j]),
        .in_ready    (stage_ready[k][j]),
        .in_data     (stage_data[k][j]),
        .out_valid   (stage_valid[k][j+1]),
        .out_ready   (stage_ready[k][j+1]),
        .out_data    (stage_data[k][j+1])
      );
    end

    assign merge_valid[k]         = stage_valid[k][STAGES];
    assign stage_ready[k][STAGES] = merge_ready[k];
    assign merge_data[k]          = stage_data[k][STAGES];
  end

  // MERGE
  logic             fifo_space_low;
  logic [1:0]       merged_valid;
  logic [1:0][31:0] merged_word;

  eoc_merger u_merger (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable),
    .in_valid    (merge_valid),
    .in_ready    (merge_ready),
    .in_data     (merge_data),
    .stall       (fifo_space_low),
    .out_valid   (merged_valid),
    .out_word    (merged_word)
  );

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_records;
  logic        beat_trailer;
  logic        beat_incomplete;

  eoc_packer u_packer (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .in_valid        (merged_valid),
    .in_word         (merged_word),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_records    (beat_records),
    .beat_trailer    (beat_trailer),
    .beat_incomplete (beat_incomplete)
  );

  // TOP CORE REGISTERS
  eoc_core_registers u_core_registers (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_enable        (scan_enable),
    .request_select     (config_select[3]),
    .request_core       (config_target[3][2]),
    .request_write      (config_write[3]),
    .request_address    (config_address[3][1:0]),
    .rdata              (core_rdata),
    .trailer_written    (beat_trailer),
    .records_written    (beat_records),
    .incomplete_written (beat_incomplete)
  );

  // OUTPUT FIFO AND STREAM
  logic        credit_return;
  logic        fifo_read_valid;
  logic [63:0] fifo_read_data;

  eoc_output_fifo u_output_fifo (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .write_valid   (beat_valid),
    .write_data    (beat_data),
    .space_low     (fifo_space_low),
    .credit_return (credit_return),
    .read_valid    (fifo_read_valid),
    .read_data     (fifo_read_data)
  );

  eoc_stream_output u_stream_output (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_enable   (scan_enable),
    .in_valid      (fifo_read_valid),
    .in_data       (fifo_read_data),
    .credit_return (credit_return),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
