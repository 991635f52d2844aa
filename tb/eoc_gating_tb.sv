`timescale 1ns/1ps

package eoc_gating_pkg;
  int  gates_bound = 0;
  int  gates_open_in_shift = 0;
  int  gates_blocking = 0;
  int  gate_errors = 0;
  bit  shift = 0;                                // scan_enable high since the last low phase
  bit  report = 0;
endpackage

// Bound into every eoc_clock_gate of the gated design.
module eoc_clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);
  import eoc_gating_pkg::*;

  localparam int SHIFT_EDGES = 16;

  longint shift_edges = 0;                       // shift edges passed with the enable low
  longint blocked_edges = 0;                     // functional edges held back

  initial gates_bound++;

  always @(negedge clk) begin
    #0.05;
    if (gated_clk !== 1'b0) begin
      $display("[%0t] ERROR %m: gated clock not low while clk is low", $time);
      gate_errors++;
    end
  end

  always @(posedge clk) begin
    #0.05;
    if (shift) begin
      if (gated_clk !== 1'b1) begin
        $display("[%0t] ERROR %m: gated clock does not follow clk in scan shift", $time);
        gate_errors++;
      end else if (enable === 1'b0) shift_edges++;
    end else if (test_enable === 1'b0 && gated_clk === 1'b0) blocked_edges++;
  end

  initial begin
    wait (report);
    if (shift_edges >= SHIFT_EDGES) gates_open_in_shift++;
    else $display("ERROR %m: %0d scan shift edges with the enable low, fewer than %0d", shift_edges, SHIFT_EDGES);
    if (blocked_edges > 0) gates_blocking++;
    else $display("ERROR %m: never held an edge back in functional mode");
  end
endmodule

bind eoc_clock_gate eoc_clock_gate_check u_gate_check (.*);

module eoc_gating_tb;
  import eoc_gating_pkg::*;

  localparam int PARTITIONS = 4;

  // OPTIONS
  int  seed = 1;
  int  expected_gates = 0;                       // every gate of both designs' levels, the divider too
  real period_ns = 7.2;
  real input_delay = 0.72;
  int  watchdog_cycles = 200000;

  // CLOCK
  logic   clk_core = 1'b0;
  longint now = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    input_delay = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) now <= now + 1;

  // INPUTS, SHARED BY BOTH DESIGNS
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [3:0]   scan_in = '0;
  logic         row_valid[PARTITIONS];
  logic         row_beat[PARTITIONS];
  logic [8:0]   row_address[PARTITIONS];
  logic [255:0] row_data[PARTITIONS];
  logic         m_axis_tready = 1'b1;
  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bready = 1'b0;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rready = 1'b0;

  initial
    for (int p = 0; p < PARTITIONS; p++) begin
      row_valid[p] = 1'b0;
      row_beat[p] = 1'b0;
      row_address[p] = '0;
      row_data[p] = '0;
    end

  // OUTPUTS, ONE SET FOR EACH DESIGN
  // Index 0 is the gated RTL, index 1 the RTL of release 1.0.
  logic [1:0]        cfg_phase;
  logic [1:0][3:0]   scan_out;
  logic [1:0]        m_axis_tvalid;
  logic [1:0][63:0]  m_axis_tdata;
  logic [1:0][7:0]   m_axis_tkeep;
  logic [1:0]        m_axis_tlast;
  logic [1:0]        s_axil_awready;
  logic [1:0]        s_axil_wready;
  logic [1:0]        s_axil_bvalid;
  logic [1:0][1:0]   s_axil_bresp;
  logic [1:0]        s_axil_arready;
  logic [1:0]        s_axil_rvalid;
  logic [1:0][31:0]  s_axil_rdata;
  logic [1:0][1:0]   s_axil_rresp;

`define EOC_TOP_PORTS(copy) \
    .clk_core       (clk_core), \
    .rst_core_n     (rst_core_n), \
    .rst_cfg_n      (rst_cfg_n), \
    .cfg_phase      (cfg_phase[copy]), \
    .scan_mode      (scan_mode), \
    .scan_enable    (scan_enable), \
    .scan_in        (scan_in), \
    .scan_out       (scan_out[copy]), \
    .row0_valid     (row_valid[0]), \
    .row0_beat      (row_beat[0]), \
    .row0_address   (row_address[0]), \
    .row0_data      (row_data[0]), \
    .row1_valid     (row_valid[1]), \
    .row1_beat      (row_beat[1]), \
    .row1_address   (row_address[1]), \
    .row1_data      (row_data[1]), \
    .row2_valid     (row_valid[2]), \
    .row2_beat      (row_beat[2]), \
    .row2_address   (row_address[2]), \
    .row2_data      (row_data[2]), \
    .row3_valid     (row_valid[3]), \
    .row3_beat      (row_beat[3]), \
    .row3_address   (row_address[3]), \
    .row3_data      (row_data[3]), \
    .m_axis_tvalid  (m_axis_tvalid[copy]), \
    .m_axis_tready  (m_axis_tready), \
    .m_axis_tdata   (m_axis_tdata[copy]), \
    .m_axis_tkeep   (m_axis_tkeep[copy]), \
    .m_axis_tlast   (m_axis_tlast[copy]), \
    .s_axil_awvalid (s_axil_awvalid), \
    .s_axil_awready (s_axil_awready[copy]), \
    .s_axil_awaddr  (s_axil_awaddr), \
    .s_axil_wvalid  (s_axil_wvalid), \
    .s_axil_wready  (s_axil_wready[copy]), \
    .s_axil_wdata   (s_axil_wdata), \
    .s_axil_wstrb   (s_axil_wstrb), \
    .s_axil_bvalid  (s_axil_bvalid[copy]), \
    .s_axil_bready  (s_axil_bready), \
    .s_axil_bresp   (s_axil_bresp[copy]), \
    .s_axil_arvalid (s_axil_arvalid), \
    .s_axil_arready (s_axil_arready[copy]), \
    .s_axil_araddr  (s_axil_araddr), \
    .s_axil_rvalid  (s_axil_rvalid[copy]), \
    .s_axil_rready  (s_axil_rready), \
    .s_axil_rdata   (s_axil_rdata[copy]), \
    .s_axil_rresp   (s_axil_rresp[copy])

  eoc_top dut (`EOC_TOP_PORTS(0));
  eoc_top_release reference (`EOC_TOP_PORTS(1));

`undef EOC_TOP_PORTS

  // RESULTS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // LOCKSTEP
  // Every output of the gated design must equal that of the release 1.0 RTL in
  // every cycle of functional mode, once both resets have acted.
  // The first difference is reported and the comparison stops there.
  bit     compare = 0;
  bit     diverged = 0;
  longint compared_cycles = 0;
  int     errors_before;

  always @(negedge clk_core) begin
    if (compare && !diverged && !scan_mode) begin
      compared_cycles++;
      errors_before = errors;
      if (cfg_phase[0] !== cfg_phase[1]) fail("cfg_phase differs from the release 1.0 RTL");
      if (scan_out[0] !== scan_out[1]) fail("scan_out differs from the release 1.0 RTL");
      if (m_axis_tvalid[0] !== m_axis_tvalid[1] || m_axis_tdata[0] !== m_axis_tdata[1] ||
          m_axis_tkeep[0] !== m_axis_tkeep[1] || m_axis_tlast[0] !== m_axis_tlast[1])
        fail($sformatf("stream differs from the release 1.0 RTL: %b %h, %b %h", m_axis_tvalid[0], m_axis_tdata[0],
                       m_axis_tvalid[1], m_axis_tdata[1]));
      if (s_axil_awready[0] !== s_axil_awready[1] || s_axil_wready[0] !== s_axil_wready[1] ||
          s_axil_bvalid[0] !== s_axil_bvalid[1] || s_axil_bresp[0] !== s_axil_bresp[1] ||
          s_axil_arready[0] !== s_axil_arready[1])
        fail("AXI4-Lite write or address handshake differs from the release 1.0 RTL");
      if (s_axil_rvalid[0] !== s_axil_rvalid[1] || s_axil_rdata[0] !== s_axil_rdata[1] ||
          s_axil_rresp[0] !== s_axil_rresp[1])
        fail($sformatf("read response differs from the release 1.0 RTL: %b %h %0d, %b %h %0d", s_axil_rvalid[0],
                       s_axil_rdata[0], s_axil_rresp[0], s_axil_rvalid[1], s_axil_rdata[1], s_axil_rresp[1]));
      if (errors != errors_before) begin
        diverged = 1;
        $display("[%0t] ERROR lockstep stopped at edge %0d", $time, now);
      end
    end
  end

  // ROWS
  // Frames of 512 rows, two beats a row, with idle cycles and stray beats now
  // and then. A paused driver sends idle cycles only. The strays are a lone
  // beat 1 after an idle cycle that carries the row's address with beat 0,
  // and a beat 1 sent twice, both of which the partitions must ignore.
  bit rows_on = 0;
  int density = 35;                              // percent of rows with hits
  int row_now = 0;

  task automatic idle_cycle();
    @(posedge clk_core);
    #(input_delay);
    for (int p = 0; p < PARTITIONS; p++) begin
      row_valid[p] = 1'b0;
      row_beat[p] = 1'($urandom);
      row_address[p] = 9'($urandom);
      row_data[p] = {8{$urandom}};
    end
  endtask

  task automatic drive_beat(int b, int row, logic [255:0] data[PARTITIONS]);
    @(posedge clk_core);
    #(input_delay);
    for (int p = 0; p < PARTITIONS; p++) begin
      row_valid[p] = 1'b1;
      row_beat[p] = 1'(b);
      row_address[p] = 9'(row);
      row_data[p] = data[p];
    end
  endtask

  function automatic logic [255:0] hits(int groups);
    logic [255:0] data = '0;
    for (int g = 0; g < groups; g++) data[8 * $urandom_range(31) +: 8] = 8'($urandom_range(255, 1));
    return data;
  endfunction

  initial forever begin
    if (!rows_on) idle_cycle();
    else
      for (int row = 0; row < 512 && rows_on; row++) begin
        logic [255:0] beat[2][PARTITIONS];
        row_now = row;
        for (int p = 0; p < PARTITIONS; p++)
          for (int b = 0; b < 2; b++)
            beat[b][p] = ($urandom_range(99) < density) ? hits(($urandom_range(19) == 0) ? 9 : $urandom_range(2, 1))
                                                        : '0;
        if ($urandom_range(19) == 0) idle_cycle();
        if ($urandom_range(29) == 0) begin
          idle_cycle();
          for (int p = 0; p < PARTITIONS; p++) begin
            row_beat[p] = 1'b0;
            row_address[p] = 9'(row);
          end
          drive_beat(1, row, beat[1]);
        end
        for (int b = 0; b < 2; b++) drive_beat(b, row, beat[b]);
        if ($urandom_range(29) == 0) drive_beat(1, row, beat[1]);
      end
  end

  // STREAM READY
  int ready_percent = 90;

  always @(posedge clk_core) m_axis_tready <= $urandom_range(99) < ready_percent;

  // AXI4-LITE MASTER
  // It moves at the edges that end a cycle with cfg_phase high, as a master on
  // clk_core must. A cfg reset abandons the access.
  localparam logic [11:0] SCRATCH_ADDRESS      = 12'h004;
  localparam logic [11:0] FRAMES_SENT_ADDRESS  = 12'h100;
  localparam logic [11:0] RECORDS_SENT_ADDRESS = 12'h104;
  localparam logic [11:0] INCOMPLETE_ADDRESS   = 12'h108;

  function automatic logic [11:0] partition_address(int partition, int offset);
    return 12'(12'h400 + 12'h100 * partition + 4 * offset);
  endfunction

  task automatic cfg_edge(output bit aborted);
    aborted = 0;
    do begin
      @(posedge clk_core);
      if (rst_cfg_n !== 1'b1) begin
        aborted = 1;
        return;
      end
    end while (cfg_phase[0] !== 1'b1);
  endtask

  task automatic master_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [1:0] resp, output bit done);
    bit aborted, address_wait, data_wait;
    done = 0;
    rdata = 'x;
    resp = 'x;
    cfg_edge(aborted);
    if (aborted) return;
    #(input_delay);
    if (write) begin
      {s_axil_awvalid, s_axil_wvalid, s_axil_bready} = 3'b111;
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = 4'($urandom);
    end else begin
      {s_axil_arvalid, s_axil_rready} = 2'b11;
      s_axil_araddr = address;
    end
    address_wait = 1;
    data_wait = write;
    for (int edges = 0; edges < 100; edges++) begin
      cfg_edge(aborted);
      if (aborted) begin
        master_idle();
        return;
      end
      if (write ? (s_axil_awready[0] === 1'b1) : (s_axil_arready[0] === 1'b1)) address_wait = 0;
      if (s_axil_wready[0] === 1'b1) data_wait = 0;
      if (!write && s_axil_rvalid[0] === 1'b1) begin
        rdata = s_axil_rdata[0];
        resp = s_axil_rresp[0];
        done = 1;
      end
      if (write && s_axil_bvalid[0] === 1'b1) begin
        resp = s_axil_bresp[0];
        done = 1;
      end
      #(input_delay);
      if (!address_wait) {s_axil_awvalid, s_axil_arvalid} = 2'b00;
      if (!data_wait) s_axil_wvalid = 1'b0;
      if (done) begin
        master_idle();
        return;
      end
    end
    fail($sformatf("access to %03h got no response", address));
    master_idle();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          done;
    access(1, address, value, rdata, resp, done);
    if (!done || resp !== 2'd0) fail($sformatf("write of %03h: done %0d, response %0d", address, done, resp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic [1:0] resp;
    bit         done;
    access(0, address, 0, value, resp, done);
    if (!done || resp !== 2'd0) fail($sformatf("read of %03h: done %0d, response %0d", address, done, resp));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  // Random accesses of every kind, answered or not.
  task automatic random_access();
    logic [31:0] rdata;
    logic [1:0]  resp;
    bit          done;
    logic [11:0] address;
    case ($urandom_range(5))
      0: address = partition_address($urandom_range(3), $urandom_range(15));
      1: address = partition_address($urandom_range(3), $urandom_range(16, 21));
      2: address = 12'h100 + 12'(4 * $urandom_range(3));
      3: address = 12'(4 * $urandom_range(3));
      4: address = partition_address($urandom_range(3), $urandom_range(63));
      default: address = 12'($urandom);
    endcase
    access($urandom_range(1), address, $urandom_range(3) == 0 ? $urandom : ~(32'h1 << $urandom_range(31)),
           rdata, resp, done);
  endtask

  // RESETS
  // The pin falls a fraction of a cycle after an edge and stays low for the
  // given number of cycles.
  task automatic reset_pulse(bit core, bit cfg, int cycles);
    @(posedge clk_core);
    #(real'($urandom_range(90, 10)) / 100.0 * period_ns);
    if (core) rst_core_n = 1'b0;
    if (cfg) begin
      rst_cfg_n = 1'b0;
      master_idle();
    end
    #(cycles * period_ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // A cfg reset whose pin falls in a cycle with the given cfg_phase.
  task automatic cfg_reset_in_phase(bit phase);
    do @(posedge clk_core); while (cfg_phase[0] !== phase);
    #(input_delay);
    rst_cfg_n = 1'b0;
    master_idle();
    #(4 * period_ns);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_rows(int row);
    wait (row_now == row);
  endtask

  // WRITTEN STATE
  logic [31:0] masks[PARTITIONS][2];
  int          mask_words[2] = '{3, 12};

  task automatic write_state(logic [31:0] scratch);
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < 2; w++) begin
        masks[p][w] = ~(32'h1 << $urandom_range(31)) & ~(32'h100 << $urandom_range(20));
        reg_write(partition_address(p, mask_words[w]), masks[p][w]);
      end
    for (int p = 0; p < PARTITIONS; p++) reg_write(partition_address(p, 16 + $urandom_range(4)), $urandom);
    reg_write(RECORDS_SENT_ADDRESS, $urandom);
    reg_write(FRAMES_SENT_ADDRESS, $urandom);
    reg_write(SCRATCH_ADDRESS, scratch);
  endtask

  // COUNTER WRITES
  // Every counter is written while it counts and read back later, so a write
  // that a gate drops shows in the lockstep.
  task automatic test_counters();
    logic [31:0] value;
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 16; c <= 20; c++) reg_write(partition_address(p, c), $urandom);
    for (int c = 0; c < 3; c++) reg_write(12'h100 + 12'(4 * c), $urandom);
    repeat ($urandom_range(400, 50)) @(posedge clk_core);
    for (int p = 0; p < PARTITIONS; p++)
      for (int c = 16; c <= 21; c++) reg_read(partition_address(p, c), value);
    for (int c = 0; c < 3; c++) reg_read(12'h100 + 12'(4 * c), value);
  endtask

  // CORE RESET IN MID-TRAFFIC
  // Masks and counters are written and count, a 4-cycle core reset lands in a
  // frame, and the reads after release, before the next frame starts, must
  // find every gated bank at its reset value.
  task automatic test_core_reset();
    logic [31:0] value;
    write_state(32'h5A5A_0001);
    wait_rows(300);
    wait_rows(100);
    reg_read(partition_address(0, 16), value);
    if (value == 0) fail("RECORDS_WRITTEN of partition 0 did not count before the core reset");
    wait_rows(20);
    reset_pulse(1, 0, 4);
    rows_on = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int w = 0; w < 2; w++)
        reg_expect(partition_address(p, mask_words[w]), 32'hFFFF_FFFF, $sformatf("partition %0d mask after core reset", p));
      for (int c = 16; c <= 20; c++)
        reg_expect(partition_address(p, c), 0, $sformatf("partition %0d counter %0h after core reset", p, c));
    end
    reg_expect(FRAMES_SENT_ADDRESS, 0, "FRAMES_SENT after core reset");
    reg_expect(RECORDS_SENT_ADDRESS, 0, "RECORDS_SENT after core reset");
    reg_expect(INCOMPLETE_ADDRESS, 0, "FRAMES_INCOMPLETE after core reset");
    reg_expect(SCRATCH_ADDRESS, 32'h5A5A_0001, "SCRATCH after core reset");
    rows_on = 1;
  endtask

  // CFG RESET IN EACH PHASE
  // The cfg side clears without clk_cfg edges, and the core side keeps its
  // masks and counters.
  task automatic test_cfg_reset(bit phase);
    logic [31:0] written_then;
    logic [31:0] written_now;
    write_state(32'h5A5A_0100 | 32'(phase));
    wait_rows(200);
    reg_read(partition_address(1, 16), written_then);
    cfg_reset_in_phase(phase);
    repeat (4) @(posedge clk_core);
    reg_expect(SCRATCH_ADDRESS, 0, $sformatf("SCRATCH after a cfg reset in cfg_phase %0d", phase));
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < 2; w++)
        reg_expect(partition_address(p, mask_words[w]), masks[p][w], $sformatf("partition %0d mask after cfg reset", p));
    reg_read(partition_address(1, 16), written_now);
    if (written_now < written_then)
      fail($sformatf("RECORDS_WRITTEN of partition 1 went from %0d to %0d over a cfg reset", written_then, written_now));
  endtask

  logic [2:0] cfg_pin_history = '1;

  always @(posedge clk_core) begin
    cfg_pin_history <= {cfg_pin_history[1:0], rst_cfg_n};
    if (cfg_pin_history == 3'b000 && rst_cfg_n === 1'b0 && !scan_mode && cfg_phase[0] !== 1'b0)
      fail("cfg_phase high while the cfg reset acts");
  end

  // SCAN
  // Capture holds cfg_phase high. Shift opens every gate with the functional
  // enables left as they come, and the bound checkers count the edges.
  task automatic test_scan();
    compare = 0;
    rows_on = 0;
    master_idle();
    repeat (4) @(posedge clk_core);
    #(input_delay);
    scan_mode = 1'b1;
    repeat (8) begin
      @(posedge clk_core);
      if (cfg_phase[0] !== 1'b1) fail("cfg_phase low in scan capture");
    end
    #(input_delay);
    scan_enable = 1'b1;
    @(negedge clk_core);
    shift = 1;
    repeat (200) begin
      @(posedge clk_core);
      #(input_delay);
      scan_in = 4'($urandom);
    end
    @(negedge clk_core);
    shift = 0;
    scan_enable = 1'b0;
    repeat (4) @(posedge clk_core);
    #(input_delay);
    scan_mode = 1'b0;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gates=%d", expected_gates));
    void'($urandom(seed));
    $display("gating bench, seed %0d, clk_core period %0.3f ns", seed, period_ns);

    fork
      begin
        repeat (watchdog_cycles) @(posedge clk_core);
        $display("BENCH FAIL watchdog after %0d cycles", watchdog_cycles);
        $finish;
      end
    join_none

    repeat (3) @(posedge clk_core);
    reset_pulse(1, 1, 8);
    repeat (4) @(posedge clk_core);
    compare = 1;
    rows_on = 1;

    repeat (40) random_access();
    test_counters();
    test_core_reset();
    test_cfg_reset(0);
    test_cfg_reset(1);

    // Resets of every kind at random points, with accesses in flight.
    for (int i = 0; i < 12; i++) begin
      fork
        repeat ($urandom_range(12, 2)) random_access();
        begin
          repeat ($urandom_range(900, 50)) @(posedge clk_core);
          case ($urandom_range(2))
            0: reset_pulse(1, 0, 4);
            1: reset_pulse(0, 1, 4);
            default: reset_pulse(1, 1, 4);
          endcase
        end
      join
    end
    ready_percent = 30;
    repeat (30) random_access();
    test_counters();
    ready_percent = 95;
    repeat (600) @(posedge clk_core);

    test_scan();
    reset_pulse(1, 1, 4);
    repeat (10) @(posedge clk_core);

    report = 1;
    #1;
    if (expected_gates <= 0) fail("no +gates count given");
    else if (gates_bound != expected_gates)
      fail($sformatf("%0d clock gates bound, the gate list gives %0d", gates_bound, expected_gates));
    if (gates_open_in_shift != gates_bound)
      fail($sformatf("%0d of %0d gates followed clk_core in scan shift", gates_open_in_shift, gates_bound));
    if (gates_blocking != gates_bound)
      fail($sformatf("%0d of %0d gates held an edge back in functional mode", gates_blocking, gates_bound));
    if (gate_errors != 0) fail($sformatf("%0d gated clock errors", gate_errors));
    if (!diverged && compared_cycles < 10000) fail($sformatf("only %0d cycles compared", compared_cycles));
    $display("compared %0d cycles with the release 1.0 RTL, %0d gates open in scan shift", compared_cycles,
             gates_open_in_shift);
    $display("FIGURE cycles %0d", now);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
