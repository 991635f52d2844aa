`timescale 1ns/1ps

module eoc_tb;
  import eoc_model_pkg::*;

  // OPTIONS

  string test_name = "random";
  int    seed = 1;
  int    fifo_depth = 1;                         // ROW_FIFO_DEPTH as chosen
  real   period_ns = 7.2;
  real   input_delay = 0.72;
  int    watchdog_cycles = 60000;
  int    partition_count = PARTITIONS;           // a variable bound keeps loops of accesses rolled

  // CLOCK

  logic   clk_core = 1'b0;
  longint now = 0;                               // edges so far, read at an edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    input_delay = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) now <= now + 1;

  // DESIGN

  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         cfg_phase;
  logic         scan_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  logic         row_valid[PARTITIONS];
  logic         row_beat[PARTITIONS];
  logic [8:0]   row_address[PARTITIONS];
  logic [255:0] row_data[PARTITIONS];

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic [7:0]   m_axis_tkeep;
  logic         m_axis_tlast;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  initial
    for (int p = 0; p < PARTITIONS; p++) begin
      row_valid[p] = 1'b0;
      row_beat[p] = 1'b0;
      row_address[p] = '0;
      row_data[p] = '0;
    end

  eoc_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .cfg_phase      (cfg_phase),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .row0_valid     (row_valid[0]),
    .row0_beat      (row_beat[0]),
    .row0_address   (row_address[0]),
    .row0_data      (row_data[0]),
    .row1_valid     (row_valid[1]),
    .row1_beat      (row_beat[1]),
    .row1_address   (row_address[1]),
    .row1_data      (row_data[1]),
    .row2_valid     (row_valid[2]),
    .row2_beat      (row_beat[2]),
    .row2_address   (row_address[2]),
    .row2_data      (row_data[2]),
    .row3_valid     (row_valid[3]),
    .row3_beat      (row_beat[3]),
    .row3_address   (row_address[3]),
    .row3_data      (row_data[3]),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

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

  // REGISTER MAP

  localparam logic [1:0] OKAY = 2'd0, SLVERR = 2'd2, DECERR = 2'd3;

  localparam logic [11:0] ID_ADDRESS                = 12'h000;
  localparam logic [11:0] SCRATCH_ADDRESS           = 12'h004;
  localparam logic [11:0] TOP_STATUS_ADDRESS        = 12'h008;
  localparam logic [11:0] FRAMES_SENT_ADDRESS       = 12'h100;
  localparam logic [11:0] RECORDS_SENT_ADDRESS      = 12'h104;
  localparam logic [11:0] FRAMES_INCOMPLETE_ADDRESS = 12'h108;

  localparam int RECORDS_WRITTEN = 'h10;
  localparam int RECORDS_DROPPED = 'h11;
  localparam int ROWS_DROPPED    = 'h12;
  localparam int FRAMES          = 'h13;
  localparam int FRAMES_SKIPPED  = 'h14;
  localparam int STATUS          = 'h15;

  localparam logic [31:0] ID_VALUE = 32'h454F_4331;

  function automatic logic [11:0] partition_address(int partition, int offset);
    return 12'(12'h400 + 12'h100 * partition + 4 * offset);
  endfunction

  // MODEL AND SCOREBOARD STATE

  partition_model models[PARTITIONS];
  frame_expect    pending[$];                    // frames sent, not yet resolved
  int             frames_started = 0;            // since core reset
  int             core_epoch = 0;
  longint         core_live_edge = 0;            // first edge at which a row 0 beat is taken

  bit allow_buffer_drops = 0;
  bit allow_skips = 0;

  // expected counter values since reset or clear
  int expected_written[PARTITIONS];
  int expected_dropped[PARTITIONS];
  int expected_rows_dropped[PARTITIONS];
  int expected_frames[PARTITIONS];
  int expected_skipped[PARTITIONS];
  int seen_frames = 0;
  int seen_records = 0;
  int seen_incomplete = 0;

  // run totals for coverage checks
  int total_buffer_drops = 0;
  int total_rows_dropped = 0;
  int total_skipped = 0;
  int total_absent_trailers = 0;
  int total_frames_checked = 0;
  int row_511_drops = 0;
  int total_absent_with_drops = 0;               // absent partitions that dropped rows as well
  int total_windows = 0;                         // mask writes in flight over rows with hits
  int total_window_rows_differing = 0;
  int window_changes[$];

  function automatic void clear_expected_counters();
    for (int p = 0; p < PARTITIONS; p++) begin
      expected_written[p] = 0;
      expected_dropped[p] = 0;
      expected_rows_dropped[p] = 0;
      expected_frames[p] = 0;
      expected_skipped[p] = 0;
    end
    seen_frames = 0;
    seen_records = 0;
    seen_incomplete = 0;
  endfunction

  function automatic void account_lost_frame(frame_expect lost);
    if (verbose) $display("frame %0d skipped by every partition", lost.index);
    if (!allow_skips)
      fail($sformatf("frame %0d never appeared on the stream", lost.index));
    for (int p = 0; p < PARTITIONS; p++) begin
      expected_dropped[p] += lost.records[p].size();
      expected_skipped[p]++;
    end
    total_skipped++;
  endfunction

  function automatic void resolve_windows(frame_expect expected, logic [31:0] seen[$], int number);
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [31:0] own[$];
      int change;
      if (expected.window_first[p] < 0) continue;
      foreach (seen[i]) if (seen[i][15:14] == p) own.push_back(seen[i]);
      total_windows++;
      total_window_rows_differing += window_rows_differing(expected, p);
      change = resolve_window(expected, p, own);
      if (change < 0)
        fail($sformatf("frame %0d: partition %0d records of the rows taken during a mask write match no permitted outcome",
                       number, p));
      else window_changes.push_back(change);
    end
  endfunction

  function automatic void finish_frame(int number, logic [31:0] seen[$], logic [31:0] trailer);
    frame_expect expected;
    frame_result result;

    while (pending.size() > 0 && 16'(pending[0].index) != 16'(number))
      account_lost_frame(pending.pop_front());
    if (pending.size() == 0) begin
      fail($sformatf("frame %0d on the stream was not expected", number));
      return;
    end
    expected = pending.pop_front();
    resolve_windows(expected, seen, number);
    result = compare_frame(expected, seen, trailer);
    total_frames_checked++;
    if (result.problem != "")
      fail($sformatf("frame %0d: %s", number, result.problem));

    for (int p = 0; p < PARTITIONS; p++) begin
      expected_written[p] += result.written[p];
      expected_dropped[p] += result.dropped[p];
      if (result.absent[p]) expected_skipped[p]++;
      if (result.absent[p] && expected.rows_dropped[p] > 0) total_absent_with_drops++;
      total_buffer_drops += result.dropped[p];
      if (!allow_buffer_drops && result.dropped[p] != 0)
        fail($sformatf("frame %0d: partition %0d dropped %0d records at the frame buffer",
                       number, p, result.dropped[p]));
      if (!allow_skips && result.absent[p])
        fail($sformatf("frame %0d: partition %0d absent", number, p));
    end
    if (verbose)
      $display("frame %0d: %0d records, written %p, dropped %p, absent %p, rows dropped %p", number,
               seen.size(), result.written, result.dropped, result.absent, expected.rows_dropped);
    seen_frames++;
    seen_records += seen.size();
    if (trailer[23:20] != 0) begin
      seen_incomplete++;
      total_absent_trailers++;
    end
  endfunction

  // ROW STIMULUS

  typedef enum int {
    PLAN_IDLE, PLAN_WORKLOAD, PLAN_RANDOM, PLAN_DENSE, PLAN_SPREAD, PLAN_DISJOINT,
    PLAN_LATE, PLAN_HEAVY_END, PLAN_PROBE, PLAN_BACKLOG
  } plan_kind_t;

  plan_kind_t plan_kind = PLAN_IDLE;
  int  plan_density[PARTITIONS] = '{30, 30, 30, 30};   // percent of rows with hits
  int  plan_max_groups = 4;
  int  plan_backlog = 0;                         // percent of hit rows with 5 to 12 groups
  int  plan_cap = 480;                           // records given to a partition in a frame
  int  plan_dead_from = -1;                      // rows without hits, for mask writes
  int  plan_dead_to = -1;
  int  plan_light_from = -1;                     // rows of at most four groups
  int  plan_light_to = -1;
  int  plan_focus[PARTITIONS] = '{-1, -1, -1, -1};  // mask register that every row hits
  typedef enum int {ENDING_LATE_DROPS, ENDING_CLEAN, ENDING_DROPS, ENDING_ANY} ending_t;
  ending_t plan_ending[PARTITIONS];              // how a backlog frame ends, in each partition
  ending_t plan_previous_ending[PARTITIONS];
  bit  plan_edges = 0;                           // backlog at the end and start of frames
  int  plan_bursts = 6;                          // bursts of 16 rows, one every 32 rows
  bit  plan_critical = 0;                        // three bursts in four held at the edge of a drop
  longint plan_arrival;                          // edge at which the row being planned reaches the row FIFO
  int  plan_gap_percent = 0;                     // rows preceded by one idle cycle at random
  bit  plan_last_empty = 0;
  bit  plan_strays = 0;
  int  plan_dense_from = 0;
  int  plan_dense_rows = 0;
  bit  plan_dense_lead = 0;                      // a five-group row ahead, so every dense row waits one edge
  int  plan_sweep[PARTITIONS];                   // next placement of the dense sweep
  logic [7:0] sweep_masks[$];                    // every choice of three or four groups out of eight
  int  plan_probe_partition = 0;
  int  plan_probe_rows[$];
  int  plan_gap_rows[$];                         // rows preceded by one idle cycle
  int  plan_given[PARTITIONS];

  int  current_frame = -1;                       // bench frame being sent
  int  current_row = -1;
  longint probe_edges[$];                        // edges at which probe rows reach the FIFO

  function automatic logic [7:0] random_hits();
    logic [7:0] hits;
    do hits = 8'($urandom); while (hits == 0);
    return hits;
  endfunction

  function automatic void clear_row(output row_hits_t data);
    for (int g = 0; g < GROUPS; g++) data[g] = 8'h00;
  endfunction

  function automatic void random_groups(output row_hits_t data, input int count, input int first = 0,
                                        input int span = GROUPS);
    int placed = 0;
    clear_row(data);
    if (count > span) count = span;
    while (placed < count) begin
      int group = first + $urandom_range(span - 1);
      if (data[group] == 0) begin
        data[group] = random_hits();
        placed++;
      end
    end
  endfunction

  // Two thirds of the rows keep their groups within a random span, some of
  // them closely packed, so that the group counts of small parts of the row
  // take every value.
  function automatic void backlog_groups(output row_hits_t data, input int count);
    int span;
    case ($urandom_range(2))
      0: span = GROUPS;
      1: span = count + $urandom_range(3);
      default: span = count + $urandom_range(20, 4);
    endcase
    random_groups(data, count, $urandom_range(GROUPS - span), span);
  endfunction

  // First and last rows of a backlog frame. The frame has no other row
  // drops when it ends clean or with late drops only, and the start of the
  // next frame brings drops behind the mark exactly when this one ends clean.
  function automatic void edge_groups(output row_hits_t data, input int partition, int row);
    clear_row(data);
    if (row < 6) begin
      if (plan_previous_ending[partition] == ENDING_CLEAN) random_groups(data, $urandom_range(2, 1));
      else if (plan_previous_ending[partition] == ENDING_ANY && plan_ending[partition] == ENDING_ANY) begin
        int pick = $urandom_range(99);
        if (pick < 30) random_groups(data, $urandom_range(24, 6));
        else if (pick < 65) random_groups(data, $urandom_range(2, 1));
      end
      return;
    end
    case (plan_ending[partition])
      ENDING_LATE_DROPS:
        if (row == ROWS - 3) random_groups(data, $urandom_range(24, 8));
        else if (row > ROWS - 3) random_groups(data, $urandom_range(2, 1));
      ENDING_CLEAN, ENDING_DROPS:
        if (row == ROWS - 2) random_groups(data, $urandom_range(24, 12));
        else if (row == ROWS - 1 && $urandom_range(1)) random_groups(data, $urandom_range(2, 1));
      default: begin
        int pick = $urandom_range(99);
        if (pick < 30) random_groups(data, $urandom_range(24, 6));
        else if (pick < 65) random_groups(data, $urandom_range(2, 1));
      end
    endcase
  endfunction

  // Placement index over every block of eight groups and every choice of
  // three or four groups in it, block fastest.
  function automatic void sweep_groups(output row_hits_t data, input int index);
    logic [7:0] mask = sweep_masks[(index / 8) % sweep_masks.size()];
    int block = index % 8;
    clear_row(data);
    for (int i = 0; i < 8; i++) if (mask[i]) data[8 * block + i] = random_hits();
  endfunction

  function automatic bit critical_row(int row);
    return plan_kind == PLAN_BACKLOG && plan_critical && row % 32 >= 16 && row / 32 < plan_bursts &&
           (row / 32) % 4 != 3;
  endfunction

  // Holds the row FIFO at the edge of a drop. The row's pick count is chosen
  // so that its last pick ends at the arrival of the row two behind it, or
  // one edge later. One pick more or less in such a row changes which rows
  // are dropped. A row loaded one edge late may instead take a single pick,
  // so that the next row arrives at its load edge and waits for a second
  // pick if one is made.
  function automatic void critical_groups(output row_hits_t data, input int partition);
    longint arrival = plan_arrival;
    longint load;
    int waiting = 0;
    int picks;
    foreach (models[partition].load_edges[i]) if (models[partition].load_edges[i] > arrival) waiting++;
    if (waiting >= models[partition].depth) begin
      backlog_groups(data, $urandom_range(8, 1));
      return;
    end
    load = (models[partition].finish_edge > arrival + 1) ? models[partition].finish_edge : arrival + 1;
    if (load == arrival + 2 && $urandom_range(9) < 7) picks = 1;
    else if (load == arrival + 1) picks = ($urandom_range(9) < 7) ? 3 : 4;
    else picks = int'(arrival + 4 + $urandom_range(1) - load);
    if (picks < 1) picks = 1;
    if (picks > 4) picks = 4;
    backlog_groups(data, 2 * picks - $urandom_range(1));
  endfunction

  function automatic int group_count(row_hits_t data);
    int count = 0;
    for (int g = 0; g < GROUPS; g++) if (data[g] != 0) count++;
    return count;
  endfunction

  function automatic void row_for(output row_hits_t data, input int partition, int row, int frame);
    int groups;
    clear_row(data);

    case (plan_kind)
      PLAN_WORKLOAD:
        if (row != (frame * 97 + partition * 131 + 7) % ROWS)
          data[(row + 16 * partition + frame) % GROUPS] = random_hits();
      PLAN_RANDOM:
        if ($urandom_range(99) < plan_density[partition]) begin
          bit light = row >= plan_light_from && row < plan_light_to;
          backlog_groups(data, ($urandom_range(99) < plan_backlog && !light) ? $urandom_range(12, 5)
                                                                            : $urandom_range(plan_max_groups, 1));
        end
      PLAN_DENSE:
        if (row >= plan_dense_from && row < plan_dense_from + plan_dense_rows)
          sweep_groups(data, plan_sweep[partition]++);
        else if (row == plan_dense_from - 1 && plan_dense_lead)
          random_groups(data, 5);
        else if ($urandom_range(99) < 5)
          random_groups(data, 1);
      PLAN_SPREAD:
        data[(row * 5 + partition * 3 + frame) % GROUPS] = random_hits();
      PLAN_DISJOINT:
        if (row / 128 == partition) random_groups(data, 4);
      PLAN_LATE:
        if (row < 448) data[(row + partition) % GROUPS] = random_hits();
        else if (row == 511)
          for (int g = 0; g < GROUPS; g++) data[g] = random_hits();
      PLAN_HEAVY_END:
        if (row >= 500 && partition != 2) random_groups(data, (partition == 0) ? 22 : (partition == 1) ? 16 : 12);
        else if (row < 500 && $urandom_range(99) < 20) random_groups(data, $urandom_range(3, 1));
      PLAN_PROBE:
        if (partition == plan_probe_partition && row inside {plan_probe_rows}) data[5] = 8'h81;
      PLAN_BACKLOG:
        if (plan_edges && (row >= ROWS - 8 || row < 6)) edge_groups(data, partition, row);
        else if (critical_row(row)) critical_groups(data, partition);
        else if (row % 32 >= 16 && row / 32 < plan_bursts) begin
          bit calm = plan_edges && plan_ending[partition] inside {ENDING_LATE_DROPS, ENDING_CLEAN};
          if (!calm && $urandom_range(99) < 20) backlog_groups(data, $urandom_range(16, 5));
          else backlog_groups(data, ($urandom_range(99) < 70) ? $urandom_range(2, 1) : $urandom_range(4, 3));
        end
      default: ;
    endcase

    // one hit in the register being written, keeping the row to four groups
    if (plan_focus[partition] >= 0 && group_count(data) < 4) begin
      int group = 4 * plan_focus[partition] + $urandom_range(3);
      if (data[group] == 0) data[group] = random_hits();
    end

    if ((row >= plan_dead_from && row < plan_dead_to) || (plan_last_empty && row == 511))
      clear_row(data);
    groups = group_count(data);
    if (plan_given[partition] + groups > plan_cap) clear_row(data);
    else plan_given[partition] += groups;
  endfunction

  // Inputs change a little after the edge and outputs are sampled at it,
  // as a registered neighbour would do.
  task automatic drive_idle_cycle();
    @(posedge clk_core);
    #(input_delay);
    for (int p = 0; p < PARTITIONS; p++) begin
      row_valid[p] = 1'b0;
      row_beat[p] = 1'($urandom);
      row_address[p] = 9'($urandom);
      row_data[p] = {8{$urandom}};
    end
  endtask

  longint beat_edge;                             // edge at which the last beat is registered

  task automatic drive_beat(bit beat, int row, row_hits_t data[PARTITIONS]);
    logic [255:0] half[PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++)
      for (int g = 0; g < GROUPS / 2; g++) half[p][8*g +: 8] = data[p][32 * beat + g];
    @(posedge clk_core);
    beat_edge = now + 1;
    #(input_delay);
    for (int p = 0; p < PARTITIONS; p++) begin
      row_valid[p] = 1'b1;
      row_beat[p] = beat;
      row_address[p] = 9'(row);
      row_data[p] = half[p];
    end
  endtask

  // Beats that the partitions must ignore: a lone beat 1, a beat 1 one
  // cycle late and a beat 1 that names another row.
  task automatic drive_strays(int row);
    row_hits_t junk[PARTITIONS];
    for (int p = 0; p < PARTITIONS; p++) random_groups(junk[p], 3);
    drive_idle_cycle();
    drive_beat(1, row, junk);
    drive_beat(0, row, junk);
    drive_idle_cycle();
    drive_beat(1, row, junk);
    drive_beat(0, row - 1, junk);
    drive_beat(1, row, junk);
    drive_idle_cycle();
  endtask

  function automatic bit core_ready(longint register_edge);
    return rst_core_n === 1'b1 && register_edge >= core_live_edge;
  endfunction

  // END-OF-FRAME MARKS

  // A mark waits while rows of its frame are still picked. Its rows-dropped
  // count shows only as the trailer flag, so we count the cases in which a
  // count taken too early or too late flips that flag.

  int     marks_late_drops = 0;                  // the frame's only row drops are among its last rows
  int     marks_clean_next_drops = 0;            // no drop, the next frame drops rows while the mark waits
  int     marks_drops_next_clean = 0;            // drops, none in the next frame while the mark waits
  bit     mark_waiting[PARTITIONS];
  longint mark_release[PARTITIONS];
  int     mark_frame_drops[PARTITIONS];
  int     mark_early_drops[PARTITIONS];
  int     mark_behind_drops[PARTITIONS];
  int     drops_before_end[PARTITIONS];

  function automatic void track_mark(int p, int row, longint arrival, int dropped, frame_expect frame);
    if (mark_waiting[p]) begin
      if (arrival < mark_release[p]) mark_behind_drops[p] += dropped;
      else begin
        if (mark_frame_drops[p] > 0 && mark_early_drops[p] == 0) marks_late_drops++;
        if (mark_frame_drops[p] == 0 && mark_behind_drops[p] > 0) marks_clean_next_drops++;
        if (mark_frame_drops[p] > 0 && mark_behind_drops[p] == 0) marks_drops_next_clean++;
        mark_waiting[p] = 0;
      end
    end
    if (row == ROWS - 13) drops_before_end[p] = frame.rows_dropped[p];
    if (row == ROWS - 1) begin
      mark_waiting[p] = models[p].finish_edge > arrival + 2;
      mark_release[p] = models[p].finish_edge;
      mark_frame_drops[p] = frame.rows_dropped[p];
      mark_early_drops[p] = drops_before_end[p];
      mark_behind_drops[p] = 0;
    end
  endfunction

  task automatic send_frame(int number);
    frame_expect frame = null;
    int epoch = core_epoch;
    row_hits_t data[PARTITIONS];

    current_frame = number;
    for (int p = 0; p < PARTITIONS; p++) plan_given[p] = 0;

    for (int row = 0; row < ROWS; row++) begin
      bit strays = plan_strays && row % 64 == 17;
      bit gap = row inside {plan_gap_rows} ||
                (plan_gap_percent > 0 && !critical_row(row) && $urandom_range(99) < plan_gap_percent);
      current_row = row;
      plan_arrival = now + 3 + gap + (strays ? 8 : 0);
      for (int p = 0; p < partition_count; p++) row_for(data[p], p, row, number);
      if (strays) drive_strays(row);
      if (gap) drive_idle_cycle();

      drive_beat(0, row, data);
      if (row == 0) begin
        epoch = core_epoch;
        if (core_ready(beat_edge)) frame = new(frames_started);
      end
      drive_beat(1, row, data);
      if (beat_edge + 1 != plan_arrival) fail($sformatf("row %0d reached the row FIFO at edge %0d, not %0d",
                                                        row, beat_edge + 1, plan_arrival));
      if (plan_kind == PLAN_PROBE && row inside {plan_probe_rows}) probe_edges.push_back(beat_edge + 1);
      if (frame != null && epoch == core_epoch)
        for (int p = 0; p < PARTITIONS; p++) begin
          int dropped_before = frame.rows_dropped[p];
          models[p].add_row(beat_edge, row, data[p], frame);
          if (row == 511 && frame.rows_dropped[p] > dropped_before) row_511_drops++;
          track_mark(p, row, beat_edge + 1, frame.rows_dropped[p] - dropped_before, frame);
        end
    end

    if (frame != null && epoch == core_epoch) begin
      pending.push_back(frame);
      frames_started++;
      for (int p = 0; p < PARTITIONS; p++) begin
        expected_frames[p]++;
        expected_rows_dropped[p] += frame.rows_dropped[p];
        total_rows_dropped += frame.rows_dropped[p];
      end
    end
  endtask

  int frame_request = -1;

  initial forever begin
    wait (frame_request >= 0);
    send_frame(frame_request);
    frame_request = -1;
  end

  task automatic run_frame(int number);
    wait (frame_request < 0);
    frame_request = number;
    wait (frame_request < 0);
  endtask

  // Row 511 of the lead-in frame is sent without row 0, so no partition may
  // take it as a frame.
  task automatic run_lead_in();
    row_hits_t data[PARTITIONS];
    for (int row = 480; row < ROWS; row++) begin
      for (int p = 0; p < PARTITIONS; p++) random_groups(data[p], $urandom_range(2));
      drive_beat(0, row, data);
      drive_beat(1, row, data);
    end
  endtask

  task automatic run_idle(int cycles);
    repeat (cycles) drive_idle_cycle();
  endtask

  // STREAM MONITOR

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 70;

  bit          stream_judged = 0;
  longint      core_fall_edge = -1;
  bit          core_pin_low = 0;

  bit          in_frame = 0;
  int          frame_number = 0;
  logic [31:0] frame_records[$];
  longint      frame_first_edges[$];
  longint      frame_last_edges[$];
  int          frame_record_counts[$];
  longint      frame_start_edge = 0;
  bit          stalled_before = 0;
  logic [63:0] stalled_data;
  logic [7:0]  stalled_keep;
  logic        stalled_last;

  function automatic void stream_word(logic [31:0] word, bit low, bit keep_high, ref bit trailer_here);
    if (!parity_ok(word)) fail($sformatf("stream word %08h has odd parity", word));
    if (!in_frame) begin
      if (word_type(word) != 2'd1 || !low) begin
        fail($sformatf("stream word %08h outside a frame", word));
        return;
      end
      if (word[28:16] != 0) fail($sformatf("header %08h has unused bits set", word));
      in_frame = 1;
      frame_number = word[15:0];
      frame_records.delete();
      frame_start_edge = now;
      return;
    end
    case (word_type(word))
      2'd0: begin
        if (word[28:25] != 0) fail($sformatf("record %08h has unused bits set", word));
        frame_records.push_back(word);
      end
      2'd1: fail($sformatf("header %08h inside frame %0d", word, frame_number));
      2'd2: begin
        if (low && keep_high) fail("trailer in the low word of a full beat");
        finish_frame(frame_number, frame_records, word);
        frame_first_edges.push_back(frame_start_edge);
        frame_last_edges.push_back(now);
        frame_record_counts.push_back(frame_records.size());
        in_frame = 0;
        trailer_here = 1;
      end
      default: fail($sformatf("padding word %08h in frame %0d", word, frame_number));
    endcase
  endfunction

  function automatic void stream_beat(logic [63:0] data, logic [7:0] keep, logic last);
    bit trailer_here = 0;
    if (keep != 8'hFF && keep != 8'h0F) fail($sformatf("tkeep %02h", keep));
    stream_word(data[31:0], 1, keep == 8'hFF, trailer_here);
    if (keep == 8'hFF) stream_word(data[63:32], 0, 1, trailer_here);
    else begin
      if (data[63:32] != PADDING_WORD) fail($sformatf("padding word %08h", data[63:32]));
      if (!trailer_here) fail("tkeep 0f on a beat without the trailer");
    end
    if (last != trailer_here) fail($sformatf("tlast %0d on a beat %s the trailer", last,
                                             trailer_here ? "with" : "without"));
  endfunction

  always @(posedge clk_core) begin
    if (stream_judged) begin
      if (stalled_before && !(m_axis_tvalid === 1'b1 && m_axis_tdata === stalled_data &&
                              m_axis_tkeep === stalled_keep && m_axis_tlast === stalled_last))
        fail("stream beat changed while m_axis_tready was low");
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        stream_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast);
      end
      else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid unknown");
      stalled_before = m_axis_tvalid === 1'b1 && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_keep = m_axis_tkeep;
      stalled_last = m_axis_tlast;
    end
    else begin
      stalled_before = 0;
      if (core_pin_low && now >= core_fall_edge + 3 && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high during core reset");
    end

    case (ready_mode)
      READY_HIGH:   m_axis_tready <= 1'b1;
      READY_RANDOM: m_axis_tready <= $urandom_range(99) < ready_percent;
      default:      m_axis_tready <= 1'b0;
    endcase
  end

  // RESETS

  longint cfg_fall_edge = -1;
  longint cfg_rise_edge = -1;
  bit     cfg_pin_low = 1;
  bit     write_outstanding = 0;
  bit     read_outstanding = 0;
  logic   cfg_phase_before = 0;

  // The master in reset shows these on AWADDR, ARADDR and WDATA. AXI4 lets
  // them take any value there, and the transfer run points them elsewhere.
  logic [11:0] reset_address = ID_ADDRESS;
  logic [31:0] reset_data = '0;

  // last ready and cfg pin fall, to place a reset against the handshake
  realtime ready_time = -1;
  realtime cfg_fall_time = -1;

  always @(posedge s_axil_awready or posedge s_axil_arready) ready_time = $realtime;
  always @(negedge rst_cfg_n) cfg_fall_time = $realtime;

  // Everything the design holds under core reset is forgotten at the pin
  // edge; beats taken in the two synchronizer cycles are not judged.
  function automatic void core_reset_begin(longint fall_edge);
    core_epoch++;
    pending.delete();
    for (int p = 0; p < PARTITIONS; p++) models[p].reset();
    frames_started = 0;
    clear_expected_counters();
    in_frame = 0;
    frame_records.delete();
    stream_judged = 0;
    core_fall_edge = fall_edge;
    core_pin_low = 1;
    core_live_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (mark_waiting[p]) mark_waiting[p] = 0;
  endfunction

  function automatic void master_reset();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = reset_address;
    s_axil_wdata = reset_data;
    s_axil_araddr = reset_address;
    write_outstanding = 0;
    read_outstanding = 0;
  endfunction

  // The pin changes a fraction of a cycle after an edge. It is taken in at
  // the next edge, so the block acts two edges later.
  task automatic reset_pulse(bit core, bit cfg, int cycles, real phase);
    longint fall_edge;
    @(posedge clk_core);
    fall_edge = now;
    #(phase * period_ns);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_begin(fall_edge);
    end
    if (cfg) begin
      rst_cfg_n = 1'b0;
      master_reset();
      cfg_pin_low = 1;
      cfg_fall_edge = fall_edge;
    end
    #(cycles * period_ns);
    if (core) begin
      rst_core_n = 1'b1;
      core_pin_low = 0;
      core_live_edge = fall_edge + cycles + 3;
      stream_judged = 1;
    end
    if (cfg) begin
      rst_cfg_n = 1'b1;
      cfg_pin_low = 0;
      cfg_rise_edge = fall_edge + cycles + 1;
    end
  endtask

  bit verbose = 0;

  // cfg_phase alternates out of reset and stays low while the cfg reset acts
  always @(posedge clk_core) begin
    if (cfg_pin_low && cfg_fall_edge >= 0 && now >= cfg_fall_edge + 3 && cfg_phase !== 1'b0)
      fail("cfg_phase high during cfg reset");
    if (!cfg_pin_low && cfg_rise_edge >= 0 && now >= cfg_rise_edge + 6 &&
        cfg_phase === cfg_phase_before)
      fail("cfg_phase does not alternate");
    if (!cfg_pin_low && cfg_rise_edge >= 0 && now >= cfg_rise_edge + 4 && cfg_phase === 1'b1) begin
      if (s_axil_bvalid === 1'b1 && !write_outstanding) fail("write response with no write outstanding");
      if (s_axil_rvalid === 1'b1 && !read_outstanding) fail("read response with no read outstanding");
    end
    cfg_phase_before <= cfg_phase;
  end

  // AXI4-LITE MASTER

  int response_hold = 0;                         // most cfg edges that BREADY and RREADY stay low

  typedef struct {
    bit          completed;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    longint      start_edge;
    longint      end_edge;
  } access_t;

  // The master runs on clk_core and moves only at edges that end a cycle
  // with cfg_phase high. A cfg reset abandons the access.
  task automatic cfg_edge(output bit aborted);
    aborted = 0;
    do begin
      @(posedge clk_core);
      if (rst_cfg_n !== 1'b1) begin
        aborted = 1;
        return;
      end
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic master_access(input bit do_write, input logic [11:0] write_address,
                               input logic [31:0] write_data, input bit do_read,
                               input logic [11:0] read_address, output access_t result);
    bit aw_wait = 0, w_wait = 0, b_wait = 0, ar_wait = 0, r_wait = 0, aborted;
    bit b_seen = 0, r_seen = 0;
    int b_hold = (response_hold > 0) ? $urandom_range(response_hold) : 0;
    int r_hold = (response_hold > 0) ? $urandom_range(response_hold) : 0;
    logic [1:0]  held_bresp, held_rresp;
    logic [31:0] held_rdata;
    int edges = 0;
    result = '{completed: 0, bresp: 2'bxx, rresp: 2'bxx, rdata: 'x, start_edge: 0, end_edge: 0};

    cfg_edge(aborted);
    if (aborted) return;
    result.start_edge = now;
    #(input_delay);
    if (do_write) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = write_address;
      s_axil_wvalid = 1'b1;
      s_axil_wdata = write_data;
      s_axil_wstrb = 4'($urandom);
      s_axil_bready = b_hold == 0;
      write_outstanding = 1;
      {aw_wait, w_wait, b_wait} = 3'b111;
    end
    if (do_read) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read_address;
      s_axil_rready = r_hold == 0;
      read_outstanding = 1;
      {ar_wait, r_wait} = 2'b11;
    end

    while (aw_wait || w_wait || b_wait || ar_wait || r_wait) begin
      bit b_done = 0, r_done = 0, aw_done = 0, w_done = 0, ar_done = 0;
      cfg_edge(aborted);
      if (aborted) begin
        master_reset();
        return;
      end

      // sample at the edge, drive after it
      if (b_wait && s_axil_bvalid === 1'b1) begin
        if (aw_wait || w_wait) fail("write response before the write was accepted");
        if (b_seen && s_axil_bresp !== held_bresp) fail("BRESP changed while BREADY was low");
        if (s_axil_bready) b_done = 1;
        else if (b_hold > 0) b_hold--;
        b_seen = 1;
        held_bresp = s_axil_bresp;
        result.bresp = s_axil_bresp;
      end
      else if (b_wait && b_seen) fail("BVALID fell while BREADY was low");
      if (r_wait && s_axil_rvalid === 1'b1) begin
        if (ar_wait) fail("read response before the read was accepted");
        if (r_seen && (s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata))
          fail("read response changed while RREADY was low");
        if (s_axil_rready) r_done = 1;
        else if (r_hold > 0) r_hold--;
        r_seen = 1;
        held_rresp = s_axil_rresp;
        held_rdata = s_axil_rdata;
        result.rresp = s_axil_rresp;
        result.rdata = s_axil_rdata;
      end
      else if (r_wait && r_seen) fail("RVALID fell while RREADY was low");
      aw_done = aw_wait && s_axil_awready === 1'b1;
      w_done = w_wait && s_axil_wready === 1'b1;
      ar_done = ar_wait && s_axil_arready === 1'b1;
      result.end_edge = now;

      #(input_delay);
      if (b_wait && b_seen && b_hold == 0) s_axil_bready = 1'b1;
      if (r_wait && r_seen && r_hold == 0) s_axil_rready = 1'b1;
      if (b_done) begin
        b_wait = 0;
        s_axil_bready = 1'b0;
        write_outstanding = 0;
      end
      if (r_done) begin
        r_wait = 0;
        s_axil_rready = 1'b0;
        read_outstanding = 0;
      end
      if (aw_done) begin
        aw_wait = 0;
        s_axil_awvalid = 1'b0;
      end
      if (w_done) begin
        w_wait = 0;
        s_axil_wvalid = 1'b0;
      end
      if (ar_done) begin
        ar_wait = 0;
        s_axil_arvalid = 1'b0;
      end
      if (++edges > 200) begin
        fail($sformatf("AXI4-Lite access (write %03h, read %03h) got no response", write_address,
                       read_address));
        master_reset();
        return;
      end
    end
    result.completed = 1;
    if (do_read && result.rresp != OKAY && result.rdata !== 32'h0)
      fail($sformatf("read of %03h with response %0d returned %08h", read_address, result.rresp,
                     result.rdata));
  endtask

  // One process runs every access, so the access code exists once.
  bit          access_request = 0;
  bit          access_do_write;
  bit          access_do_read;
  logic [11:0] access_write_address;
  logic [11:0] access_read_address;
  logic [31:0] access_write_data;
  access_t     access_result;

  initial forever begin
    wait (access_request);
    master_access(access_do_write, access_write_address, access_write_data, access_do_read,
                  access_read_address, access_result);
    access_request = 0;
  end

  task automatic axil_access(input bit do_write, input logic [11:0] write_address,
                             input logic [31:0] write_data, input bit do_read,
                             input logic [11:0] read_address, output access_t result);
    wait (!access_request);
    access_do_write = do_write;
    access_write_address = write_address;
    access_write_data = write_data;
    access_do_read = do_read;
    access_read_address = read_address;
    access_request = 1;
    wait (!access_request);
    result = access_result;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, logic [1:0] expected = OKAY);
    access_t result;
    axil_access(1, address, value, 0, 0, result);
    if (result.completed && result.bresp !== expected)
      fail($sformatf("write of %03h answered %0d, expected %0d", address, result.bresp, expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value,
                          input logic [1:0] expected = OKAY);
    access_t result;
    axil_access(0, 0, 0, 1, address, result);
    value = result.rdata;
    if (result.completed && result.rresp !== expected)
      fail($sformatf("read of %03h answered %0d, expected %0d", address, result.rresp, expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected_value, string name,
                            logic [31:0] compare = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & compare) !== (expected_value & compare))
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected_value));
  endtask

  task automatic mask_write(int partition, int index, logic [31:0] value);
    reg_write(partition_address(partition, index), value);
    models[partition].mask[index] = value;
  endtask

  // COUNTERS

  task automatic check_counters(string where, bit idle = 1);
    string names[6] = '{"RECORDS_WRITTEN", "RECORDS_DROPPED", "ROWS_DROPPED", "FRAMES",
                        "FRAMES_SKIPPED", "STATUS"};
    for (int p = 0; p < partition_count; p++) begin
      int values[6] = '{expected_written[p], expected_dropped[p], expected_rows_dropped[p],
                        expected_frames[p], expected_skipped[p], 0};
      for (int n = 0; n < (idle ? 6 : 5); n++)
        reg_expect(partition_address(p, RECORDS_WRITTEN + n), values[n],
                   $sformatf("%s: partition %0d %s", where, p, names[n]));
    end
    reg_expect(FRAMES_SENT_ADDRESS, seen_frames, {where, ": FRAMES_SENT"});
    reg_expect(RECORDS_SENT_ADDRESS, seen_records, {where, ": RECORDS_SENT"});
    reg_expect(FRAMES_INCOMPLETE_ADDRESS, seen_incomplete, {where, ": FRAMES_INCOMPLETE"});
  endtask

  task automatic clear_counters();
    for (int p = 0; p < partition_count; p++)
      for (int n = RECORDS_WRITTEN; n <= FRAMES_SKIPPED; n++)
        reg_write(partition_address(p, n), $urandom);
    reg_write(FRAMES_SENT_ADDRESS, $urandom);
    reg_write(RECORDS_SENT_ADDRESS, $urandom);
    reg_write(FRAMES_INCOMPLETE_ADDRESS, $urandom);
    clear_expected_counters();
  endtask

  // Waits for the stream to fall silent. Frames still unresolved then were
  // skipped by every partition.
  task automatic wait_drained(int quiet_cycles = 400, int limit = 20000);
    int quiet = 0;
    int waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk_core);
      quiet = (m_axis_tvalid === 1'b1 || in_frame) ? 0 : quiet + 1;
      if (++waited > limit) begin
        fail("stream did not drain");
        break;
      end
    end
    while (pending.size() > 0) account_lost_frame(pending.pop_front());
  endtask

  // STANDARD SEQUENCES

  task automatic start_rows();
    run_lead_in();
  endtask

  // A partition that skipped the last frame shows no header, so the merger
  // holds the other partitions' stored frames until later frames arrive.
  // Frames without hits flush them once the backlog has drained.
  task automatic run_flush_frames(int first);
    plan_kind = PLAN_IDLE;
    for (int f = first; f < first + 4; f++) run_frame(f);
  endtask

  task automatic stop_rows();
    current_row = -1;
    drive_idle_cycle();
  endtask

  // Masks change only in rows without hits, so every row sees one mask.
  task automatic random_mask_writes(int frame_number, int count);
    wait (current_frame == frame_number && current_row >= plan_dead_from);
    repeat (count) begin
      int partition = $urandom_range(PARTITIONS - 1);
      int index = $urandom_range(15);
      logic [31:0] value;
      case ($urandom_range(3))
        0: value = 32'h0;
        1: value = 32'hFFFF_FFFF;
        default: value = $urandom | $urandom;
      endcase
      mask_write(partition, index, value);
    end
    if (current_frame != frame_number || current_row >= plan_dead_to)
      fail("mask writes overran their window");
  endtask

  // A mask write over rows with hits. Its window opens a few cycles before
  // the request and closes well after the response, so every row that can
  // see either value is in it. Rows of the window pass without backlog, and
  // each hits the register being written.
  task automatic windowed_mask_write(int partition, int index, logic [31:0] value);
    plan_focus[partition] = index;
    repeat (6) @(posedge clk_core);
    models[partition].open_window(index, value);
    repeat (4) @(posedge clk_core);
    reg_write(partition_address(partition, index), value);
    repeat (8) @(posedge clk_core);
    models[partition].window_open = 0;
    plan_focus[partition] = -1;
  endtask

  task automatic half_masked_writes(int frame_number);
    int order[PARTITIONS] = '{0, 1, 2, 3};
    order.shuffle();
    wait (current_frame == frame_number && current_row >= plan_light_from + 16);
    foreach (order[i]) begin
      int index = $urandom_range(15);
      logic [31:0] value = $urandom;
      if ($urandom_range(3) == 0) value = ~models[order[i]].mask[index];
      windowed_mask_write(order[i], index, value);
    end
    if (current_frame != frame_number || current_row >= plan_light_to)
      fail("mask writes over rows with hits overran their window");
  endtask

  task automatic restore_masks();
    for (int p = 0; p < partition_count; p++)
      for (int m = 0; m < 16; m++)
        if (models[p].mask[m] != 32'hFFFF_FFFF) mask_write(p, m, 32'hFFFF_FFFF);
  endtask

  task automatic print_throughput(int first_frame);
    int records = 0;
    int count = frame_first_edges.size();
    real figure;
    if (count <= first_frame) begin
      fail("too few frames to measure throughput");
      return;
    end
    for (int i = first_frame; i < count; i++) records += frame_record_counts[i];
    figure = real'(records) / real'(frame_last_edges[count - 1] - frame_first_edges[first_frame] + 1);
    $display("workload: %0d frames, %0d records, beats from edge %0d to %0d", count - first_frame,
             records, frame_first_edges[first_frame], frame_last_edges[count - 1]);
    $display("FIGURE stream_records_per_cycle %0.4f", figure);
  endtask

  // TESTS

  task automatic test_workload();
    plan_kind = PLAN_WORKLOAD;
    plan_cap = RECORDS_MAX;
    start_rows();
    for (int f = 0; f < 5; f++) run_frame(f);
    stop_rows();
    wait_drained();
    if (total_frames_checked != 5) fail($sformatf("%0d frames checked", total_frames_checked));
    for (int i = 0; i < frame_record_counts.size(); i++)
      if (frame_record_counts[i] != 2044)
        fail($sformatf("workload frame %0d carried %0d records", i, frame_record_counts[i]));
    print_throughput(1);
    check_counters("workload");
  endtask

  task automatic test_random(bit toggle);
    int frames = 4;
    ready_mode = toggle ? READY_RANDOM : READY_HIGH;
    ready_percent = 60;
    plan_kind = PLAN_RANDOM;
    plan_backlog = 3;
    plan_max_groups = 4;
    plan_cap = toggle ? 150 : 250;
    for (int p = 0; p < PARTITIONS; p++) plan_density[p] = toggle ? 20 : $urandom_range(40, 20);
    plan_dead_from = 430;
    plan_dead_to = 500;
    plan_light_from = 100;
    plan_light_to = 400;
    fork
      begin
        start_rows();
        for (int f = 0; f < frames; f++) run_frame(f);
        stop_rows();
      end
      for (int f = 0; f < frames; f++) begin
        half_masked_writes(f);
        if (f < frames - 1) random_mask_writes(f, 4);
      end
    join
    wait_drained();
    $display("random: %0d mask writes over rows with hits, %0d rows where the two values differ, changes at window rows %p",
             total_windows, total_window_rows_differing, window_changes);
    foreach (models[p])
      if (models[p].window_hazard) fail($sformatf("partition %0d had backlog in a mask write window", p));
    if (total_window_rows_differing == 0) fail("no row was masked differently by the old and new value");
    check_counters("random");
    clear_counters();
    check_counters("random after clear");
  endtask

  task automatic test_corner();
    int backlog_frames = 8;
    plan_kind = PLAN_RANDOM;
    plan_max_groups = 4;
    plan_cap = 400;
    plan_density = '{30, 30, 30, 30};
    plan_last_empty = 1;
    plan_dead_from = 200;
    plan_dead_to = 511;
    plan_strays = 1;
    fork
      begin
        start_rows();
        run_frame(0);                            // empty row 511, stray beats
        plan_last_empty = 0;
        run_frame(1);                            // partition 2 masked from row 200
        plan_kind = PLAN_IDLE;
        plan_dead_from = -1;
        plan_dead_to = -1;
        run_frame(2);                            // no hits anywhere
        plan_kind = PLAN_HEAVY_END;
        run_frame(3);                            // row 511 dropped
        plan_kind = PLAN_RANDOM;
        plan_strays = 0;
        run_frame(4);                            // partition 2 still masked
        plan_kind = PLAN_IDLE;
        fork
          run_frame(5);
          restore_masks();
        join
        plan_kind = PLAN_BACKLOG;
        plan_cap = 500;
        plan_gap_percent = 20;
        plan_edges = 1;
        for (int p = 0; p < PARTITIONS; p++) plan_ending[p] = ENDING_ANY;
        for (int f = 6; f < 6 + backlog_frames; f++) begin
          for (int p = 0; p < PARTITIONS; p++) begin
            plan_previous_ending[p] = plan_ending[p];
            if (plan_previous_ending[p] == ENDING_CLEAN) plan_ending[p] = ending_t'($urandom_range(3, 2));
            else plan_ending[p] = ending_t'($urandom_range(3));
          end
          run_frame(f);
        end
        plan_kind = PLAN_IDLE;
        plan_gap_percent = 0;
        run_frame(6 + backlog_frames);
        stop_rows();
      end
      begin
        wait (current_frame == 0 && current_row >= plan_dead_from);
        for (int m = 0; m < 16; m++) mask_write(2, m, 32'h0);
        if (current_frame != 0 || current_row >= 511) fail("mask writes overran their window");
      end
    join
    wait_drained();
    $display("corner: %0d rows dropped, %0d of them row 511", total_rows_dropped, row_511_drops);
    $display("corner: marks behind rows with late drops only %0d, clean before drops %0d, with drops before clean %0d",
             marks_late_drops, marks_clean_next_drops, marks_drops_next_clean);
    if (row_511_drops == 0) fail("row 511 was never dropped");
    if (marks_late_drops == 0 || marks_clean_next_drops == 0 || marks_drops_next_clean == 0)
      fail("a case of the end-of-frame mark behind rows was not reached");
    check_counters("corner");
  endtask

  task automatic test_dense();
    int sweep_frames = 16;
    int backlog_frames = 10;
    for (int m = 0; m < 256; m++) if ($countones(m) inside {3, 4}) sweep_masks.push_back(8'(m));
    for (int p = 0; p < PARTITIONS; p++) plan_sweep[p] = 2 * sweep_masks.size() * p;
    plan_kind = PLAN_DENSE;
    plan_cap = RECORDS_MAX;
    start_rows();
    for (int f = 0; f < sweep_frames; f++) begin
      plan_dense_lead = f >= sweep_frames / 2;
      plan_dense_from = $urandom_range(300, 1);
      plan_dense_rows = sweep_masks.size();
      run_frame(f);
    end
    if (total_rows_dropped != 0) fail("model drops rows of four groups");

    // backlog bursts
    plan_kind = PLAN_BACKLOG;
    plan_cap = 490;
    plan_bursts = 8;
    plan_critical = 1;
    plan_gap_percent = 20;
    for (int f = sweep_frames; f < sweep_frames + backlog_frames; f++) run_frame(f);
    plan_kind = PLAN_IDLE;
    run_frame(sweep_frames + backlog_frames);
    stop_rows();
    wait_drained();
    $display("dense: %0d rows dropped behind heavy rows", total_rows_dropped);
    check_counters("dense");
  endtask

  task automatic test_overload();
    allow_buffer_drops = 1;
    allow_skips = 1;
    plan_cap = RECORDS_MAX;
    start_rows();
    plan_kind = PLAN_SPREAD;
    run_frame(0);
    run_frame(1);
    plan_kind = PLAN_DISJOINT;
    for (int f = 2; f < 5; f++) run_frame(f);
    plan_kind = PLAN_SPREAD;
    run_frame(5);
    run_flush_frames(6);
    stop_rows();
    wait_drained(400, 30000);
    $display("overload: %0d records dropped at the frame buffer, %0d frames skipped by all",
             total_buffer_drops, total_skipped);
    if (total_buffer_drops == 0) fail("no record was dropped at 4 x 512 records a frame");
    check_counters("overload");
  endtask

  task automatic test_late();
    allow_buffer_drops = 1;
    allow_skips = 1;
    plan_cap = RECORDS_MAX;
    start_rows();
    plan_kind = PLAN_RANDOM;
    plan_density = '{20, 20, 20, 20};
    run_frame(0);
    plan_kind = PLAN_LATE;
    for (int f = 1; f < 4; f++) run_frame(f);
    plan_kind = PLAN_SPREAD;
    run_frame(4);
    run_flush_frames(5);
    stop_rows();
    wait_drained(400, 30000);
    $display("late: %0d rows dropped, %0d records dropped at the frame buffer", total_rows_dropped,
             total_buffer_drops);
    if (total_rows_dropped == 0) fail("row 511 of 64 groups caused no row drop");
    check_counters("late");
  endtask

  task automatic test_stall();
    logic [31:0] value;
    allow_buffer_drops = 1;
    allow_skips = 1;
    plan_kind = PLAN_RANDOM;
    plan_max_groups = 4;
    plan_density = '{95, 60, 10, 0};
    plan_backlog = 6;
    plan_cap = 480;
    fork
      begin
        start_rows();
        for (int f = 0; f < 7; f++) run_frame(f);
        run_flush_frames(7);
        stop_rows();
      end
      begin
        wait (current_frame == 1 && current_row >= 100);
        ready_mode = READY_LOW;
        wait (current_frame == 4 && current_row >= 200);
        reg_read(partition_address(0, STATUS), value);
        if (value[1:0] < 2 || value[3:2] < 2)
          fail($sformatf("partition 0 STATUS %08h in a long stall, both pairs should be held", value));
        wait (current_frame == 6 && current_row >= 0);
        ready_mode = READY_HIGH;
      end
    join
    wait_drained(400, 30000);
    $display("stall: %0d frames skipped by all partitions, %0d trailers with a partition absent",
             total_skipped, total_absent_trailers);
    if (expected_skipped[0] == 0) fail("no frame was skipped in the stall");
    if (total_absent_trailers == 0) fail("no trailer reported an absent partition");
    $display("stall: %0d absent partitions had dropped rows", total_absent_with_drops);
    if (total_absent_with_drops == 0) fail("no absent partition had dropped rows");
    check_counters("stall");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] masks[PARTITIONS][16];
    logic [11:0] unmapped[$] = '{12'h00C, 12'h0FC, 12'h10C, 12'h1F8, 12'h200, 12'h300, 12'h3FC,
                                 12'h800, 12'h804, 12'h840, 12'hC00, 12'hFFC};
    access_t result;

    // reset values
    reg_expect(ID_ADDRESS, ID_VALUE, "ID");
    reg_expect(SCRATCH_ADDRESS, 0, "SCRATCH");
    reg_expect(TOP_STATUS_ADDRESS, 0, "STATUS", 32'h1);
    reg_expect(FRAMES_SENT_ADDRESS, 0, "FRAMES_SENT");
    reg_expect(RECORDS_SENT_ADDRESS, 0, "RECORDS_SENT");
    reg_expect(FRAMES_INCOMPLETE_ADDRESS, 0, "FRAMES_INCOMPLETE");
    for (int p = 0; p < partition_count; p++)
      for (int n = 0; n < 64; n++)
        reg_expect(partition_address(p, n), (n < 16) ? 32'hFFFF_FFFF : 32'h0,
                   $sformatf("partition %0d offset %02h", p, n));

    // write and read back
    repeat (4) begin
      value = $urandom;
      reg_write(SCRATCH_ADDRESS, value);
      reg_expect(SCRATCH_ADDRESS, value, "SCRATCH");
    end
    reg_write(ID_ADDRESS, ~ID_VALUE);
    reg_expect(ID_ADDRESS, ID_VALUE, "ID after write");
    reg_write(TOP_STATUS_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(TOP_STATUS_ADDRESS, 0, "STATUS after write", 32'h1);
    for (int p = 0; p < partition_count; p++)
      for (int m = 0; m < 16; m++) begin
        masks[p][m] = $urandom;
        reg_write(partition_address(p, m) | 12'($urandom_range(3)), masks[p][m]);
      end
    for (int p = 0; p < partition_count; p++) begin
      for (int m = 0; m < 16; m++)
        reg_expect(partition_address(p, m) | 12'($urandom_range(3)), masks[p][m],
                   $sformatf("partition %0d COLUMN_MASK%0d", p, m));
      for (int n = STATUS; n < 64; n += 7) begin
        reg_write(partition_address(p, n), $urandom);
        reg_expect(partition_address(p, n), 0, $sformatf("partition %0d offset %02h", p, n));
      end
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'h0, DECERR);
      reg_read(unmapped[i], value, DECERR);
    end
    repeat (8) begin
      logic [11:0] address = 12'($urandom_range(12'hFFF, 12'h800));
      reg_write(address, $urandom, DECERR);
      reg_read(address, value, DECERR);
    end
    for (int p = 0; p < partition_count; p++)
      for (int m = 0; m < 16; m++)
        reg_expect(partition_address(p, m), masks[p][m], "mask after unmapped writes");
    reg_expect(ID_ADDRESS, ID_VALUE, "ID after unmapped writes");

    // write and read at the same edge
    value = $urandom;
    axil_access(1, SCRATCH_ADDRESS, value, 1, SCRATCH_ADDRESS, result);
    if (result.rdata !== value || result.bresp !== OKAY || result.rresp !== OKAY)
      fail($sformatf("SCRATCH read with its write returned %08h, expected %08h", result.rdata, value));
    value = $urandom;
    axil_access(1, partition_address(3, 9), value, 1, partition_address(3, 9), result);
    if (result.rdata !== value || result.bresp !== OKAY || result.rresp !== OKAY)
      fail($sformatf("mask read with its write returned %08h, expected %08h", result.rdata, value));

    // clk_core registers under core reset
    fork
      reset_pulse(1, 0, 120, 0.5);
      begin
        repeat (6) @(posedge clk_core);
        reg_expect(TOP_STATUS_ADDRESS, 1, "STATUS in core reset", 32'h1);
        reg_read(FRAMES_SENT_ADDRESS, value, SLVERR);
        reg_write(partition_address(1, 4), 32'h1234_5678, SLVERR);
        reg_read(partition_address(1, 4), value, SLVERR);
        reg_write(RECORDS_SENT_ADDRESS, 0, SLVERR);
        reg_expect(ID_ADDRESS, ID_VALUE, "ID in core reset");
        if (rst_core_n !== 1'b0) fail("core reset ended before the accesses");
      end
    join
    reg_expect(partition_address(1, 4), 32'hFFFF_FFFF, "mask written in core reset");
    reg_expect(TOP_STATUS_ADDRESS, 0, "STATUS after core reset", 32'h1);
    for (int p = 0; p < PARTITIONS; p++) models[p].reset();
  endtask

  // Each counter event is a single record, and a clear or a read is swept
  // across it. A clear before the event or in its cycle leaves 1, a later
  // one 0. A read before the event or in its cycle returns 0, a later one 1.
  // The bridge latency is not visible, so the outcomes are checked to take
  // only those values and to change exactly once.
  task automatic probe_sweep(bit read_kind);
    int offsets[$];
    int outcomes[$];
    int probes = 10;

    plan_kind = PLAN_PROBE;
    plan_probe_partition = 0;
    for (int pass = 0; pass < 2; pass++) begin
      plan_probe_rows.delete();
      plan_gap_rows.delete();
      probe_edges.delete();
      for (int i = 0; i < probes; i++) begin
        plan_probe_rows.push_back(40 + 48 * i);
        if ((i + pass) % 2) plan_gap_rows.push_back(40 + 48 * i);
      end
      fork
        run_frame(pass);
        for (int i = 0; i < probes; i++) begin
          access_t result;
          logic [31:0] value;
          wait (current_row >= plan_probe_rows[i] - 30);
          if (read_kind) reg_write(partition_address(0, RECORDS_WRITTEN), 0);
          wait (current_row >= plan_probe_rows[i] - 14);
          repeat ((5 * i + 2 * pass) % 46) @(posedge clk_core);
          if (read_kind) axil_access(0, 0, 0, 1, partition_address(0, RECORDS_WRITTEN), result);
          else axil_access(1, partition_address(0, RECORDS_WRITTEN), 0, 0, 0, result);
          wait (probe_edges.size() > i);
          repeat (16) @(posedge clk_core);
          if (read_kind) value = result.rdata;
          else reg_read(partition_address(0, RECORDS_WRITTEN), value);
          offsets.push_back(int'(probe_edges[i] - result.start_edge));
          outcomes.push_back(value);
        end
      join
    end

    // order by offset, then look for a single change
    for (int i = 0; i < offsets.size(); i++)
      for (int j = i + 1; j < offsets.size(); j++)
        if (offsets[j] > offsets[i]) begin
          int swap = offsets[i];
          offsets[i] = offsets[j];
          offsets[j] = swap;
          swap = outcomes[i];
          outcomes[i] = outcomes[j];
          outcomes[j] = swap;
        end
    $display("%s sweep, cycles from request to event: %p", read_kind ? "read" : "clear", offsets);
    $display("%s sweep, outcomes:                     %p", read_kind ? "read" : "clear", outcomes);
    for (int i = 0; i < outcomes.size(); i++) begin
      if (outcomes[i] != 0 && outcomes[i] != 1)
        fail($sformatf("%s %0d cycles before the event gave %0d", read_kind ? "read" : "clear",
                       offsets[i], outcomes[i]));
      if (i > 0 && outcomes[i] != outcomes[i - 1] && outcomes[i] == (read_kind ? 0 : 1))
        fail($sformatf("%s outcome changes back at %0d cycles", read_kind ? "read" : "clear",
                       offsets[i]));
    end
    if (outcomes[0] != (read_kind ? 0 : 1) || outcomes[outcomes.size() - 1] != (read_kind ? 1 : 0))
      fail($sformatf("%s sweep did not cross the event", read_kind ? "read" : "clear"));
  endtask

  task automatic test_same_cycle();
    start_rows();
    probe_sweep(0);
    probe_sweep(1);
    stop_rows();
    wait_drained();
    mixed_accesses(120);
    clear_counters();
  endtask

  // Reads and writes in random order over masks, counters and SCRATCH, so
  // that the direction changes between accesses to different targets. Each
  // write brings a value that no target holds, and every read is checked.
  // Counters still hold the counts of the sweep frames, and a write clears
  // them. In the second half the master holds BREADY and RREADY low for a
  // few cycles.
  task automatic mixed_accesses(int count);
    logic [11:0] targets[$];
    logic [31:0] shadow[$];
    bit          counter[$];
    int          previous = -1;
    int          direction_changes = 0;
    bit          last_write = 0;
    logic [31:0] value;

    for (int p = 0; p < partition_count; p++) begin
      for (int i = 0; i < 3; i++) begin
        int index = (5 * p + 6 * i + 1) % 16;
        targets.push_back(partition_address(p, index));
        shadow.push_back(models[p].mask[index]);
        counter.push_back(0);
      end
      targets.push_back(partition_address(p, FRAMES));
      shadow.push_back(expected_frames[p]);
      counter.push_back(1);
    end
    targets.push_back(FRAMES_SENT_ADDRESS);
    shadow.push_back(seen_frames);
    counter.push_back(1);
    targets.push_back(RECORDS_SENT_ADDRESS);
    shadow.push_back(seen_records);
    counter.push_back(1);
    value = $urandom;
    reg_write(SCRATCH_ADDRESS, value);
    targets.push_back(SCRATCH_ADDRESS);
    shadow.push_back(value);
    counter.push_back(0);

    for (int n = 0; n < count; n++) begin
      int t;
      bit write_kind;
      response_hold = (n < count / 2) ? 0 : 3;
      do t = $urandom_range(targets.size() - 1); while (t == previous);
      write_kind = counter[t] ? $urandom_range(9) == 0 : $urandom_range(1);
      if (n > 0 && write_kind != last_write) direction_changes++;
      if (write_kind) begin
        do value = $urandom; while (value inside {shadow} || value == 0);
        shadow[t] = counter[t] ? 0 : value;
      end

      // a write and a read of another target at the same edge
      if (write_kind && $urandom_range(2) == 0) begin
        access_t result;
        int other;
        do other = $urandom_range(targets.size() - 1); while (other == t);
        axil_access(1, targets[t], value, 1, targets[other], result);
        if (result.bresp !== OKAY || result.rresp !== OKAY || result.rdata !== shadow[other])
          fail($sformatf("mixed access %0d: write of %03h with read of %03h gave %0d, %0d, %08h, expected %08h",
                         n, targets[t], targets[other], result.bresp, result.rresp, result.rdata, shadow[other]));
        direction_changes++;
        t = other;
        write_kind = 0;
      end
      else if (write_kind) reg_write(targets[t], value);
      else reg_expect(targets[t], shadow[t], $sformatf("mixed access %0d", n));
      previous = t;
      last_write = write_kind;
    end
    response_hold = 0;
    foreach (targets[t]) reg_expect(targets[t], shadow[t], "after mixed accesses");
    $display("mixed accesses: %0d, direction changed %0d times", count, direction_changes);
    for (int p = 0; p < partition_count; p++)
      for (int m = 0; m < 16; m++) begin
        foreach (targets[t])
          if (targets[t] == partition_address(p, m)) models[p].mask[m] = shadow[t];
      end
    restore_masks();
  endtask

  // A reset of minimum length falls in each cycle of an access. A core
  // reset must answer the access OKAY or SLVERR, changing once from SLVERR
  // to OKAY as the reset moves later, and leave the register at its reset
  // value. A cfg reset abandons the access and leaves the old or the new
  // value, changing once. The first access after the reset completes
  // normally in every case.
  //
  // In a cfg reset the master shows a mask of another partition and other
  // data, which must never be written. The sweep must place the pin fall in
  // both clk_core cycles between the ready and the handshake edge, because
  // only there can the slave still sample the buses after the valids fell.
  task automatic transfer_sweep(bit core_kind, logic [11:0] address, bit write_kind, string name);
    string codes = "";
    int late = 0;
    bit cfg_target = address < 12'h100;
    bit mask_target = address >= 12'h400;
    bit new_seen = 0;
    int victim_partition = mask_target ? (int'(address[9:8]) + 2) % PARTITIONS : 2;
    int victim_index = $urandom_range(15);
    logic [11:0] victim = partition_address(victim_partition, victim_index);
    bit before_handshake[2] = '{0, 0};

    for (int offset = -1; offset < 40 && late < 3; offset++) begin
      logic [31:0] before_value = $urandom;
      logic [31:0] new_value = $urandom;
      logic [31:0] victim_value = $urandom;
      logic [31:0] after;
      logic [1:0] response;
      longint fall_edge;
      access_t result;
      bit aborted;

      if (!core_kind) begin
        reg_write(victim, victim_value);
        reset_address = victim;
        do reset_data = $urandom;
        while (reset_data == victim_value || reset_data == before_value || reset_data == new_value);
      end
      if (mask_target || cfg_target) reg_write(address, before_value);
      else before_value = 0;
      ready_time = -1;
      cfg_edge(aborted);
      fork
        axil_access(write_kind, address, new_value, !write_kind, address, result);
        begin
          repeat (offset + 1) @(posedge clk_core);
          fall_edge = now + 1;
          reset_pulse(core_kind, !core_kind, 4, real'($urandom_range(90, 10)) / 100.0);
        end
      join
      if (result.completed && result.end_edge < fall_edge) late++;
      if (!core_kind && ready_time >= 0 && cfg_fall_time > ready_time &&
          cfg_fall_time < ready_time + 2 * period_ns)
        before_handshake[int'($floor((cfg_fall_time - ready_time) / period_ns))] = 1;
      response = write_kind ? result.bresp : result.rresp;

      if (core_kind) begin
        if (!result.completed) fail($sformatf("%s: no response with core reset at %0d", name, offset));
        else if (cfg_target && response !== OKAY)
          fail($sformatf("%s: response %0d with core reset at %0d", name, response, offset));
        else if (response !== OKAY && response !== SLVERR)
          fail($sformatf("%s: response %0d with core reset at %0d", name, response, offset));
        else if (!write_kind && response === OKAY && result.rdata !== before_value)
          fail($sformatf("%s: read %08h, expected %08h", name, result.rdata, before_value));
        codes = {codes, (response === OKAY) ? "O" : "S"};
        if (offset == -1 && !cfg_target && response !== SLVERR)
          fail($sformatf("%s: access after the core reset pin fell was answered %0d", name, response));
        if (response === SLVERR && codes.len() > 1 && codes[codes.len() - 2] == "O")
          fail($sformatf("%s: SLVERR after OKAY at reset offset %0d", name, offset));

        reg_read(address, after);
        if (mask_target && after !== 32'hFFFF_FFFF)
          fail($sformatf("%s: %08h after core reset at %0d", name, after, offset));
        if (!mask_target && !cfg_target && after !== 0)
          fail($sformatf("%s: %08h after core reset at %0d", name, after, offset));
        if (cfg_target && after !== (write_kind ? new_value : before_value))
          fail($sformatf("%s: %08h after core reset at %0d", name, after, offset));
      end
      else begin
        if (result.completed && response !== OKAY)
          fail($sformatf("%s: completed with response %0d before cfg reset", name, response));
        reg_read(address, after);
        if (cfg_target) begin
          if (after !== 0) fail($sformatf("%s: %08h after cfg reset", name, after));
          codes = {codes, result.completed ? "C" : "A"};
        end
        else if (mask_target && write_kind) begin
          if (after === new_value) begin
            new_seen = 1;
            codes = {codes, "N"};
          end
          else if (after === before_value) begin
            if (new_seen) fail($sformatf("%s: old value again with cfg reset at %0d", name, offset));
            codes = {codes, "B"};
          end
          else fail($sformatf("%s: third value %08h (old %08h, new %08h) with cfg reset at %0d",
                              name, after, before_value, new_value, offset));
          if (result.completed && after !== new_value)
            fail($sformatf("%s: write answered but lost", name));
        end
        else begin
          if (mask_target && after !== before_value)
            fail($sformatf("%s: %08h after a read and cfg reset", name, after));
          codes = {codes, result.completed ? "C" : "A"};
        end

        // mask shown in reset
        reg_read(victim, after);
        if (after !== victim_value)
          fail($sformatf("%s: partition %0d COLUMN_MASK%0d, never addressed, reads %08h, expected %08h, cfg reset at %0d",
                         name, victim_partition, victim_index, after, victim_value, offset));
      end
    end
    if (mask_target) reg_write(address, 32'hFFFF_FFFF);
    if (!core_kind) begin
      reg_write(victim, 32'hFFFF_FFFF);
      reset_address = ID_ADDRESS;
      reset_data = '0;
      foreach (before_handshake[c])
        if (!before_handshake[c])
          fail($sformatf("%s: no cfg reset fell in clk_core cycle %0d of the two before the handshake edge",
                         name, c + 1));
    end
    $display("%-34s %s", name, codes);
  endtask

  task automatic test_transfer();
    logic [11:0] targets[4];
    string target_names[4] = '{"partition 3 mask", "partition 0 mask", "FRAMES_SENT", "SCRATCH"};
    targets[0] = partition_address(3, 7);
    targets[1] = partition_address(0, 12);
    targets[2] = FRAMES_SENT_ADDRESS;
    targets[3] = SCRATCH_ADDRESS;
    for (int sweep = 0; sweep < 4 * partition_count; sweep++) begin
      bit core_kind = sweep < 8;
      bit write_kind = sweep % 2 == 0;
      int t = (sweep / 2) % 4;
      transfer_sweep(core_kind, targets[t], write_kind,
                     $sformatf("%s reset, %s %s", core_kind ? "core" : "cfg",
                               write_kind ? "write" : "read", target_names[t]));
    end
  endtask

  // Resets of minimum length in mid-traffic: core alone, cfg alone, both,
  // then a long core reset with register accesses inside it.
  task automatic test_resets();
    logic [31:0] value;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    plan_kind = PLAN_RANDOM;
    plan_density = '{40, 40, 40, 40};
    plan_max_groups = 4;
    plan_cap = 300;
    fork
      begin
        start_rows();
        for (int f = 0; f < 8; f++) run_frame(f);
        stop_rows();
      end
      begin
        wait (current_frame == 1 && current_row >= $urandom_range(480, 20));
        reset_pulse(1, 0, 4, real'($urandom_range(90, 10)) / 100.0);
        reg_expect(partition_address(2, 3), 32'hFFFF_FFFF, "mask, first access after core reset");
        reg_expect(FRAMES_SENT_ADDRESS, 0, "FRAMES_SENT after core reset");

        wait (current_frame == 3 && current_row >= $urandom_range(480, 20));
        reg_write(SCRATCH_ADDRESS, 32'hA5A5_0F0F);
        reset_pulse(0, 1, 4, real'($urandom_range(90, 10)) / 100.0);
        reg_expect(SCRATCH_ADDRESS, 0, "SCRATCH, first access after cfg reset");
        reg_expect(ID_ADDRESS, ID_VALUE, "ID after cfg reset");

        wait (current_frame == 4 && current_row >= $urandom_range(480, 20));
        reset_pulse(1, 1, 4, real'($urandom_range(90, 10)) / 100.0);
        reg_expect(partition_address(1, 15), 32'hFFFF_FFFF, "mask, first access after both resets");

        wait (current_frame == 5 && current_row >= $urandom_range(300, 20));
        fork
          reset_pulse(1, 0, 100, 0.5);
          begin
            repeat (8) @(posedge clk_core);
            reg_expect(TOP_STATUS_ADDRESS, 1, "STATUS in core reset", 32'h1);
            reg_read(RECORDS_SENT_ADDRESS, value, SLVERR);
            reg_write(partition_address(0, 0), 0, SLVERR);
          end
        join
        reg_expect(partition_address(0, 0), 32'hFFFF_FFFF, "mask written in core reset");
      end
    join
    wait_drained();
    if (total_frames_checked < 2) fail($sformatf("only %0d frames checked", total_frames_checked));
    check_counters("resets");
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("row_fifo_depth=%d", fifo_depth));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    for (int p = 0; p < PARTITIONS; p++) models[p] = new(p, fifo_depth);
    clear_expected_counters();
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    fork
      begin
        repeat (watchdog_cycles) @(posedge clk_core);
        $display("BENCH FAIL watchdog after %0d cycles", watchdog_cycles);
        $finish;
      end
    join_none

    // Start from whatever state the design holds; nothing is judged until
    // both resets have acted.
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (5) @(posedge clk_core);
    reset_pulse(1, 1, (test_name == "resets") ? 4 : 8, 0.25);
    repeat (4) @(posedge clk_core);

    case (test_name)
      "workload":    test_workload();
      "random":      test_random(0);
      "toggle":      test_random(1);
      "corner":      test_corner();
      "dense":       test_dense();
      "overload":    test_overload();
      "late":        test_late();
      "stall":       test_stall();
      "registers":   begin test_registers(); test_same_cycle(); end
      "transfer":    test_transfer();
      "resets":      test_resets();
      default:       fail({"unknown test ", test_name});
    endcase

    repeat (10) @(posedge clk_core);
    $display("FIGURE cycles %0d", now);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
