// Extractor: takes the two lowest-numbered flagged groups of its row in every cycle.
module eoc_extractor (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_enable,

  // ROW FIFO HEAD
  input  logic             head_valid,
  input  logic [511:0]     head_data,
  input  logic [63:0]      head_flags,
  input  logic [8:0]       head_row,
  input  logic             head_parity,
  output logic             head_pop,
  input  logic [1:0]       queue_level,
  input  logic             queue_push,

  // END-OF-FRAME MARK FROM STAGE M
  input  logic             mark_new,
  input  logic             mark_parity,
  input  logic [8:0]       mark_rows_dropped,

  output logic             busy,

  // PICK REGISTER
  output logic [1:0]       pick_valid,
  output logic [1:0][5:0]  pick_group,
  output logic [1:0][7:0]  pick_map,
  output logic [8:0]       pick_row,
  output logic             pick_parity,
  output logic             pick_mark,
  output logic [8:0]       pick_rows_dropped
);

  // HELPERS
  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{one_hot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // True for at least `threshold` ones (1 to 5). The count is a thermometer code merged
  // pairwise in a tree to keep it shallow.
  function automatic logic at_least(input logic [63:0] bits, input logic [2:0] threshold);
    logic [63:0][5:0] count;
    logic [5:0]       merged;
    for (int i = 0; i < 64; i++) begin
      count[i] = {4'd0, bits[i], 1'b1};
    end
    for (int width = 1; width < 64; width = width * 2) begin
      for (int i = 0; i < 64; i = i + 2 * width) begin
        merged = 6'd1;
        for (int k = 1; k < 6; k++) begin
          for (int j = 0; j <= k; j++) begin
            merged[k] = merged[k] | (count[i][j] & count[i + width][k - j]);
          end
        end
        count[i] = merged;
      end
    end
    return count[0][threshold];
  endfunction

  // CURRENT ROW
  logic [63:0]  flags;
  logic [511:0] data;
  logic [8:0]   row;
  logic         parity;
  logic         eof;
  logic [8:0]   eof_rows_dropped;

  // GROUP LEVEL
  logic [7:0][7:0] first_in_group;
  logic [7:0][7:0] second_in_group;
  logic [7:0]      group_any;
  logic [7:0]      group_two;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      first_in_group[g]  = lowest_one(flags[8*g +: 8]);
      second_in_group[g] = lowest_one(flags[8*g +: 8] & ~first_in_group[g]);
      group_any[g]       = |flags[8*g +: 8];
      group_two[g]       = |second_in_group[g];
    end
  end

  // ROW LEVEL
  logic [7:0] first_group;
  logic [7:0] next_group;
  logic       pair_in_first;

  assign first_group   = lowest_one(group_any);
  assign next_group    = lowest_one(group_any & ~first_group);
  assign pair_in_first = |(first_group & group_two);

  // WINNERS
  logic [63:0] winner0;
  logic [63:0] winner1;
  logic [63:0] flags_left;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      winner0[8*g +: 8] = {8{first_group[g]}} & first_in_group[g];
      winner1[8*g +: 8] = ({8{first_group[g] & pair_in_first}} & second_in_group[g])
                        | ({8{next_group[g] & ~pair_in_first}} & first_in_group[g]);
    end
  end

  assign flags_left = flags & ~winner0 & ~winner1;

  // HIT MAPS AND GROUP NUMBERS
  logic [7:0] map0;
  logic [7:0] map1;
  logic [7:0] position0;
  logic [7:0] position1;
  logic [5:0] group0;
  logic [5:0] group1;

  always_comb begin
    map0      = 8'd0;
    map1      = 8'd0;
    position0 = 8'd0;
    position1 = 8'd0;
    for (int j = 0; j < 64; j++) begin
      map0 = map0 | ({8{winner0[j]}} & data[8*j +: 8]);
      map1 = map1 | ({8{winner1[j]}} & data[8*j +: 8]);
    end
    for (int g = 0; g < 8; g++) begin
      position0 = position0 | winner0[8*g +: 8];
      position1 = position1 | winner1[8*g +: 8];
    end
  end

  assign group0 = {encode(first_group), encode(position0)};
  assign group1 = {encode(pair_in_first ? first_group : next_group), encode(position1)};

  // LOAD DECISION
  // The last pick is known one cycle ahead and held in a flop, because its select
  // fans out to the whole row register.
  logic       last_pick;
  logic       take_row;
  logic [1:0] level_next;
  logic       head_over_two;
  logic       flags_over_four;

  assign head_over_two   = at_least(head_flags, 3'd3);
  assign flags_over_four = at_least(flags, 3'd5);
  assign take_row    = ~busy | last_pick;
  assign head_pop    = take_row & head_valid;
  assign level_next  = queue_level + {1'b0, queue_push} - {1'b0, head_pop};

  // MARK ROUTING
  logic       mark_waiting;              // mark queued behind rows in the FIFO
  logic [1:0] mark_ahead;                // FIFO rows still ahead of it
  logic [8:0] mark_wait_rows_dropped;
  logic       row_held;
  logic       attach_new;
  logic       alone_new;
  logic       queue_new;
  logic       attach_waiting;

  assign row_held       = head_pop | (busy & ~last_pick);
  assign attach_new     = mark_new & (level_next == 2'd0) & row_held;
  assign alone_new      = mark_new & (level_next == 2'd0) & ~row_held;
  assign queue_new      = mark_new & (level_next != 2'd0);
  assign attach_waiting = mark_waiting & head_pop & (mark_ahead == 2'd1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mark_waiting           <= 1'b0;
      mark_ahead             <= 2'd0;
      mark_wait_rows_dropped <= 9'd0;
    end else if (queue_new) begin
      mark_waiting           <= 1'b1;
      mark_ahead             <= level_next;
      mark_wait_rows_dropped <= mark_rows_dropped;
    end else if (mark_waiting && head_pop) begin
      mark_waiting           <= mark_ahead != 2'd1;
      mark_ahead             <= mark_ahead - 2'd1;
    end
  end

  // ROW REGISTER
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy      <= 1'b0;
      last_pick <= 1'b0;
    end else begin
      busy      <= head_pop | alone_new | (busy & ~last_pick);
      last_pick <= head_pop ? ~head_over_two : alone_new | (busy & ~last_pick & ~flags_over_four);
    end
  end

  // A finished row leaves its flags at zero, which is also the state a mark entering
  // alone needs. This keeps the mark logic off the flag register.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flags <= 64'd0;
    end else begin
      flags <= head_pop ? head_flags : flags_left;
    end
  end

  // MARK OF THE CURRENT ROW
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      parity           <= 1'b0;
      eof              <= 1'b0;
      eof_rows_dropped <= 9'd0;
    end else if (head_pop) begin
      parity           <= head_parity;
      eof              <= attach_new | attach_waiting;
      eof_rows_dropped <= attach_new ? mark_rows_dropped : mark_wait_rows_dropped;
    end else if (alone_new) begin
      parity           <= mark_parity;
      eof              <= 1'b1;
      eof_rows_dropped <= mark_rows_dropped;
    end else if (attach_new) begin
      eof              <= 1'b1;
      eof_rows_dropped <= mark_rows_dropped;
    end else if (last_pick) begin
      eof              <= 1'b0;
    end
  end

  // ROW DATA
  // The hit maps of a pick come from this copy, which changes only at a load. The last
  // pair of a row is thus selected before the next row replaces it.
  logic row_clk;

  eoc_clock_gate u_row_gate (
    .clk         (clk_core),
    .enable      (head_pop),
    .test_enable (scan_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data <= 512'd0;
      row  <= 9'd0;
    end else if (head_pop) begin
      data <= head_data;
      row  <= head_row;
    end
  end

  // PICK REGISTER
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pick_valid        <= 2'd0;
      pick_group        <= '0;
      pick_map          <= '0;
      pick_row          <= 9'd0;
      pick_parity       <= 1'b0;
      pick_mark         <= 1'b0;
      pick_rows_dropped <= 9'd0;
    end else begin
      pick_valid[0]     <= |group_any;
      pick_valid[1]     <= pair_in_first | |next_group;
      pick_group[0]     <= group0;
      pick_group[1]     <= group1;
      pick_map[0]       <= map0;
      pick_map[1]       <= map1;
      pick_row          <= row;
      pick_parity       <= parity;
      pick_mark         <= last_pick & eof;
      pick_rows_dropped <= eof_rows_dropped;
    end
  end

  // CHECKS
  // Gate-level runs start from random state, so the checks wait for a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_last_pick_exact: assert property (@(posedge clk_core)
    !reset_seen || !busy || last_pick == (flags_left == 64'd0));
  a_one_mark_in_flight: assert property (@(posedge clk_core) !reset_seen || !(mark_new && mark_waiting));

endmodule
