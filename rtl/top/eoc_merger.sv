// Merge of the four partition streams in (row, partition, group) order, up to two words a cycle.
module eoc_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [3:0]       in_valid,
  output logic [3:0]       in_ready,
  input  logic [3:0][31:0] in_data,
  input  logic             stall,       // output FIFO nearly full
  output logic [1:0]       out_valid,   // word 1 only with word 0
  output logic [1:0][31:0] out_word
);

  localparam int DEPTH = 4;

  // STREAM QUEUES
  // Records and summaries wait in a shifting queue, so the two oldest entries
  // reach the order logic straight from flops. Headers wait beside it.
  logic [3:0][DEPTH-1:0][31:0] entry_q;
  logic [3:0][DEPTH-1:0]       entry_valid_q;
  logic [3:0][1:0][16:0]       header_q;          // parity bit and frame number
  logic [3:0][1:0]             header_valid_q;

  // FRAME STATE
  logic                        frame_active_q;
  logic [3:0]                  taking_part_q;
  logic [11:0]                 frame_records_q;
  logic [3:0][3:0]             lower_q;           // [i][j]: header i below header j, modulo 2^16
  logic                        headers_ready_q;

  // HEAD VIEW
  logic [3:0]                  head_valid;
  logic [3:0]                  head_end;
  logic [3:0]                  head_record;
  logic [3:0]                  head_done;         // no more records of this frame from the stream
  logic [3:0]                  next_valid;
  logic [3:0]                  next_end;
  logic [3:0]                  next_record;
  logic [3:0][8:0]             head_row;
  logic [3:0][8:0]             next_row;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_valid[i]  = entry_valid_q[i][0];
      next_valid[i]  = entry_valid_q[i][1];
      head_end[i]    = entry_q[i][0][30];
      next_end[i]    = entry_q[i][1][30];
      head_row[i]    = entry_q[i][0][24:16];
      next_row[i]    = entry_q[i][1][24:16];
      head_record[i] = taking_part_q[i] && head_valid[i] && !head_end[i];
      head_done[i]   = !taking_part_q[i] || (head_valid[i] && head_end[i]);
      next_record[i] = next_valid[i] && !next_end[i];
    end
  end

  // ORDER
  // head_before[i][j] is set when the head of stream i goes before the head of
  // stream j, equal rows going to the lower stream. next_before[i][j] compares
  // the second entry of stream i with the head of stream j in the same way.
  logic [3:0][3:0] head_before;
  logic [3:0][3:0] next_before;

  always_comb begin
    head_before = '0;
    next_before = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          head_before[i][j] = head_row[i] <= head_row[j];
          next_before[i][j] = next_row[i] <= head_row[j];
        end else if (i > j) begin
          next_before[i][j] = next_row[i] < head_row[j];
        end
      end
    end
    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        head_before[i][j] = !head_before[j][i];
      end
    end
  end

  // PICK
  // The head of stream i leaves first when nothing else can precede it. It
  // leaves second when exactly the head of stream j precedes it and the next
  // entry of stream j is known to follow it. A stream whose queue is empty
  // can still send anything, so it blocks every pick behind it.
  logic [3:0][3:0] head_clear;       // [i][j]: stream j sends nothing before head i
  logic [3:0][3:0] next_clear;       // [i][j]: stream j sends nothing before next i
  logic [3:0][3:0] next_follows;     // [j][i]: next j is known to come after head i
  logic [3:0]      first_ok;
  logic [3:0]      second_ok;
  logic [3:0]      pick_first;
  logic [3:0]      pick_next;
  logic [3:0]      pick_second;
  logic            run;

  assign run = frame_active_q && !stall;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          head_clear[i][j]   = 1'b1;
          next_clear[i][j]   = 1'b1;
          next_follows[j][i] = 1'b0;
        end else begin
          head_clear[i][j]   = head_done[j] || (head_record[j] && head_before[i][j]);
          next_clear[i][j]   = head_done[j] || (head_record[j] && next_before[i][j]);
          next_follows[j][i] = next_valid[j] && (next_end[j] || !next_before[j][i]);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first_ok[i]  = &head_clear[i];
      second_ok[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          logic only_j;
          only_j = head_record[j] && head_before[j][i] && next_follows[j][i];
          for (int m = 0; m < 4; m++) begin
            if (m != i && m != j) begin
              only_j = only_j && head_clear[i][m];
            end
          end
          second_ok[i] = second_ok[i] || only_j;
        end
      end
      pick_first[i]  = run && head_record[i] && first_ok[i];
      pick_second[i] = run && head_record[i] && second_ok[i];
      pick_next[i]   = pick_first[i] && next_record[i] && (&next_clear[i]);
    end
  end

  // FRAME CONTROL
  logic       all_done;
  logic       trailer_go;
  logic       align_go;
  logic [3:0] next_part;

  assign all_done   = &head_done;
  assign trailer_go = run && all_done;
  assign align_go   = !stall && headers_ready_q && (!frame_active_q || all_done);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      next_part[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != i && lower_q[j][i]) begin
          next_part[i] = 1'b0;
        end
      end
    end
  end

  // TRAILER AND HEADER WORDS
  logic [3:0]  dropped_records;
  logic [3:0]  dropped_rows;
  logic [30:0] trailer_body;
  logic [31:0] trailer_word;
  logic [15:0] header_frame;
  logic        header_parity;
  logic [31:0] header_word;

  always_comb begin
    header_frame  = 16'd0;
    header_parity = 1'b0;
    for (int i = 0; i < 4; i++) begin
      dropped_records[i] = taking_part_q[i] && (|entry_q[i][0][19:10]);
      dropped_rows[i]    = taking_part_q[i] && (|entry_q[i][0][28:20]);
      // Every stream that takes part holds the same header, so OR selects it.
      if (next_part[i]) begin
        header_frame  = header_frame | header_q[i][0][15:0];
        header_parity = header_parity | header_q[i][0][16];
      end
    end
  end

  assign trailer_body = {2'b10, 5'd0, ~taking_part_q, dropped_rows, dropped_records, frame_records_q};
  assign trailer_word = {^trailer_body, trailer_body};
  assign header_word  = {header_parity, 2'b01, 13'd0, header_frame};

  // OUTPUT WORDS
  logic            first_any;
  logic            second_any;
  logic [1:0][31:0] word_next;

  assign first_any  = |pick_first;
  assign second_any = (|pick_next) || (|pick_second);

  always_comb begin
    word_next[0] = 32'd0;
    word_next[1] = 32'd0;
    for (int i = 0; i < 4; i++) begin
      if (pick_first[i]) begin
        word_next[0] = word_next[0] | entry_q[i][0];
      end
      if (pick_next[i]) begin
        word_next[1] = word_next[1] | entry_q[i][1];
      end
      if (pick_second[i]) begin
        word_next[1] = word_next[1] | entry_q[i][0];
      end
    end
    if (trailer_go) begin
      word_next[0] = word_next[0] | trailer_word;
    end
    if (align_go && !frame_active_q) begin
      word_next[0] = word_next[0] | header_word;
    end
    if (align_go && trailer_go) begin
      word_next[1] = word_next[1] | header_word;
    end
  end

  // QUEUE UPDATE
  // The incoming word is written behind the valid entries before the shift,
  // so only the final shift waits for the picks. Headers are handled alike.
  logic [3:0]                  accept;
  logic [3:0]                  push_entry;
  logic [3:0]                  push_header;
  logic [3:0]                  pop_one;
  logic [3:0]                  pop_two;
  logic [3:0][DEPTH-1:0][31:0] entry_pushed;
  logic [3:0][DEPTH-1:0]       entry_valid_pushed;
  logic [3:0][DEPTH-1:0][31:0] entry_next;
  logic [3:0][DEPTH-1:0]       entry_valid_next;
  logic [3:0][1:0][16:0]       header_pushed;
  logic [3:0][1:0]             header_valid_pushed;
  logic [3:0][1:0][16:0]       header_next;
  logic [3:0][1:0]             header_valid_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      accept[i]      = in_valid[i] && in_ready[i];
      push_header[i] = accept[i] && in_data[i][29];
      push_entry[i]  = accept[i] && !in_data[i][29];
      pop_two[i]     = pick_next[i];
      pop_one[i]     = pick_first[i] || pick_second[i] || (trailer_go && taking_part_q[i]);

      for (int k = 0; k < DEPTH; k++) begin
        if (push_entry[i] && !entry_valid_q[i][k] && (k == 0 || entry_valid_q[i][(k + DEPTH - 1) % DEPTH])) begin
          entry_pushed[i][k]       = in_data[i];
          entry_valid_pushed[i][k] = 1'b1;
        end else begin
          entry_pushed[i][k]       = entry_q[i][k];
          entry_valid_pushed[i][k] = entry_valid_q[i][k];
        end
      end

      for (int k = 0; k < DEPTH; k++) begin
        if (pop_two[i]) begin
          entry_next[i][k]       = (k + 2 < DEPTH) ? entry_pushed[i][(k + 2) % DEPTH] : 32'd0;
          entry_valid_next[i][k] = (k + 2 < DEPTH) ? entry_valid_pushed[i][(k + 2) % DEPTH] : 1'b0;
        end else if (pop_one[i]) begin
          entry_next[i][k]       = (k + 1 < DEPTH) ? entry_pushed[i][(k + 1) % DEPTH] : 32'd0;
          entry_valid_next[i][k] = (k + 1 < DEPTH) ? entry_valid_pushed[i][(k + 1) % DEPTH] : 1'b0;
        end else begin
          entry_next[i][k]       = entry_pushed[i][k];
          entry_valid_next[i][k] = entry_valid_pushed[i][k];
        end
      end

      header_pushed[i]       = header_q[i];
      header_valid_pushed[i] = header_valid_q[i];
      if (push_header[i]) begin
        if (header_valid_q[i][0]) begin
          header_pushed[i][1]       = {in_data[i][31], in_data[i][15:0]};
          header_valid_pushed[i][1] = 1'b1;
        end else begin
          header_pushed[i][0]       = {in_data[i][31], in_data[i][15:0]};
          header_valid_pushed[i][0] = 1'b1;
        end
      end
      if (align_go && next_part[i]) begin
        header_next[i][0]       = header_pushed[i][1];
        header_next[i][1]       = 17'd0;
        header_valid_next[i][0] = header_valid_pushed[i][1];
        header_valid_next[i][1] = 1'b0;
      end else begin
        header_next[i]       = header_pushed[i];
        header_valid_next[i] = header_valid_pushed[i];
      end
    end
  end

  // HEADER COMPARISON
  // Headers stay put while a frame runs, so their order is registered and
  // used from the next cycle on.
  logic [3:0][3:0] lower_next;
  logic            headers_present;

  always_comb begin
    lower_next      = '0;
    headers_present = 1'b1;
    for (int i = 0; i < 4; i++) begin
      headers_present = headers_present && header_valid_q[i][0];
      for (int j = i + 1; j < 4; j++) begin
        logic [15:0] difference;
        difference       = header_q[i][0][15:0] - header_q[j][0][15:0];
        lower_next[i][j] = difference[15];
        lower_next[j][i] = !difference[15] && difference != 16'd0;
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q         <= '0;
      entry_valid_q   <= '0;
      header_valid_q  <= '0;
      in_ready        <= '0;
      frame_active_q  <= 1'b0;
      taking_part_q   <= 4'd0;
      frame_records_q <= 12'd0;
      lower_q         <= '0;
      headers_ready_q <= 1'b0;
      out_valid       <= 2'b00;
      out_word        <= '0;
    end else begin
      entry_q         <= entry_next;
      entry_valid_q   <= entry_valid_next;
      header_valid_q  <= header_valid_next;
      for (int i = 0; i < 4; i++) begin
        in_ready[i] <= !entry_valid_next[i][DEPTH-1] && !header_valid_next[i][1];
      end
      lower_q         <= lower_next;
      headers_ready_q <= headers_present && !align_go;
      if (align_go) begin
        frame_active_q  <= 1'b1;
        taking_part_q   <= next_part;
        frame_records_q <= 12'd0;
      end else begin
        if (trailer_go) begin
          frame_active_q <= 1'b0;
        end
        frame_records_q <= frame_records_q + 12'(first_any) + 12'(second_any);
      end
      out_valid[0] <= first_any || trailer_go || align_go;
      out_valid[1] <= second_any || (trailer_go && align_go);
      out_word     <= word_next;
    end
  end

  // HEADER QUEUES
  // Each queue loads behind its own gate, on a push or when its frame aligns.
  // The alignment term reads lower_q, a free register, rather than header_q.
  logic [3:0] header_load;

  for (genvar i = 0; i < 4; i++) begin : g_header
    logic gated_clk;

    assign header_load[i] = push_header[i] || (align_go && next_part[i]);

    eoc_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_load[i]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        header_q[i] <= '0;
      end else if (header_load[i]) begin
        header_q[i] <= header_next[i];
      end
    end
  end

  // CHECKS
  logic [3:0] queue_full;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_full[i] = entry_valid_q[i][DEPTH-1];
    end
  end

  // Gate-level runs start from random state, so the checks wait for a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (push_entry & queue_full) == 4'd0);
  a_word1_with_word0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !out_valid[1] || out_valid[0]);
  a_one_first_pick: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(pick_first));

endmodule
