// Bank pairs: ownership of the two SRAM pairs, write pointer and frame bookkeeping.
module eoc_bank_pairs (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_enable,

  // RECORDS AND MARK AT STAGE S
  input  logic [1:0]       record_valid,         // in pick order
  input  logic             record_pair,          // frame parity of the records and mark
  input  logic             mark_valid,
  input  logic [8:0]       mark_rows_dropped,
  output logic [1:0]       record_write,
  output logic             lane_swap,            // record 0 goes to lane 1
  output logic [7:0]       lane0_address,
  output logic [7:0]       lane1_address,

  // COUNTER EVENTS
  output logic [1:0]       records_written,
  output logic [1:0]       records_dropped,
  output logic             frame_skipped,

  // DRAIN
  input  logic             drain_start,
  input  logic             drain_done,
  output logic             drain_request,
  output logic             drain_pair,
  output logic [1:0][1:0]  pair_state,
  output logic [1:0][15:0] pair_frame_number,
  output logic [1:0][9:0]  pair_records_written,
  output logic [1:0][9:0]  pair_records_dropped,
  output logic [1:0][8:0]  pair_rows_dropped
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] FULL     = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // CURRENT FRAME
  logic [9:0]  frame_written;            // records written, 0 to 512
  logic [9:0]  frame_dropped;            // saturates at 1023
  logic [15:0] frame_number;

  // WRITE DECISION
  logic       pair_open;
  logic       room_for_two;
  logic [9:0] written_next;
  logic [9:0] dropped_sum;
  logic [9:0] dropped_next;

  assign pair_open    = ~pair_state[record_pair][1];
  assign room_for_two = ~frame_written[9] & (frame_written[8:0] != 9'd511);

  assign record_write[0] = record_valid[0] & pair_open & ~frame_written[9];
  assign record_write[1] = record_valid[1] & pair_open & room_for_two;

  assign records_written = {1'b0, record_write[0]} + {1'b0, record_write[1]};
  assign records_dropped = {1'b0, record_valid[0] & ~record_write[0]}
                         + {1'b0, record_valid[1] & ~record_write[1]};

  assign written_next = frame_written + {8'd0, records_written};
  assign dropped_sum  = frame_dropped + {8'd0, records_dropped};
  assign dropped_next = (dropped_sum < frame_dropped) ? 10'd1023 : dropped_sum;

  // LANES
  // Written record w goes to lane w mod 2 at address w / 2. An odd pointer therefore
  // swaps the lanes and moves lane 0 on to the next address.
  assign lane_swap     = frame_written[0];
  assign lane1_address = frame_written[8:1];
  assign lane0_address = frame_written[8:1] + {7'd0, frame_written[0]};

  // END OF FRAME
  assign frame_skipped = mark_valid & ~pair_open;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_written <= 10'd0;
      frame_dropped <= 10'd0;
    end else if (mark_valid) begin
      frame_written <= 10'd0;
      frame_dropped <= 10'd0;
    end else begin
      frame_written <= written_next;
      frame_dropped <= dropped_next;
    end
  end

  // FRAME NUMBER AND PAIR SUMMARIES
  // These load only at a mark, each behind its own gate.
  logic frame_clk;

  eoc_clock_gate u_frame_gate (
    .clk         (clk_core),
    .enable      (mark_valid),
    .test_enable (scan_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_number <= 16'd0;
    end else if (mark_valid) begin
      frame_number <= frame_number + 16'd1;
    end
  end

  logic [1:0] summary_load;

  for (genvar p = 0; p < 2; p++) begin : g_summary
    logic gated_clk;

    assign summary_load[p] = mark_valid && pair_open && record_pair == 1'(p);

    eoc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (summary_load[p]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        pair_frame_number[p]    <= 16'd0;
        pair_records_written[p] <= 10'd0;
        pair_records_dropped[p] <= 10'd0;
        pair_rows_dropped[p]    <= 9'd0;
      end else if (summary_load[p]) begin
        pair_frame_number[p]    <= frame_number;
        pair_records_written[p] <= written_next;
        pair_records_dropped[p] <= dropped_next;
        pair_rows_dropped[p]    <= mark_rows_dropped;
      end
    end
  end

  // PAIR STATES
  logic draining_pair;

  assign draining_pair = pair_state[1] == DRAINING;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_state <= {FREE, FREE};
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (mark_valid && pair_open && record_pair == 1'(p)) begin
          pair_state[p] <= FULL;
        end else if (record_write[0] && record_pair == 1'(p)) begin
          pair_state[p] <= FILLING;
        end else if (drain_start && drain_pair == 1'(p)) begin
          pair_state[p] <= DRAINING;
        end else if (drain_done && draining_pair == 1'(p)) begin
          pair_state[p] <= FREE;
        end
      end
    end
  end

  // DRAIN ORDER
  // Two full pairs never wait at once (a_one_waiting), so the full pair is
  // the one to drain.
  assign drain_request = (pair_state[0] == FULL) | (pair_state[1] == FULL);
  assign drain_pair    = pair_state[1] == FULL;

  // CHECKS
  // Gate-level runs start from random state, so the checks wait for a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_drain_only_full:    assert property (@(posedge clk_core) !reset_seen || !drain_start || pair_state[drain_pair] == FULL);
  a_done_only_draining: assert property (@(posedge clk_core) !reset_seen || !drain_done || pair_state[draining_pair] == DRAINING);

endmodule
