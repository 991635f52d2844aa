// Partition registers: column masks, event counters and status behind the cfg request port.
module eoc_partition_regs (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            scan_enable,

  // REQUEST PORT
  input  logic            cfg_select,
  input  logic            cfg_write,
  input  logic [5:0]      cfg_address,
  input  logic [31:0]     cfg_wdata,
  output logic [31:0]     cfg_rdata,

  output logic [511:0]    column_mask,

  // EVENTS
  input  logic [1:0]      records_written,
  input  logic [1:0]      records_dropped,
  input  logic            row_dropped,
  input  logic            frame_marked,
  input  logic            frame_skipped,

  // STATUS
  input  logic [1:0][1:0] pair_state,
  input  logic [1:0]      queue_level
);

  // Counters in offset order: RECORDS_WRITTEN, RECORDS_DROPPED, ROWS_DROPPED, FRAMES,
  // FRAMES_SKIPPED.
  localparam logic [5:0] FIRST_COUNTER = 6'h10;
  localparam logic [5:0] STATUS        = 6'h15;

  logic write_request;
  logic read_request;

  assign write_request = cfg_select & cfg_write;
  assign read_request  = cfg_select & ~cfg_write;

  // COLUMN MASKS
  // One gate for each word, opened by the word's write.
  logic [15:0] mask_load;

  for (genvar m = 0; m < 16; m++) begin : g_mask_word
    logic gated_clk;

    assign mask_load[m] = write_request && cfg_address == 6'(m);

    eoc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (mask_load[m]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        column_mask[32*m +: 32] <= {32{1'b1}};
      end else if (mask_load[m]) begin
        column_mask[32*m +: 32] <= cfg_wdata;
      end
    end
  end

  // EVENTS
  // Events are registered once before they count, because they come from the far end
  // of the partition at the end of deep decision logic.
  logic [4:0][1:0] event_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_count <= '0;
    end else begin
      event_count[0] <= records_written;
      event_count[1] <= records_dropped;
      event_count[2] <= {1'b0, row_dropped};
      event_count[3] <= {1'b0, frame_marked};
      event_count[4] <= {1'b0, frame_skipped};
    end
  end

  // COUNTERS
  // A write clears the counter and keeps the event of the same cycle. Each counter
  // has a gate of its own, opened by its registered event or its write.
  logic [4:0][31:0] counter;
  logic [4:0]       counter_write;
  logic [4:0]       counter_load;

  for (genvar c = 0; c < 5; c++) begin : g_counter
    logic gated_clk;

    assign counter_write[c] = write_request && cfg_address == FIRST_COUNTER + 6'(c);
    assign counter_load[c]  = event_count[c] != 2'd0 || counter_write[c];

    eoc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (counter_load[c]),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        counter[c] <= 32'd0;
      end else if (counter_load[c]) begin
        if (counter_write[c]) begin
          counter[c] <= {30'd0, event_count[c]};
        end else begin
          counter[c] <= counter[c] + {30'd0, event_count[c]};
        end
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    if (cfg_address < FIRST_COUNTER) begin
      read_value = column_mask[32*cfg_address[3:0] +: 32];
    end else if (cfg_address < STATUS) begin
      read_value = counter[cfg_address[2:0]];
    end else if (cfg_address == STATUS) begin
      read_value = {26'd0, queue_level, pair_state[1], pair_state[0]};
    end else begin
      read_value = 32'd0;
    end
  end

  eoc_clock_gate u_rdata_gate (
    .clk         (clk_core),
    .enable      (read_request),
    .test_enable (scan_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_rdata <= 32'd0;
    end else if (read_request) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
