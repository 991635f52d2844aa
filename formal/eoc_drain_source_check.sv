// Formal checker of the drain's read data source, bound to eoc_partition.
module eoc_drain_source_check (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic [1:0] write_enable,
  input logic       write_pair,
  input logic       read_enable,
  input logic       read_pair,
  input logic       read_lane
);

  localparam logic [1:0] KIND_RECORD = 2'd0;

  // RESET AT THE START
  logic initial_step = 1'b1;

  always_ff @(posedge clk_core) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_core_n);
    end
  end

  // READ HISTORY
  // The SRAM read in cycle c loads the macro output at the end of c, the capture
  // register takes it at the end of c + 1, and the drain uses it in c + 2.
  logic [1:0] read_seen;
  logic [1:0] pair_seen;
  logic [1:0] lane_seen;
  logic [1:0] written_seen;   // the macro read was also written

  always_ff @(posedge clk_core) begin
    read_seen    <= {read_seen[0], read_enable};
    pair_seen    <= {pair_seen[0], read_pair};
    lane_seen    <= {lane_seen[0], read_lane};
    written_seen <= {written_seen[0], write_enable[read_lane] && write_pair == read_pair};
  end

  // WORD SOURCE
  logic record_word;

  assign record_word = u_drain.token_valid[2] && u_drain.token_kind[2] == KIND_RECORD;

  always_comb begin
    if (rst_core_n && !initial_step && record_word) begin
      a_word_read:      assert (read_seen[1]);
      a_word_pair:      assert (pair_seen[1] == read_pair);
      a_word_lane:      assert (lane_seen[1] == u_drain.token_lane[2]);
      a_word_unwritten: assert (!written_seen[1]);
    end
  end

  // COVERS
  always_comb begin
    if (rst_core_n && !initial_step) begin
      c_word_lane0: cover (record_word && !u_drain.token_lane[2]);
      c_word_lane1: cover (record_word && u_drain.token_lane[2] && read_pair);
    end
  end

endmodule

bind eoc_partition eoc_drain_source_check u_drain_source_check (.*);
