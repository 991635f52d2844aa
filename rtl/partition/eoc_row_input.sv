// Row input: pin register, column mask and group flags, and the end-of-frame mark.
module eoc_row_input (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_enable,

  // ROW BUS
  input  logic         row_valid,
  input  logic         row_beat,
  input  logic [8:0]   row_address,
  input  logic [255:0] row_data,

  input  logic [511:0] column_mask,
  input  logic         queue_space,      // the row FIFO can take a row at this edge

  // ROW TO THE FIFO
  output logic         row_push,
  output logic [511:0] row_bits,
  output logic [63:0]  row_flags,
  output logic [8:0]   row_number,
  output logic         row_parity,
  output logic         row_dropped,

  // END-OF-FRAME MARK
  output logic         mark_new,
  output logic [8:0]   mark_rows_dropped
);

  // STAGE I
  logic         pin_valid;
  logic         pin_beat;
  logic [8:0]   pin_address;
  logic [255:0] pin_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pin_valid   <= 1'b0;
      pin_beat    <= 1'b0;
      pin_address <= 9'd0;
      pin_data    <= 256'd0;
    end else begin
      pin_valid   <= row_valid;
      pin_beat    <= row_beat;
      pin_address <= row_address;
      pin_data    <= row_data;
    end
  end

  // MASK AND GROUP FLAGS
  // Each half has its own mask gates to keep a flag two levels deep. Beat 0 is held
  // after masking and beat 1 goes straight to stage M.
  logic [255:0] low_masked;
  logic [255:0] high_masked;
  logic [31:0]  low_group_flags;
  logic [31:0]  high_group_flags;

  assign low_masked  = pin_data & column_mask[255:0];
  assign high_masked = pin_data & column_mask[511:256];

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      low_group_flags[g]  = |low_masked[8*g +: 8];
      high_group_flags[g] = |high_masked[8*g +: 8];
    end
  end

  // HELD BEAT 0
  // low_valid loads in every cycle. The rest loads only with beat 0, behind its own
  // gate, and is read only while low_valid is high.
  logic         in_frame;                // beat 0 of row 0 seen since reset
  logic         low_valid;
  logic [8:0]   low_address;
  logic [255:0] low_bits;
  logic [31:0]  low_flags;
  logic         first_row;
  logic         beat0_load;
  logic         beat0_clk;

  assign first_row  = pin_valid & ~pin_beat & (pin_address == 9'd0);
  assign beat0_load = pin_valid & ~pin_beat;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= beat0_load & (in_frame | first_row);
    end
  end

  eoc_clock_gate u_beat0_gate (
    .clk         (clk_core),
    .enable      (beat0_load),
    .test_enable (scan_enable),
    .gated_clk   (beat0_clk)
  );

  always_ff @(posedge beat0_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_frame    <= 1'b0;
      low_address <= 9'd0;
      low_bits    <= 256'd0;
      low_flags   <= 32'd0;
    end else if (beat0_load) begin
      in_frame    <= in_frame | first_row;
      low_address <= pin_address;
      low_bits    <= low_masked;
      low_flags   <= low_group_flags;
    end
  end

  // STAGE M
  logic row_complete;
  logic row_flagged;

  assign row_complete = pin_valid & pin_beat & low_valid & (pin_address == low_address);
  assign row_bits     = {high_masked, low_bits};
  assign row_flags    = {high_group_flags, low_flags};
  assign row_number   = pin_address;
  assign row_flagged  = |row_flags;
  assign row_push     = row_complete & row_flagged & queue_space;
  assign row_dropped  = row_complete & row_flagged & ~queue_space;
  assign mark_new     = row_complete & (pin_address == 9'd511);

  // FRAME PARITY AND DROPPED ROWS
  logic [8:0] frame_rows_dropped;

  assign mark_rows_dropped = (row_dropped && frame_rows_dropped != 9'd511) ? frame_rows_dropped + 9'd1
                                                                           : frame_rows_dropped;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      row_parity         <= 1'b0;
      frame_rows_dropped <= 9'd0;
    end else begin
      row_parity         <= row_parity ^ mark_new;
      frame_rows_dropped <= mark_new ? 9'd0 : mark_rows_dropped;
    end
  end

endmodule
