// Drain: sends each full pair as header, records in write order and summary on the record stream.
module eoc_drain (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_enable,

  // BANK PAIRS
  input  logic                  drain_request,
  input  logic                  drain_pair,
  input  logic [1:0][15:0]      pair_frame_number,
  input  logic [1:0][9:0]       pair_records_written,
  input  logic [1:0][9:0]       pair_records_dropped,
  input  logic [1:0][8:0]       pair_rows_dropped,
  output logic                  drain_start,
  output logic                  drain_done,

  // FRAME BUFFER
  output logic                  read_enable,
  output logic                  read_pair,
  output logic                  read_lane,
  output logic [7:0]            read_address,
  input  logic [1:0][1:0][31:0] read_data,

  // RECORD STREAM
  output logic                  rec_valid,
  input  logic                  rec_ready,
  output logic [31:0]           rec_data,
  output logic                  rec_last
);

  localparam logic [1:0] KIND_RECORD  = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_SUMMARY = 2'd2;

  localparam logic [1:0] SEND_HEADER  = 2'd0;
  localparam logic [1:0] SEND_RECORDS = 2'd1;
  localparam logic [1:0] SEND_SUMMARY = 2'd2;
  localparam logic [1:0] WAIT_SUMMARY = 2'd3;

  // Credits count the words in the read pipeline and in the skid. A read takes three
  // cycles to reach the skid, and five entries keep one word a cycle without rec_ready
  // in the issue decision.
  localparam int SKID_DEPTH = 5;

  // SEQUENCE
  logic       active;
  logic [1:0] phase;
  logic [9:0] record_index;
  logic [9:0] record_count;
  logic [2:0] credits;
  logic       issue;
  logic       pop;

  assign record_count = pair_records_written[read_pair];
  assign issue        = active & (phase != WAIT_SUMMARY) & (credits < 3'(SKID_DEPTH));
  assign drain_start  = ~active & drain_request;
  assign drain_done   = pop & rec_last;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active       <= 1'b0;
      read_pair    <= 1'b0;
      phase        <= SEND_HEADER;
      record_index <= 10'd0;
    end else if (drain_start) begin
      active       <= 1'b1;
      read_pair    <= drain_pair;
      phase        <= SEND_HEADER;
      record_index <= 10'd0;
    end else if (drain_done) begin
      active       <= 1'b0;
    end else if (issue) begin
      case (phase)
        SEND_HEADER: begin
          phase <= (record_count == 10'd0) ? SEND_SUMMARY : SEND_RECORDS;
        end
        SEND_RECORDS: begin
          record_index <= record_index + 10'd1;
          if (record_index + 10'd1 == record_count) begin
            phase <= SEND_SUMMARY;
          end
        end
        default: begin
          phase <= WAIT_SUMMARY;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + {2'd0, issue} - {2'd0, pop};
    end
  end

  // READ PIPELINE
  // Stage 0 drives the SRAM pins, stage 1 is the SRAM output and stage 2 the capture register.
  logic [2:0]      token_valid;
  logic [2:0][1:0] token_kind;
  logic [2:0]      token_lane;
  logic [1:0]      issue_kind;

  assign issue_kind = (phase == SEND_HEADER)  ? KIND_HEADER
                    : (phase == SEND_RECORDS) ? KIND_RECORD
                                              : KIND_SUMMARY;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_valid  <= 3'd0;
      token_kind   <= '0;
      token_lane   <= 3'd0;
      read_address <= 8'd0;
    end else begin
      token_valid  <= {token_valid[1:0], issue};
      token_kind   <= {token_kind[1:0], issue_kind};
      token_lane   <= {token_lane[1:0], record_index[0]};
      read_address <= record_index[8:1];
    end
  end

  assign read_enable = token_valid[0] & (token_kind[0] == KIND_RECORD);
  assign read_lane   = token_lane[0];

  // STREAM WORDS
  logic [15:0] frame_number;
  logic [28:0] summary_fields;
  logic [31:0] header_word;
  logic [31:0] summary_word;
  logic [31:0] word;

  assign frame_number   = pair_frame_number[read_pair];
  assign summary_fields = {pair_rows_dropped[read_pair], pair_records_dropped[read_pair],
                           pair_records_written[read_pair]};
  assign header_word    = {~^frame_number, KIND_HEADER, 13'd0, frame_number};
  assign summary_word   = {~^summary_fields, KIND_SUMMARY, summary_fields};

  always_comb begin
    case (token_kind[2])
      KIND_HEADER:  word = header_word;
      KIND_SUMMARY: word = summary_word;
      default:      word = read_data[read_pair][token_lane[2]];
    endcase
  end

  // SKID
  logic [SKID_DEPTH-1:0]       skid_valid;
  logic [SKID_DEPTH-1:0][31:0] skid_word;
  logic [SKID_DEPTH-1:0]       skid_last;
  logic [SKID_DEPTH-1:0]       shifted_valid;
  logic [SKID_DEPTH-1:0]       free_slot;
  logic                        push;

  assign push = token_valid[2];
  assign pop  = skid_valid[0] & rec_ready;

  assign shifted_valid = pop ? {1'b0, skid_valid[SKID_DEPTH-1:1]} : skid_valid;
  assign free_slot     = ~shifted_valid & {shifted_valid[SKID_DEPTH-2:0], 1'b1};

  // Slot 0 drives rec_data and stays on the free clock. Slots 1 to 4 load behind
  // gates of their own, on a push into the slot or a pop.
  logic [SKID_DEPTH-1:0] slot_fill;
  logic [SKID_DEPTH-1:0] slot_load;

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      slot_fill[i] = push && free_slot[i];
      slot_load[i] = slot_fill[i] || (pop && i < SKID_DEPTH - 1);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_valid   <= '0;
      skid_word[0] <= 32'd0;
      skid_last[0] <= 1'b0;
    end else begin
      skid_valid <= slot_fill | shifted_valid;
      if (slot_fill[0]) begin
        skid_word[0] <= word;
        skid_last[0] <= token_kind[2] == KIND_SUMMARY;
      end else if (pop) begin
        skid_word[0] <= skid_word[1];
        skid_last[0] <= skid_last[1];
      end
    end
  end

  for (genvar i = 1; i < SKID_DEPTH; i++) begin : g_skid_slot
    logic gated_clk;

    eoc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (slot_load[i]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        skid_word[i] <= 32'd0;
        skid_last[i] <= 1'b0;
      end else if (slot_load[i]) begin
        if (slot_fill[i]) begin
          skid_word[i] <= word;
          skid_last[i] <= token_kind[2] == KIND_SUMMARY;
        end else begin
          // The last slot never shifts; the index wraps only to stay in range.
          skid_word[i] <= skid_word[(i + 1) % SKID_DEPTH];
          skid_last[i] <= skid_last[(i + 1) % SKID_DEPTH];
        end
      end
    end
  end

  assign rec_valid = skid_valid[0];
  assign rec_data  = skid_word[0];
  assign rec_last  = skid_last[0];

  // CHECKS
  // Gate-level runs start from random state, so the checks wait for a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_skid_no_overflow: assert property (@(posedge clk_core) !reset_seen || !(push && shifted_valid[SKID_DEPTH-1]));

endmodule
