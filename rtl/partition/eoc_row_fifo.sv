// Row FIFO: flagged rows waiting for the extractor.
module eoc_row_fifo #(
  parameter int WIDTH = 586,
  parameter int DEPTH = 2
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_enable,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full,
  output logic [1:0]       level
);

  if (DEPTH < 1 || DEPTH > 3) begin : gen_depth_check
    $error("eoc_row_fifo: DEPTH must be 1 to 3");
  end

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [1:0]                  write_index;
  logic [1:0]                  read_index;

  // Each slot has its own gate, opened by a push into it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_load;
    logic gated_clk;

    assign slot_load = push && write_index == 2'(i);

    eoc_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (slot_load),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slots[i] <= '0;
      end else if (slot_load) begin
        slots[i] <= push_data;
      end
    end
  end

  assign head_data = slots[read_index];

  // POINTERS
  // A single slot needs no index, and a register there would only hold 0.
  if (DEPTH == 1) begin : gen_single_slot
    assign write_index = 2'd0;
    assign read_index  = 2'd0;
  end else begin : gen_slot_pointers
    function automatic logic [1:0] advance(input logic [1:0] index);
      return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
    endfunction

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        write_index <= 2'd0;
        read_index  <= 2'd0;
      end else begin
        if (push) begin
          write_index <= advance(write_index);
        end
        if (pop) begin
          read_index <= advance(read_index);
        end
      end
    end
  end

  // LEVEL
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      level <= 2'd0;
    end else begin
      level <= level + {1'b0, push} - {1'b0, pop};
    end
  end

  assign empty = level == 2'd0;
  assign full  = level == 2'(DEPTH);

  // CHECKS
  // Gate-level runs start from random state, so the checks wait for a reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow:  assert property (@(posedge clk_core) !reset_seen || !(push && full && !pop));
  a_no_underflow: assert property (@(posedge clk_core) !reset_seen || !(pop && empty));

endmodule
