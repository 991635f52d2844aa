// Formal checker of the bank pairs, the lane pointers and the drain, bound to eoc_partition.
module eoc_bank_pairs_check (
  input logic                  clk_core,
  input logic                  rst_core_n,

  // PICK REGISTER
  input logic [1:0]            pick_valid,
  input logic [1:0][5:0]       pick_group,
  input logic [1:0][7:0]       pick_map,
  input logic [8:0]            pick_row,
  input logic                  pick_parity,
  input logic                  pick_mark,
  input logic [8:0]            pick_rows_dropped,

  // BANK PAIRS
  input logic [1:0]            record_write,
  input logic [1:0]            records_written,
  input logic [1:0]            records_dropped,
  input logic                  frame_skipped,
  input logic [1:0][1:0]       pair_state,
  input logic [1:0][15:0]      pair_frame_number,
  input logic [1:0][9:0]       pair_records_written,
  input logic [1:0][9:0]       pair_records_dropped,
  input logic [1:0][8:0]       pair_rows_dropped,

  // FRAME BUFFER PINS
  input logic [1:0]            write_enable,
  input logic                  write_pair,
  input logic [1:0][7:0]       write_address,
  input logic [1:0][31:0]      write_data,
  input logic                  read_enable,
  input logic                  read_pair,
  input logic                  read_lane,
  input logic [7:0]            read_address,
  input logic [1:0][1:0][31:0] read_data,

  // RECORD STREAM
  input logic                  rec_valid,
  input logic                  rec_ready,
  input logic [31:0]           rec_data,
  input logic                  rec_last
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] FULL     = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // RESET AT THE START
  logic initial_step = 1'b1;
  logic past_valid   = 1'b0;

  always_ff @(posedge clk_core) begin
    initial_step <= 1'b0;
    past_valid   <= rst_core_n & ~initial_step;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_core_n);
    end
  end

  // FRAME PARITY MODEL
  // Marks leave the extractor in frame order, so the frame at stage S has the parity of
  // the marks seen so far.
  logic        frame_parity;
  logic [15:0] frame_number;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_parity <= 1'b0;
      frame_number <= 16'd0;
    end else if (pick_mark) begin
      frame_parity <= ~frame_parity;
      frame_number <= frame_number + 16'd1;
    end
  end

  // EXTRACTOR PROMISES
  // The second winner exists only with the first, and every pick and mark carries the
  // parity of its frame.
  always_comb begin
    if (rst_core_n) begin
      assume (!pick_valid[1] || pick_valid[0]);
      assume ((pick_valid == 2'd0 && !pick_mark) || pick_parity == frame_parity);
    end
  end

  // PAIR STATE MODEL
  logic [1:0][1:0] model_state;
  logic            first_full;                 // pair that became full first
  logic [9:0]      frame_written;              // records of the frame at stage S written
  logic [9:0]      frame_dropped;
  logic            pair_open;
  logic [1:0]      expected_write;
  logic [1:0]      expected_count;
  logic [1:0]      valid_count;
  logic            summary_taken;
  logic            drain_busy;
  logic            draining_pair;
  logic            start_drain;
  logic            start_pair;

  assign pair_open         = model_state[pick_parity] == FREE || model_state[pick_parity] == FILLING;
  assign expected_write[0] = pick_valid[0] & pair_open & (frame_written < 10'd512);
  assign expected_write[1] = pick_valid[1] & pair_open & (frame_written < 10'd511);
  assign expected_count    = {1'b0, expected_write[0]} + {1'b0, expected_write[1]};
  assign valid_count       = {1'b0, pick_valid[0]} + {1'b0, pick_valid[1]};

  assign summary_taken = rec_valid & rec_ready & rec_last;
  assign drain_busy    = model_state[0] == DRAINING || model_state[1] == DRAINING;
  assign draining_pair = model_state[1] == DRAINING;
  assign start_drain   = ~drain_busy & (model_state[0] == FULL || model_state[1] == FULL);
  assign start_pair    = (model_state[0] == FULL && model_state[1] == FULL) ? first_full
                                                                           : model_state[1] == FULL;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      model_state <= {FREE, FREE};
      first_full  <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        case (model_state[p])
          FREE: begin
            if (pick_mark && pick_parity == 1'(p)) begin
              model_state[p] <= FULL;
            end else if (expected_write[0] && pick_parity == 1'(p)) begin
              model_state[p] <= FILLING;
            end
          end
          FILLING: begin
            if (pick_mark && pick_parity == 1'(p)) begin
              model_state[p] <= FULL;
            end
          end
          FULL: begin
            if (start_drain && start_pair == 1'(p)) begin
              model_state[p] <= DRAINING;
            end
          end
          default: begin
            if (summary_taken) begin
              model_state[p] <= FREE;
            end
          end
        endcase
      end
      if (pick_mark && pair_open && model_state[~pick_parity] != FULL) begin
        first_full <= pick_parity;
      end
    end
  end

  // FRAME COUNTS AT STAGE S
  logic [10:0] dropped_sum;
  logic [9:0]  dropped_next;
  logic [9:0]  written_next;

  assign written_next = frame_written + 10'(expected_count);
  assign dropped_sum  = {1'b0, frame_dropped} + 11'(valid_count - expected_count);
  assign dropped_next = dropped_sum[10] ? 10'd1023 : dropped_sum[9:0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_written <= 10'd0;
      frame_dropped <= 10'd0;
    end else if (pick_mark) begin
      frame_written <= 10'd0;
      frame_dropped <= 10'd0;
    end else begin
      frame_written <= written_next;
      frame_dropped <= dropped_next;
    end
  end

  // STORED FRAME MODEL
  logic [1:0][9:0]  stored_written;
  logic [1:0][9:0]  stored_dropped;
  logic [1:0][8:0]  stored_rows_dropped;
  logic [1:0][15:0] stored_number;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stored_written      <= '0;
      stored_dropped      <= '0;
      stored_rows_dropped <= '0;
      stored_number       <= '0;
    end else if (pick_mark && pair_open) begin
      stored_written[pick_parity]      <= written_next;
      stored_dropped[pick_parity]      <= dropped_next;
      stored_rows_dropped[pick_parity] <= pick_rows_dropped;
      stored_number[pick_parity]       <= frame_number;
    end
  end

  // DECISIONS AT STAGE S
  always_comb begin
    if (rst_core_n && !initial_step) begin
      a_pair_state:      assert (pair_state == model_state);
      a_record_write:    assert (record_write == expected_write);
      a_written_count:   assert (records_written == expected_count);
      a_dropped_count:   assert (records_dropped == valid_count - expected_count);
      a_frame_skipped:   assert (frame_skipped == (pick_mark && !pair_open));
      a_frame_limit:     assert (frame_written <= 10'd512);
      a_one_draining:    assert (!(model_state[0] == DRAINING && model_state[1] == DRAINING));
    end
  end

  // The bookkeeping of a full or draining pair is what its drain sends, so it must
  // match the frame that claimed the pair.
  for (genvar p = 0; p < 2; p++) begin : g_stored
    always_comb begin
      if (rst_core_n && !initial_step && (model_state[p] == FULL || model_state[p] == DRAINING)) begin
        a_written:      assert (pair_records_written[p] == stored_written[p]);
        a_dropped:      assert (pair_records_dropped[p] == stored_dropped[p]);
        a_rows_dropped: assert (pair_rows_dropped[p] == stored_rows_dropped[p]);
        a_number:       assert (pair_frame_number[p] == stored_number[p]);
      end
    end
  end

  // OLDEST FIRST
  // An idle drain starts at the edge after a pair becomes full, so two full pairs never
  // wait at once and the oldest full pair is always the only one.
  always_comb begin
    if (rst_core_n && !initial_step) begin
      a_one_waiting: assert (!(pair_state[0] == FULL && pair_state[1] == FULL));
    end
  end

  logic [1:0][1:0] last_state;

  always_ff @(posedge clk_core) begin
    last_state <= pair_state;
  end

  always_comb begin
    if (past_valid && rst_core_n) begin
      a_drain_waits: assert (!(last_state[0] == FULL || last_state[1] == FULL)
                             || last_state[0] == DRAINING || last_state[1] == DRAINING
                             || pair_state[0] == DRAINING || pair_state[1] == DRAINING);
    end
  end

  // WRITES AT STAGE W
  // The w-th written record of a frame goes to lane w mod 2 at address w / 2, in the
  // pair of its parity.
  function automatic logic [31:0] record_word(input logic [8:0] row, input logic [5:0] group,
                                              input logic [7:0] map);
    logic [30:0] fields;
    fields = {2'b00, 4'd0, row, 2'b00, group, map};
    return {^fields, fields};
  endfunction

  logic [1:0]       next_enable;
  logic [1:0][7:0]  next_address;
  logic [1:0][31:0] next_word;
  logic [1:0]       stage_w_enable;
  logic [1:0][7:0]  stage_w_address;
  logic [1:0][31:0] stage_w_word;
  logic             stage_w_pair;
  logic [9:0]       second_index;

  assign second_index = frame_written + 10'd1;

  always_comb begin
    next_enable  = 2'd0;
    next_address = '0;
    next_word    = '0;
    if (expected_write[0]) begin
      next_enable[frame_written[0]]  = 1'b1;
      next_address[frame_written[0]] = frame_written[8:1];
      next_word[frame_written[0]]    = record_word(pick_row, pick_group[0], pick_map[0]);
    end
    if (expected_write[1]) begin
      next_enable[second_index[0]]  = 1'b1;
      next_address[second_index[0]] = second_index[8:1];
      next_word[second_index[0]]    = record_word(pick_row, pick_group[1], pick_map[1]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_w_enable <= 2'd0;
    end else begin
      stage_w_enable <= next_enable;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_w_address <= next_address;
    stage_w_word    <= next_word;
    stage_w_pair    <= pick_parity;
  end

  always_comb begin
    if (rst_core_n && !initial_step) begin
      a_write_enable: assert (write_enable == stage_w_enable);
      a_write_pair:   assert (write_enable == 2'd0 || write_pair == stage_w_pair);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_comb begin
      if (rst_core_n && !initial_step && write_enable[l]) begin
        a_write_address: assert (write_address[l] == stage_w_address[l]);
        a_write_data:    assert (write_data[l] == stage_w_word[l]);
      end
    end
  end

  // A written pair is filling, or full since the mark that came with its last records.
  // Either way the drain has not read it yet.
  always_comb begin
    if (rst_core_n && !initial_step && write_enable != 2'd0) begin
      a_write_owner: assert (model_state[write_pair] == FILLING || model_state[write_pair] == FULL);
      a_write_read:  assert (!read_enable || read_pair != write_pair);
    end
  end

  // PER PAIR COUNT
  // Records written into each pair since it was last freed, counted at stage W.
  logic [1:0][9:0] pair_written;
  logic [1:0]      stage_w_count;

  assign stage_w_count = {1'b0, write_enable[0]} + {1'b0, write_enable[1]};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_written <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (model_state[p] == DRAINING && summary_taken) begin
          pair_written[p] <= 10'd0;
        end else if (write_pair == 1'(p)) begin
          pair_written[p] <= pair_written[p] + 10'(stage_w_count);
        end
      end
    end
  end

  // DRAIN MODEL
  logic [9:0]  reads_issued;
  logic [10:0] words_taken;
  logic [9:0]  drain_count;
  logic        word_taken;

  assign drain_count = pair_written[draining_pair];
  assign word_taken  = rec_valid & rec_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reads_issued <= 10'd0;
      words_taken  <= 11'd0;
    end else if (!drain_busy) begin
      reads_issued <= 10'd0;
      words_taken  <= 11'd0;
    end else begin
      reads_issued <= reads_issued + 10'(read_enable);
      words_taken  <= words_taken + 11'(word_taken);
    end
  end

  logic [28:0] summary_fields;
  logic [31:0] header_word;
  logic [31:0] summary_word;

  assign summary_fields = {stored_rows_dropped[draining_pair], stored_dropped[draining_pair],
                           stored_written[draining_pair]};
  assign header_word    = {~^stored_number[draining_pair], 2'b01, 13'd0, stored_number[draining_pair]};
  assign summary_word   = {~^summary_fields, 2'b10, summary_fields};

  always_comb begin
    if (rst_core_n && !initial_step) begin
      a_read_in_drain: assert (!read_enable || drain_busy);
      a_word_in_drain: assert (!rec_valid || drain_busy);
      if (drain_busy) begin
        a_drain_count:  assert (drain_count == stored_written[draining_pair]);
        a_reads_bound:  assert (reads_issued <= drain_count);
        a_words_bound:  assert (words_taken <= 11'(drain_count) + 11'd1);
      end
      if (read_enable) begin
        a_read_pair:    assert (read_pair == draining_pair);
        a_read_lane:    assert (read_lane == reads_issued[0]);
        a_read_address: assert (read_address == reads_issued[8:1]);
        a_read_extra:   assert (reads_issued < drain_count);
      end
      if (rec_valid && words_taken == 11'd0) begin
        a_header:       assert (rec_data == header_word && !rec_last);
      end
      if (rec_valid && words_taken == 11'(drain_count) + 11'd1) begin
        a_summary:      assert (rec_data == summary_word && rec_last);
      end
      if (rec_valid && words_taken != 11'(drain_count) + 11'd1) begin
        a_last_only:    assert (!rec_last);
      end
      if (summary_taken) begin
        a_all_read:     assert (reads_issued == drain_count);
      end
    end
  end

  // HELPER ASSERTIONS
  // They tie the model to the counters of eoc_bank_pairs and to the issue pipeline and
  // skid of eoc_drain, so the step case of the induction closes however long rec_ready
  // stays low (Modelling Code and Helper Assertions, section A Helper Is a Claim, so
  // Assert It).
  localparam logic [1:0] KIND_RECORD  = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_SUMMARY = 2'd2;

  localparam logic [1:0] SEND_HEADER  = 2'd0;
  localparam logic [1:0] SEND_RECORDS = 2'd1;
  localparam logic [1:0] WAIT_SUMMARY = 2'd3;

  logic [1:0]      pending_count;
  logic [1:0][9:0] pending;
  logic [2:0]      token_count;
  logic [2:0]      skid_count;
  logic [10:0]     words_issued;
  logic [9:0]      record_index;
  logic [2:0]      token_valid;
  logic [2:0][1:0] token_kind;
  logic [2:0]      token_lane;
  logic [4:0]      skid_valid;
  logic [4:0][31:0] skid_word;
  logic [4:0]      skid_last;
  logic [1:0]      phase;
  logic            read_pending;

  assign record_index = u_drain.record_index;
  assign token_valid  = u_drain.token_valid;
  assign token_kind   = u_drain.token_kind;
  assign token_lane   = u_drain.token_lane;
  assign skid_valid   = u_drain.skid_valid;
  assign skid_word    = u_drain.skid_word;
  assign skid_last    = u_drain.skid_last;
  assign phase        = u_drain.phase;

  assign pending_count = {1'b0, stage_w_enable[0]} + {1'b0, stage_w_enable[1]};
  assign pending[0]    = stage_w_pair ? 10'd0 : 10'(pending_count);
  assign pending[1]    = stage_w_pair ? 10'(pending_count) : 10'd0;
  assign token_count   = 3'(token_valid[0]) + 3'(token_valid[1]) + 3'(token_valid[2]);
  assign skid_count    = 3'(skid_valid[0]) + 3'(skid_valid[1]) + 3'(skid_valid[2]) + 3'(skid_valid[3])
                       + 3'(skid_valid[4]);
  assign words_issued  = (phase == SEND_HEADER)  ? 11'd0
                       : (phase == WAIT_SUMMARY) ? 11'(drain_count) + 11'd2
                                                 : 11'(record_index) + 11'd1;
  assign read_pending  = token_valid[0] && token_kind[0] == KIND_RECORD;

  always_comb begin
    if (rst_core_n && !initial_step) begin
      h_frame_written: assert (u_bank_pairs.frame_written == frame_written);
      h_frame_dropped: assert (u_bank_pairs.frame_dropped == frame_dropped);
      h_frame_number:  assert (u_bank_pairs.frame_number == frame_number);
      h_parity:        assert (frame_number[0] == frame_parity);
      h_filling_pair:  assert (model_state[~frame_parity] != FILLING);
      h_frame_empty:   assert (model_state[frame_parity] == FILLING || frame_written == 10'd0);
      h_skid_packed:   assert (skid_valid == 5'd0 || skid_valid == 5'd1 || skid_valid == 5'd3
                               || skid_valid == 5'd7 || skid_valid == 5'd15 || skid_valid == 5'd31);
      h_active:        assert (u_drain.active == drain_busy);
      if (!drain_busy) begin
        h_idle_pipe:   assert (token_valid == 3'd0 && skid_valid == 5'd0 && u_drain.credits == 3'd0);
      end else begin
        h_read_pair:   assert (u_drain.read_pair == draining_pair);
        h_credits:     assert (4'(u_drain.credits) == 4'(token_count) + 4'(skid_count)
                               && u_drain.credits <= 3'd5);
        h_words:       assert (words_taken + 11'(token_count) + 11'(skid_count) == words_issued);
        h_index:       assert (record_index <= drain_count);
        h_records:     assert (phase != SEND_RECORDS || record_index < drain_count);
        h_after:       assert (phase == SEND_HEADER || phase == SEND_RECORDS || record_index == drain_count);
        h_header_idx:  assert (phase != SEND_HEADER || record_index == 10'd0);
        h_reads:       assert (reads_issued == record_index - 10'(read_pending));
      end
      if (read_pending) begin
        h_read_address: assert (u_drain.read_address == 8'((record_index - 10'd1) >> 1));
        h_read_lane:    assert (token_lane[0] == (record_index[0] ^ 1'b1));
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair_count
    always_comb begin
      if (rst_core_n && !initial_step) begin
        case (model_state[p])
          FREE:    h_free:    assert (pair_written[p] == 10'd0 && pending[p] == 10'd0);
          FILLING: h_filling: assert (pair_written[p] + pending[p] == frame_written);
          default: h_stored:  assert (pair_written[p] + pending[p] == stored_written[p]
                                      && stored_written[p] <= 10'd512);
        endcase
      end
    end
  end

  // Word number of every token and skid entry in the current drain, from which its kind
  // and the content of the header and summary entries follow.
  logic [4:0][10:0] skid_number;
  logic [2:0][10:0] token_number;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      skid_number[i] = words_taken + 11'(i);
    end
    token_number[2] = words_taken + 11'(skid_count);
    token_number[1] = token_number[2] + 11'(token_valid[2]);
    token_number[0] = token_number[1] + 11'(token_valid[1]);
  end

  for (genvar i = 0; i < 5; i++) begin : g_skid
    always_comb begin
      if (rst_core_n && !initial_step && drain_busy && skid_valid[i]) begin
        h_skid_header:  assert (skid_number[i] != 11'd0 || (skid_word[i] == header_word && !skid_last[i]));
        h_skid_summary: assert (skid_number[i] != 11'(drain_count) + 11'd1
                                || (skid_word[i] == summary_word && skid_last[i]));
        h_skid_last:    assert (skid_number[i] == 11'(drain_count) + 11'd1 || !skid_last[i]);
        h_skid_range:   assert (skid_number[i] <= 11'(drain_count) + 11'd1);
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_token
    always_comb begin
      if (rst_core_n && !initial_step && drain_busy && token_valid[j]) begin
        h_token_kind:  assert (token_kind[j] == ((token_number[j] == 11'd0) ? KIND_HEADER
                                               : (token_number[j] == 11'(drain_count) + 11'd1) ? KIND_SUMMARY
                                                                                               : KIND_RECORD));
        h_token_lane:  assert (token_kind[j] != KIND_RECORD || token_lane[j] == ~token_number[j][0]);
        h_token_range: assert (token_number[j] <= 11'(drain_count) + 11'd1);
      end
    end
  end

  // TRACKED RECORD
  // The first record written with the value tracked_data, held from the start. The
  // macros are cut out of this proof, so a read of its SRAM word returns it two cycles
  // later at the capture register, as the kit model does. It must then leave as record
  // number w + 1 of its drain, after the header.
  logic [31:0] tracked_data;
  logic        tracked_stored;
  logic        tracked_read;
  logic        tracked_pair;
  logic        tracked_lane;
  logic [7:0]  tracked_address;
  logic [9:0]  tracked_index;
  logic [1:0]  tracked_fetch;
  logic [1:0]  tracked_match;
  logic        tracked_write;
  logic        tracked_hit;
  logic        tracked_taken;

  always_ff @(posedge clk_core) begin
    tracked_data <= tracked_data;
  end

  assign tracked_match[0] = write_enable[0] & (write_data[0] == tracked_data);
  assign tracked_match[1] = write_enable[1] & (write_data[1] == tracked_data);
  assign tracked_write    = ~tracked_stored & ~tracked_read & (tracked_match != 2'd0);
  assign tracked_hit      = tracked_stored & read_enable & (read_pair == tracked_pair)
                          & (read_lane == tracked_lane) & (read_address == tracked_address);
  assign tracked_taken    = tracked_read & word_taken & (words_taken == 11'(tracked_index) + 11'd1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tracked_stored  <= 1'b0;
      tracked_read    <= 1'b0;
      tracked_pair    <= 1'b0;
      tracked_lane    <= 1'b0;
      tracked_address <= 8'd0;
      tracked_index   <= 10'd0;
      tracked_fetch   <= 2'd0;
    end else begin
      tracked_fetch <= {tracked_fetch[0], tracked_hit};
      if (tracked_write) begin
        tracked_stored  <= 1'b1;
        tracked_pair    <= write_pair;
        tracked_lane    <= ~tracked_match[0];
        tracked_address <= tracked_match[0] ? write_address[0] : write_address[1];
        tracked_index   <= {1'b0, tracked_match[0] ? write_address[0] : write_address[1], ~tracked_match[0]};
      end else if (tracked_hit) begin
        tracked_stored <= 1'b0;
        tracked_read   <= 1'b1;
      end else if (tracked_taken) begin
        tracked_read <= 1'b0;
      end
    end
  end

  always_comb begin
    if (rst_core_n && tracked_fetch[1]) begin
      assume (read_data[tracked_pair][tracked_lane] == tracked_data);
    end
  end

  always_comb begin
    if (rst_core_n && !initial_step) begin
      a_no_overwrite:    assert (!(tracked_stored && write_enable[tracked_lane] && write_pair == tracked_pair
                                   && write_address[tracked_lane] == tracked_address));
      a_tracked_record:  assert (!(tracked_read && rec_valid && words_taken == 11'(tracked_index) + 11'd1)
                                 || rec_data == tracked_data);
      h_tracked_once:    assert (!(tracked_stored && tracked_read));
      h_tracked_index:   assert (tracked_index == {1'b0, tracked_address, tracked_lane});
      if (tracked_stored) begin
        h_stored_count:  assert (tracked_index < pair_written[tracked_pair]);
        h_stored_owner:  assert (model_state[tracked_pair] != FREE);
        h_stored_unread: assert (model_state[tracked_pair] != DRAINING || reads_issued <= tracked_index);
      end
      if (tracked_read) begin
        h_read_owner:    assert (model_state[tracked_pair] == DRAINING && draining_pair == tracked_pair);
        h_read_done:     assert (reads_issued > tracked_index && words_taken <= 11'(tracked_index) + 11'd1);
      end
      if (tracked_fetch[0]) begin
        h_fetch1:        assert (tracked_read && token_valid[1] && token_number[1] == 11'(tracked_index) + 11'd1);
      end
      if (tracked_fetch[1]) begin
        h_fetch2:        assert (tracked_read && token_valid[2] && token_number[2] == 11'(tracked_index) + 11'd1);
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_tracked_skid
    always_comb begin
      if (rst_core_n && !initial_step && tracked_read && skid_valid[i]
          && skid_number[i] == 11'(tracked_index) + 11'd1) begin
        h_tracked_skid: assert (skid_word[i] == tracked_data);
      end
    end
  end

  // COVERS

  for (genvar p = 0; p < 2; p++) begin : g_cover
    always_comb begin
      if (past_valid && rst_core_n) begin
        c_filling:         cover (pair_state[p] == FILLING);
        c_full:            cover (pair_state[p] == FULL);
        c_draining:        cover (pair_state[p] == DRAINING);
        c_free_to_filling: cover (last_state[p] == FREE && pair_state[p] == FILLING);
        c_free_to_full:    cover (last_state[p] == FREE && pair_state[p] == FULL);
        c_filling_to_full: cover (last_state[p] == FILLING && pair_state[p] == FULL);
        c_full_to_drain:   cover (last_state[p] == FULL && pair_state[p] == DRAINING);
        c_drain_to_free:   cover (last_state[p] == DRAINING && pair_state[p] == FREE);
      end
    end
  end

  always_comb begin
    if (past_valid && rst_core_n) begin
      c_skipped:         cover (frame_skipped);
      c_busy_drop:       cover (pick_valid[0] && !pair_open);
      c_skid_full:       cover (skid_valid == 5'd31 && !rec_ready);
      c_tracked_record:  cover (tracked_taken && tracked_index == 10'd3);
      c_three_records:   cover (summary_taken && drain_count == 10'd3);
    end
  end

endmodule

bind eoc_partition eoc_bank_pairs_check u_bank_pairs_check (.*);
