// Hit sparsifier partition for 512 columns, one of four under eoc_top.
module eoc_partition #(
  parameter int ROW_FIFO_DEPTH = 1
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         row_valid,
  input  logic         row_beat,
  input  logic [8:0]   row_address,
  input  logic [255:0] row_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [31:0]  rec_data,
  output logic         rec_last,

  input  logic         cfg_select,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_address,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  // Scan chains are stitched by the flow after synthesis. scan_enable opens every
  // clock gate.
  input  logic         scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int ROW_WIDTH = 512 + 64 + 9 + 1;

  assign scan_out = 4'd0;

  // STAGES I AND M
  logic [511:0] column_mask;
  logic         queue_space;
  logic         row_push;
  logic [511:0] row_bits;
  logic [63:0]  row_flags;
  logic [8:0]   row_number;
  logic         row_parity;
  logic         row_dropped;
  logic         mark_new;
  logic [8:0]   mark_rows_dropped;

  eoc_row_input u_row_input (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_enable       (scan_enable),
    .row_valid         (row_valid),
    .row_beat          (row_beat),
    .row_address       (row_address),
    .row_data          (row_data),
    .column_mask       (column_mask),
    .queue_space       (queue_space),
    .row_push          (row_push),
    .row_bits          (row_bits),
    .row_flags         (row_flags),
    .row_number        (row_number),
    .row_parity        (row_parity),
    .row_dropped       (row_dropped),
    .mark_new          (mark_new),
    .mark_rows_dropped (mark_rows_dropped)
  );

  // ROW FIFO
  logic [511:0] head_bits;
  logic [63:0]  head_flags;
  logic [8:0]   head_number;
  logic         head_parity;
  logic         head_pop;
  logic         queue_empty;
  logic         queue_full;
  logic [1:0]   queue_level;

  eoc_row_fifo #(
    .WIDTH (ROW_WIDTH),
    .DEPTH (ROW_FIFO_DEPTH)
  ) u_row_fifo (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_enable (scan_enable),
    .push       (row_push),
    .push_data  ({row_parity, row_number, row_flags, row_bits}),
    .pop        (head_pop),
    .head_data  ({head_parity, head_number, head_flags, head_bits}),
    .empty      (queue_empty),
    .full       (queue_full),
    .level      (queue_level)
  );

  assign queue_space = ~queue_full | head_pop;

  // EXTRACTOR
  logic            extractor_busy;
  logic [1:0]      pick_valid;
  logic [1:0][5:0] pick_group;
  logic [1:0][7:0] pick_map;
  logic [8:0]      pick_row;
  logic            pick_parity;
  logic            pick_mark;
  logic [8:0]      pick_rows_dropped;

  eoc_extractor u_extractor (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_enable       (scan_enable),
    .head_valid        (~queue_empty),
    .head_data         (head_bits),
    .head_flags        (head_flags),
    .head_row          (head_number),
    .head_parity       (head_parity),
    .head_pop          (head_pop),
    .queue_level       (queue_level),
    .queue_push        (row_push),
    .mark_new          (mark_new),
    .mark_parity       (row_parity),
    .mark_rows_dropped (mark_rows_dropped),
    .busy              (extractor_busy),
    .pick_valid        (pick_valid),
    .pick_group        (pick_group),
    .pick_map          (pick_map),
    .pick_row          (pick_row),
    .pick_parity       (pick_parity),
    .pick_mark         (pick_mark),
    .pick_rows_dropped (pick_rows_dropped)
  );

  // BANK PAIRS
  logic [1:0]       record_write;
  logic             lane_swap;
  logic [7:0]       lane0_address;
  logic [7:0]       lane1_address;
  logic [1:0]       records_written;
  logic [1:0]       records_dropped;
  logic             frame_skipped;
  logic             drain_start;
  logic             drain_done;
  logic             drain_request;
  logic             drain_pair;
  logic [1:0][1:0]  pair_state;
  logic [1:0][15:0] pair_frame_number;
  logic [1:0][9:0]  pair_records_written;
  logic [1:0][9:0]  pair_records_dropped;
  logic [1:0][8:0]  pair_rows_dropped;

  eoc_bank_pairs u_bank_pairs (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_enable          (scan_enable),
    .record_valid         (pick_valid),
    .record_pair          (pick_parity),
    .mark_valid           (pick_mark),
    .mark_rows_dropped    (pick_rows_dropped),
    .record_write         (record_write),
    .lane_swap            (lane_swap),
    .lane0_address        (lane0_address),
    .lane1_address        (lane1_address),
    .records_written      (records_written),
    .records_dropped      (records_dropped),
    .frame_skipped        (frame_skipped),
    .drain_start          (drain_start),
    .drain_done           (drain_done),
    .drain_request        (drain_request),
    .drain_pair           (drain_pair),
    .pair_state           (pair_state),
    .pair_frame_number    (pair_frame_number),
    .pair_records_written (pair_records_written),
    .pair_records_dropped (pair_records_dropped),
    .pair_rows_dropped    (pair_rows_dropped)
  );

  // RECORD BUILD
  logic [1:0]       write_enable;
  logic             write_pair;
  logic [1:0][7:0]  write_address;
  logic [1:0][31:0] write_data;

  eoc_record_build u_record_build (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .pick_group    (pick_group),
    .pick_map      (pick_map),
    .pick_row      (pick_row),
    .pick_parity   (pick_parity),
    .record_write  (record_write),
    .lane_swap     (lane_swap),
    .lane0_address (lane0_address),
    .lane1_address (lane1_address),
    .write_enable  (write_enable),
    .write_pair    (write_pair),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // FRAME BUFFER
  logic                  read_enable;
  logic                  read_pair;
  logic                  read_lane;
  logic [7:0]            read_address;
  logic [1:0][1:0][31:0] read_data;

  eoc_frame_buffer u_frame_buffer (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .write_enable  (write_enable),
    .write_pair    (write_pair),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_pair     (read_pair),
    .read_lane     (read_lane),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // DRAIN
  eoc_drain u_drain (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_enable          (scan_enable),
    .drain_request        (drain_request),
    .drain_pair           (drain_pair),
    .pair_frame_number    (pair_frame_number),
    .pair_records_written (pair_records_written),
    .pair_records_dropped (pair_records_dropped),
    .pair_rows_dropped    (pair_rows_dropped),
    .drain_start          (drain_start),
    .drain_done           (drain_done),
    .read_enable          (read_enable),
    .read_pair            (read_pair),
    .read_lane            (read_lane),
    .read_address         (read_address),
    .read_data            (read_data),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_data             (rec_data),
    .rec_last             (rec_last)
  );

  // REGISTERS
  eoc_partition_regs u_regs (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_enable     (scan_enable),
    .cfg_select      (cfg_select),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .column_mask     (column_mask),
    .records_written (records_written),
    .records_dropped (records_dropped),
    .row_dropped     (row_dropped),
    .frame_marked    (pick_mark),
    .frame_skipped   (frame_skipped),
    .pair_state      (pair_state),
    .queue_level     (queue_level)
  );

  // SIX-EDGE CHECK
  // A row pushed at edge 1 into an empty FIFO with the extractor idle loads at edge 2 and
  // is picked in cycles 3 and 4. Its first pair must be written or dropped at edge 5 and
  // the second at edge 6. The history below feeds only the assertion and is removed with
  // it in synthesis.
  function automatic logic [6:0] group_count(input logic [63:0] flags);
    logic [6:0] count;
    count = 7'd0;
    for (int g = 0; g < 64; g++) begin
      count = count + {6'd0, flags[g]};
    end
    return count;
  endfunction

  logic [6:0]      pushed_groups;
  logic            uncontended;
  logic [4:0]      check_valid;            // bit n: pushed n + 1 edges ago
  logic [4:0][2:0] check_groups;
  logic [1:0]      dropped_last;           // records dropped at the previous edge
  logic [1:0]      written_now;

  assign pushed_groups = group_count(row_flags);
  assign uncontended   = row_push & queue_empty & ~extractor_busy & (pushed_groups <= 7'd4);
  assign written_now   = {1'b0, write_enable[0]} + {1'b0, write_enable[1]};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      check_valid  <= 5'd0;
      check_groups <= '0;
      dropped_last <= 2'd0;
    end else begin
      check_valid  <= {check_valid[3:0], uncontended};
      check_groups <= {check_groups[3:0], pushed_groups[2:0]};
      dropped_last <= records_dropped;
    end
  end

  // Gate-level runs start from random state, so the checks wait for a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_row_written_by_edge_6: assert property (@(posedge clk_core)
    !reset_seen || (!check_valid[3] || 3'(written_now) + 3'(dropped_last) == ((check_groups[3] > 3'd2) ? 3'd2 : check_groups[3]))
    && (!check_valid[4] || check_groups[4] <= 3'd2 || 3'(written_now) + 3'(dropped_last) == check_groups[4] - 3'd2));

endmodule
