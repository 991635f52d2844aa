// Load-enable counters of every register bank, bound into the design for the clock-gating plan.

// Counters clear at every reset assertion, so a run reports the cycles from
// its last reset release to $finish. A bank's enable is sampled at each edge.
// Banks written without an enable are counted with 1'b1, and BANK_USE counts
// a condition under which such a bank would still have to load.
`define BANK_LOADS(bank, enable) \
  longint bank``_loads = 0; \
  always @(posedge clk or negedge rst_n) \
    if (!rst_n) bank``_loads <= 0; \
    else if (enable) bank``_loads <= bank``_loads + 1; \
  final $display("BANK_LOADS %m %s %0d %s", `"bank`", bank``_loads, `"enable`");

`define BANK_USE(bank, condition) \
  longint bank``_uses = 0; \
  always @(posedge clk or negedge rst_n) \
    if (!rst_n) bank``_uses <= 0; \
    else if (condition) bank``_uses <= bank``_uses + 1; \
  final $display("BANK_USE %m %s %0d %s", `"bank`", bank``_uses, `"condition`");

`define BANK_WINDOW(domain) \
  longint resets = 0; \
  longint cycles = 0; \
  always @(negedge rst_n) resets <= resets + 1; \
  always @(posedge clk or negedge rst_n) \
    if (!rst_n) cycles <= 0; \
    else cycles <= cycles + 1; \
  final $display("BANK_CYCLES %m %s %0d %0d", `"domain`", cycles, resets);

module eoc_partition_bank_activity (
  input logic clk,
  input logic rst_n
);

  `BANK_WINDOW(clk_core)

  // REGISTERS
  `BANK_LOADS(column_mask, u_regs.write_request && u_regs.cfg_address < 6'h10)
  `BANK_LOADS(event_count, 1'b1)
  `BANK_LOADS(counter_records_written, u_regs.counter_load[0])
  `BANK_LOADS(counter_records_dropped, u_regs.counter_load[1])
  `BANK_LOADS(counter_rows_dropped, u_regs.counter_load[2])
  `BANK_LOADS(counter_frames, u_regs.counter_load[3])
  `BANK_LOADS(counter_frames_skipped, u_regs.counter_load[4])
  `BANK_LOADS(cfg_rdata, u_regs.read_request)

  // ROW INPUT
  `BANK_LOADS(pin_register, 1'b1)
  `BANK_USE(pin_register, u_row_input.row_valid)
  `BANK_LOADS(held_beat, u_row_input.beat0_load)
  `BANK_LOADS(low_valid, 1'b1)
  `BANK_LOADS(frame_rows, 1'b1)
  `BANK_USE(frame_rows, u_row_input.mark_new || u_row_input.row_dropped)

  // ROW FIFO
  `BANK_LOADS(slots, u_row_fifo.g_slot[0].slot_load)
  `BANK_LOADS(level, 1'b1)

  // EXTRACTOR
  `BANK_LOADS(data, u_extractor.head_pop)
  `BANK_LOADS(row, u_extractor.head_pop)
  `BANK_LOADS(flags, 1'b1)
  `BANK_USE(flags, u_extractor.head_pop || u_extractor.busy)
  `BANK_LOADS(row_control, 1'b1)
  `BANK_LOADS(mark_waiting, u_extractor.queue_new || (u_extractor.mark_waiting && u_extractor.head_pop))
  `BANK_LOADS(mark_wait_rows_dropped, u_extractor.queue_new)
  `BANK_LOADS(parity, u_extractor.head_pop || u_extractor.alone_new)
  `BANK_LOADS(eof, u_extractor.head_pop || u_extractor.alone_new || u_extractor.attach_new || u_extractor.last_pick)
  `BANK_LOADS(eof_rows_dropped, u_extractor.head_pop || u_extractor.alone_new || u_extractor.attach_new)
  `BANK_LOADS(pick_register, 1'b1)
  `BANK_USE(pick_register, u_extractor.busy || u_extractor.pick_valid != 2'd0)

  // BANK PAIRS
  `BANK_LOADS(frame_counts, 1'b1)
  `BANK_USE(frame_counts, u_bank_pairs.mark_valid || u_bank_pairs.record_valid != 2'd0)
  `BANK_LOADS(frame_number, u_bank_pairs.mark_valid)
  `BANK_LOADS(pair0_summary, u_bank_pairs.summary_load[0])
  `BANK_LOADS(pair1_summary, u_bank_pairs.summary_load[1])
  `BANK_LOADS(pair0_state, (u_bank_pairs.mark_valid && u_bank_pairs.pair_open && !u_bank_pairs.record_pair) || (u_bank_pairs.record_write[0] && !u_bank_pairs.record_pair) || (u_bank_pairs.drain_start && !u_bank_pairs.drain_pair) || (u_bank_pairs.drain_done && !u_bank_pairs.draining_pair))
  `BANK_LOADS(pair1_state, (u_bank_pairs.mark_valid && u_bank_pairs.pair_open && u_bank_pairs.record_pair) || (u_bank_pairs.record_write[0] && u_bank_pairs.record_pair) || (u_bank_pairs.drain_start && u_bank_pairs.drain_pair) || (u_bank_pairs.drain_done && u_bank_pairs.draining_pair))

  // RECORD BUILD AND FRAME BUFFER
  `BANK_LOADS(stage_w, 1'b1)
  `BANK_USE(stage_w, u_record_build.record_write != 2'd0)
  `BANK_LOADS(read_capture, 1'b1)
  `BANK_USE(read_capture, u_drain.token_valid[1] && u_drain.token_kind[1] == 2'd0)

  // DRAIN
  // Phase codes: 0 header, 1 records, 2 summary, 3 wait.
  `BANK_LOADS(active, u_drain.drain_start || u_drain.drain_done)
  `BANK_LOADS(read_pair, u_drain.drain_start)
  `BANK_LOADS(phase, u_drain.drain_start || (!u_drain.drain_done && u_drain.issue && (u_drain.phase != 2'd1 || u_drain.record_index + 10'd1 == u_drain.record_count)))
  `BANK_LOADS(record_index, u_drain.drain_start || (!u_drain.drain_done && u_drain.issue && u_drain.phase == 2'd1))
  `BANK_LOADS(credits, 1'b1)
  `BANK_LOADS(read_pipeline, 1'b1)
  `BANK_USE(read_pipeline, u_drain.issue || u_drain.token_valid != 3'd0)
  `BANK_LOADS(skid_valid, 1'b1)
  `BANK_LOADS(skid_slot0, (u_drain.push && u_drain.free_slot[0]) || u_drain.pop)
  `BANK_LOADS(skid_slot1, u_drain.slot_load[1])
  `BANK_LOADS(skid_slot2, u_drain.slot_load[2])
  `BANK_LOADS(skid_slot3, u_drain.slot_load[3])
  `BANK_LOADS(skid_slot4, u_drain.slot_load[4])

endmodule

module eoc_top_bank_activity (
  input logic clk,
  input logic rst_n
);

  `BANK_WINDOW(clk_core)

  // CLOCK AND RESET ROOT
  `BANK_LOADS(reset_synchronizers, 1'b1)
  `BANK_LOADS(cfg_divider, 1'b1)

  // MERGER
  `BANK_LOADS(entry_stream0, 1'b1)
  `BANK_USE(entry_stream0, u_merger.push_entry[0] || u_merger.pop_one[0] || u_merger.pop_two[0])
  `BANK_LOADS(entry_stream1, 1'b1)
  `BANK_USE(entry_stream1, u_merger.push_entry[1] || u_merger.pop_one[1] || u_merger.pop_two[1])
  `BANK_LOADS(entry_stream2, 1'b1)
  `BANK_USE(entry_stream2, u_merger.push_entry[2] || u_merger.pop_one[2] || u_merger.pop_two[2])
  `BANK_LOADS(entry_stream3, 1'b1)
  `BANK_USE(entry_stream3, u_merger.push_entry[3] || u_merger.pop_one[3] || u_merger.pop_two[3])
  `BANK_LOADS(header_stream0, u_merger.header_load[0])
  `BANK_LOADS(header_stream1, u_merger.header_load[1])
  `BANK_LOADS(header_stream2, u_merger.header_load[2])
  `BANK_LOADS(header_stream3, u_merger.header_load[3])
  `BANK_LOADS(merge_control, 1'b1)
  `BANK_LOADS(frame_active, u_merger.align_go || u_merger.trailer_go)
  `BANK_LOADS(taking_part, u_merger.align_go)
  `BANK_LOADS(frame_records, 1'b1)
  `BANK_USE(frame_records, u_merger.align_go || u_merger.first_any || u_merger.second_any)
  `BANK_LOADS(out_word, 1'b1)
  `BANK_USE(out_word, u_merger.first_any || u_merger.second_any || u_merger.trailer_go || u_merger.align_go)

  // PACKER
  `BANK_LOADS(carry, 1'b1)
  `BANK_USE(carry, u_packer.in_valid[0])
  `BANK_LOADS(beat_data, u_packer.emit)
  `BANK_LOADS(beat_flags, 1'b1)

  // CORE REGISTERS
  `BANK_LOADS(frames_sent, u_core_registers.frames_load)
  `BANK_LOADS(records_sent, 1'b1)
  `BANK_USE(records_sent, u_core_registers.records_written != 2'd0 || u_core_registers.clear_records)
  `BANK_LOADS(frames_incomplete, u_core_registers.incomplete_load)
  `BANK_LOADS(core_rdata, u_core_registers.rdata_load)

  // OUTPUT FIFO
  `BANK_LOADS(write_pointer, u_output_fifo.u_pointers.push)
  `BANK_LOADS(read_pointer, u_output_fifo.u_pointers.read_strobe)
  `BANK_LOADS(pointer_flags, 1'b1)
  `BANK_LOADS(fifo_control, 1'b1)
  `BANK_LOADS(fifo_read_capture, 1'b1)
  `BANK_USE(fifo_read_capture, u_output_fifo.fetched_q)

  // STREAM OUTPUT
  `BANK_LOADS(stage1, 1'b1)
  `BANK_USE(stage1, u_stream_output.in_valid)
  `BANK_LOADS(stage2, 1'b1)
  `BANK_USE(stage2, u_stream_output.stage1_valid_q)
  `BANK_LOADS(buffer_entry0, u_stream_output.entry_load[0])
  `BANK_LOADS(buffer_entry1, u_stream_output.entry_load[1])
  `BANK_LOADS(buffer_entry2, u_stream_output.entry_load[2])
  `BANK_LOADS(buffer_entry3, u_stream_output.entry_load[3])
  `BANK_LOADS(buffer_entry4, u_stream_output.entry_load[4])
  `BANK_LOADS(buffer_entry5, u_stream_output.entry_load[5])
  `BANK_LOADS(buffer_entry6, u_stream_output.entry_load[6])
  `BANK_LOADS(buffer_entry7, u_stream_output.entry_load[7])
  `BANK_LOADS(write_index, u_stream_output.stage2_valid_q)
  `BANK_LOADS(read_index, u_stream_output.pop)
  `BANK_LOADS(tvalid, u_stream_output.load)
  `BANK_LOADS(output_register, u_stream_output.pop)
  `BANK_LOADS(credit_return, 1'b1)

endmodule

module eoc_config_relay_bank_activity (
  input logic clk,
  input logic rst_n
);

  `BANK_WINDOW(clk_core)

  `BANK_LOADS(request_valid, 1'b1)
  `BANK_LOADS(request, eoc_config_relay.request_load)
  `BANK_LOADS(return_out, eoc_config_relay.return_enable)

endmodule

module eoc_record_relay_bank_activity (
  input logic clk,
  input logic rst_n
);

  `BANK_WINDOW(clk_core)

  `BANK_LOADS(out_data, eoc_record_relay.out_load)
  `BANK_LOADS(skid_data_q, eoc_record_relay.skid_load)
  `BANK_LOADS(out_valid, eoc_record_relay.advance && !eoc_record_relay.skid_valid_q)
  `BANK_LOADS(skid_valid_q, (eoc_record_relay.advance && eoc_record_relay.skid_valid_q) || (!eoc_record_relay.advance && eoc_record_relay.accept))

endmodule

// The slave runs on clk_cfg, which the divide-by-2 gate already stops in
// every other clk_core cycle. State codes: 1 write accept, 2 read accept,
// 3 core wait.
module eoc_config_slave_bank_activity (
  input logic clk,
  input logic rst_n
);

  `BANK_WINDOW(clk_cfg)

  `BANK_LOADS(slave_control, 1'b1)
  `BANK_LOADS(request_fields, (eoc_config_slave.state_q == 3'd1 || eoc_config_slave.state_q == 3'd2) && !eoc_config_slave.config_hit && (eoc_config_slave.core_hit || eoc_config_slave.partition_hit) && eoc_config_slave.core_reset_n)
  `BANK_LOADS(s_axil_rdata, ((eoc_config_slave.state_q == 3'd1 || eoc_config_slave.state_q == 3'd2) && !(!eoc_config_slave.config_hit && (eoc_config_slave.core_hit || eoc_config_slave.partition_hit) && eoc_config_slave.core_reset_n)) || (eoc_config_slave.state_q == 3'd3 && eoc_config_slave.wait_q == 3'd0))
  `BANK_LOADS(scratch_q, eoc_config_slave.is_write && eoc_config_slave.config_hit && eoc_config_slave.address[3:2] == 2'd1)

endmodule

`undef BANK_LOADS
`undef BANK_USE
`undef BANK_WINDOW

// BINDINGS
bind eoc_partition eoc_partition_bank_activity u_bank_activity (.clk(clk_core), .rst_n(rst_core_n));
bind eoc_top eoc_top_bank_activity u_bank_activity (.clk(clk_core), .rst_n(core_reset_n));
bind eoc_config_relay eoc_config_relay_bank_activity u_bank_activity (.clk(clk), .rst_n(rst_n));
bind eoc_record_relay eoc_record_relay_bank_activity u_bank_activity (.clk(clk), .rst_n(rst_n));
bind eoc_config_slave eoc_config_slave_bank_activity u_bank_activity (.clk(clk_cfg), .rst_n(cfg_reset_n));
