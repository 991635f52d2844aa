#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAMS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist",
               "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")
BIND = os.path.join(ROOT, "tb", "eoc_bank_activity.sv")
CELL_COUNTS = os.path.join(ROOT, "runs", "cell_counts_by_module.txt")
OUTPUT = os.path.join(ROOT, "runs", "bank_activity_workload.txt")
TEST = "+test=workload"
TIMEOUT = 600

# BOUND SCOPES
# name: scope of the bound counter under eoc_tb.dut, copies, level, clock
SCOPES = {
    "partition": (r"u_partition[0-3]", 4, "eoc_partition", "clk_core"),
    "top": (r"", 1, "eoc_top", "clk_core"),
    "config_relay": (r"u_config_relay[0-3]", 4, "eoc_top", "clk_core"),
    "record_relay": (r"g_stream\[[0-3]\]\.g_stage\[[0-3]\]\.u_relay", 16, "eoc_top", "clk_core"),
    "config_slave": (r"u_config", 1, "eoc_top", "clk_cfg"),
}

# BANKS
# scope, key in the bind module, module, instance, registers, flops in one scope copy, note
BANKS = [
    ("partition", "column_mask", "eoc_partition_regs", "u_regs", "column_mask", 512,
     "16 words of 32, each with its own address match"),
    ("partition", "event_count", "eoc_partition_regs", "u_regs", "event_count", 7, ""),
    ("partition", "counter_records_written", "eoc_partition_regs", "u_regs", "counter[0]", 32, ""),
    ("partition", "counter_records_dropped", "eoc_partition_regs", "u_regs", "counter[1]", 32, ""),
    ("partition", "counter_rows_dropped", "eoc_partition_regs", "u_regs", "counter[2]", 32, ""),
    ("partition", "counter_frames", "eoc_partition_regs", "u_regs", "counter[3]", 32, ""),
    ("partition", "counter_frames_skipped", "eoc_partition_regs", "u_regs", "counter[4]", 32, ""),
    ("partition", "cfg_rdata", "eoc_partition_regs", "u_regs", "cfg_rdata", 32, ""),
    ("partition", "pin_register", "eoc_row_input", "u_row_input",
     "pin_valid pin_beat pin_address pin_data", 267, "pin_valid must keep loading"),
    ("partition", "held_beat", "eoc_row_input", "u_row_input",
     "in_frame low_address low_bits low_flags", 298, "u_row_input.u_beat0_gate"),
    ("partition", "low_valid", "eoc_row_input", "u_row_input", "low_valid", 1, ""),
    ("partition", "frame_rows", "eoc_row_input", "u_row_input", "row_parity frame_rows_dropped", 10, ""),
    ("partition", "slots", "eoc_row_fifo", "u_row_fifo", "slots", 586, "ROW_FIFO_DEPTH 1, one slot"),
    ("partition", "level", "eoc_row_fifo", "u_row_fifo", "level", 2, ""),
    ("partition", "data", "eoc_extractor", "u_extractor", "data", 512, ""),
    ("partition", "row", "eoc_extractor", "u_extractor", "row", 9, ""),
    ("partition", "flags", "eoc_extractor", "u_extractor", "flags", 64, ""),
    ("partition", "row_control", "eoc_extractor", "u_extractor", "busy last_pick", 2, ""),
    ("partition", "mark_waiting", "eoc_extractor", "u_extractor", "mark_waiting mark_ahead", 3, ""),
    ("partition", "mark_wait_rows_dropped", "eoc_extractor", "u_extractor", "mark_wait_rows_dropped", 9, ""),
    ("partition", "parity", "eoc_extractor", "u_extractor", "parity", 1, ""),
    ("partition", "eof", "eoc_extractor", "u_extractor", "eof", 1, ""),
    ("partition", "eof_rows_dropped", "eoc_extractor", "u_extractor", "eof_rows_dropped", 9, ""),
    ("partition", "pick_register", "eoc_extractor", "u_extractor",
     "pick_valid pick_group pick_map pick_row pick_parity pick_mark pick_rows_dropped", 50,
     "pick_valid and pick_mark must keep loading"),
    ("partition", "frame_counts", "eoc_bank_pairs", "u_bank_pairs", "frame_written frame_dropped", 20, ""),
    ("partition", "frame_number", "eoc_bank_pairs", "u_bank_pairs", "frame_number", 16, ""),
    ("partition", "pair0_summary", "eoc_bank_pairs", "u_bank_pairs",
     "pair_*[0]", 45, "pair_frame_number, pair_records_written, pair_records_dropped, pair_rows_dropped"),
    ("partition", "pair1_summary", "eoc_bank_pairs", "u_bank_pairs",
     "pair_*[1]", 45, "pair_frame_number, pair_records_written, pair_records_dropped, pair_rows_dropped"),
    ("partition", "pair0_state", "eoc_bank_pairs", "u_bank_pairs", "pair_state[0]", 2, ""),
    ("partition", "pair1_state", "eoc_bank_pairs", "u_bank_pairs", "pair_state[1]", 2, ""),
    ("partition", "stage_w", "eoc_record_build", "u_record_build",
     "write_enable write_pair write_address write_data", 58,
     "write_data keeps 39 of 64 bits after synthesis; write_enable must keep loading"),
    ("partition", "read_capture", "eoc_frame_buffer", "u_frame_buffer", "read_data", 128,
     "SRAM read capture, kept free of gates for timing"),
    ("partition", "active", "eoc_drain", "u_drain", "active", 1, ""),
    ("partition", "read_pair", "eoc_drain", "u_drain", "read_pair", 1, ""),
    ("partition", "phase", "eoc_drain", "u_drain", "phase", 3, "three flops after state encoding"),
    ("partition", "record_index", "eoc_drain", "u_drain", "record_index", 10, ""),
    ("partition", "credits", "eoc_drain", "u_drain", "credits", 3, ""),
    ("partition", "read_pipeline", "eoc_drain", "u_drain", "token_valid token_kind token_lane read_address", 20,
     "token_valid must keep loading"),
    ("partition", "skid_valid", "eoc_drain", "u_drain", "skid_valid", 5, ""),
    ("partition", "skid_slot0", "eoc_drain", "u_drain", "skid_word[0] skid_last[0]", 33, "rec_data and rec_last"),
    ("partition", "skid_slot1", "eoc_drain", "u_drain", "skid_word[1] skid_last[1]", 33, ""),
    ("partition", "skid_slot2", "eoc_drain", "u_drain", "skid_word[2] skid_last[2]", 33, ""),
    ("partition", "skid_slot3", "eoc_drain", "u_drain", "skid_word[3] skid_last[3]", 33, ""),
    ("partition", "skid_slot4", "eoc_drain", "u_drain", "skid_word[4] skid_last[4]", 33, ""),

    ("top", "reset_synchronizers", "eoc_reset_sync", "u_core_reset_sync u_cfg_reset_sync", "first_q second_q", 4,
     "two synchronizers, no reset"),
    ("top", "cfg_divider", "eoc_clock_reset", "u_clock_reset", "toggle_q", 1, "enable of the clk_cfg gate"),
    ("config_slave", "slave_control", "eoc_config_slave", "u_config",
     "state_q s_axil_*ready s_axil_*valid resp_q wait_q reset_seen_q request", 16,
     "FSM and handshake flops, counted at every clk_cfg edge"),
    ("config_slave", "request_fields", "eoc_config_slave", "u_config",
     "request_write request_target request_address request_wdata", 42, "clk_cfg"),
    ("config_slave", "s_axil_rdata", "eoc_config_slave", "u_config", "s_axil_rdata", 32, "clk_cfg"),
    ("config_slave", "scratch_q", "eoc_config_slave", "u_config", "scratch_q", 32, "clk_cfg"),
    ("config_relay", "request_valid", "eoc_config_relay", "u_config_relay0..3", "out_select partition_select", 2, ""),
    ("config_relay", "request", "eoc_config_relay", "u_config_relay0..3", "out_write out_target out_address out_wdata", 42,
     "u_request_gate"),
    ("config_relay", "return_out", "eoc_config_relay", "u_config_relay0..3", "return_out", 32,
     "u_return_gate, open while the slave waits for a core read"),
    ("record_relay", "out_data", "eoc_record_relay", "g_stream[0..3].g_stage[0..3].u_relay", "out_data", 32, ""),
    ("record_relay", "skid_data_q", "eoc_record_relay", "g_stream[0..3].g_stage[0..3].u_relay", "skid_data_q", 32, ""),
    ("record_relay", "out_valid", "eoc_record_relay", "g_stream[0..3].g_stage[0..3].u_relay", "out_valid", 1, ""),
    ("record_relay", "skid_valid_q", "eoc_record_relay", "g_stream[0..3].g_stage[0..3].u_relay", "skid_valid_q", 1, ""),
    ("top", "entry_stream0", "eoc_merger", "u_merger", "entry_q[0]", 128, "4 entries of 32"),
    ("top", "entry_stream1", "eoc_merger", "u_merger", "entry_q[1]", 128, "4 entries of 32"),
    ("top", "entry_stream2", "eoc_merger", "u_merger", "entry_q[2]", 128, "4 entries of 32"),
    ("top", "entry_stream3", "eoc_merger", "u_merger", "entry_q[3]", 128, "4 entries of 32"),
    ("top", "header_stream0", "eoc_merger", "u_merger", "header_q[0]", 34, ""),
    ("top", "header_stream1", "eoc_merger", "u_merger", "header_q[1]", 34, ""),
    ("top", "header_stream2", "eoc_merger", "u_merger", "header_q[2]", 34, ""),
    ("top", "header_stream3", "eoc_merger", "u_merger", "header_q[3]", 34, ""),
    ("top", "merge_control", "eoc_merger", "u_merger",
     "entry_valid_q header_valid_q in_ready lower_q headers_ready_q out_valid", 43, ""),
    ("top", "frame_active", "eoc_merger", "u_merger", "frame_active_q", 1, ""),
    ("top", "taking_part", "eoc_merger", "u_merger", "taking_part_q", 4, ""),
    ("top", "frame_records", "eoc_merger", "u_merger", "frame_records_q", 12, ""),
    ("top", "out_word", "eoc_merger", "u_merger", "out_word", 63, "63 of the 64 RTL bits remain after synthesis"),
    ("top", "carry", "eoc_packer", "u_packer", "carry_valid_q carry_q", 33, "carry_valid_q must keep loading"),
    ("top", "beat_data", "eoc_packer", "u_packer", "beat_data", 64, ""),
    ("top", "beat_flags", "eoc_packer", "u_packer",
     "beat_valid beat_records beat_trailer beat_incomplete", 5, ""),
    ("top", "frames_sent", "eoc_core_registers", "u_core_registers", "frames_sent_q", 32, ""),
    ("top", "records_sent", "eoc_core_registers", "u_core_registers", "records_sent_q", 32, ""),
    ("top", "frames_incomplete", "eoc_core_registers", "u_core_registers", "frames_incomplete_q", 32, ""),
    ("top", "core_rdata", "eoc_core_registers", "u_core_registers", "rdata", 32, ""),
    ("top", "write_pointer", "eoc_fifo_pointers", "u_output_fifo.u_pointers", "write_pointer_q", 9, ""),
    ("top", "read_pointer", "eoc_fifo_pointers", "u_output_fifo.u_pointers", "read_pointer_q", 9, ""),
    ("top", "pointer_flags", "eoc_fifo_pointers", "u_output_fifo.u_pointers", "read_strobe space_low", 2, ""),
    ("top", "fifo_control", "eoc_output_fifo", "u_output_fifo", "credits_q fetched_q read_valid", 6, ""),
    ("top", "fifo_read_capture", "eoc_output_fifo", "u_output_fifo", "read_data", 64,
     "SRAM read capture, kept free of gates for timing"),
    ("top", "stage1", "eoc_stream_output", "u_stream_output",
     "stage1_valid_q stage1_data_q stage1_full_q stage1_last_q", 67, "stage1_valid_q must keep loading"),
    ("top", "stage2", "eoc_stream_output", "u_stream_output",
     "stage2_valid_q stage2_data_q stage2_full_q stage2_last_q", 67, "stage2_valid_q must keep loading"),
    ("top", "buffer_entry0", "eoc_stream_output", "u_stream_output", "buffer_q[0]", 66, ""),
    ("top", "buffer_entry1", "eoc_stream_output", "u_stream_output", "buffer_q[1]", 66, ""),
    ("top", "buffer_entry2", "eoc_stream_output", "u_stream_output", "buffer_q[2]", 66, ""),
    ("top", "buffer_entry3", "eoc_stream_output", "u_stream_output", "buffer_q[3]", 66, ""),
    ("top", "buffer_entry4", "eoc_stream_output", "u_stream_output", "buffer_q[4]", 66, ""),
    ("top", "buffer_entry5", "eoc_stream_output", "u_stream_output", "buffer_q[5]", 66, ""),
    ("top", "buffer_entry6", "eoc_stream_output", "u_stream_output", "buffer_q[6]", 66, ""),
    ("top", "buffer_entry7", "eoc_stream_output", "u_stream_output", "buffer_q[7]", 66, ""),
    ("top", "write_index", "eoc_stream_output", "u_stream_output", "write_index_q", 4, ""),
    ("top", "read_index", "eoc_stream_output", "u_stream_output", "read_index_q", 4, ""),
    ("top", "tvalid", "eoc_stream_output", "u_stream_output", "m_axis_tvalid", 1, ""),
    ("top", "output_register", "eoc_stream_output", "u_stream_output",
     "m_axis_tdata keep_upper_q m_axis_tlast", 66, ""),
    ("top", "credit_return", "eoc_stream_output", "u_stream_output", "credit_return", 1, ""),
]

BIND_PREFIXES = ("eoc_record_relay.", "eoc_config_relay.", "eoc_config_slave.")
RESULT = re.compile(r"^(BANK_LOADS|BANK_USE) eoc_tb\.dut\.(\S+) (\w+) (\d+) (.+)$")
WINDOW = re.compile(r"^BANK_CYCLES eoc_tb\.dut\.(\S+) (\w+) (\d+) (\d+)$")


def fail(message):
    print(f"FAIL: bank activity: {message}")
    sys.exit(1)


def scope_of(path):
    for name, (pattern, _, _, _) in SCOPES.items():
        if re.fullmatch(rf"{pattern}\.?u_bank_activity" if pattern else "u_bank_activity", path):
            return name
    fail(f"counter at unknown scope {path}")


# Flops of each module, all instances together, by level.
def read_cell_counts(path):
    counts = {}
    level = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        if re.match(r"^eoc_partition at ", line):
            level = "eoc_partition"
        elif line.strip() == "eoc_top":
            level = "eoc_top"
        elif level and (found := re.match(r"^(eoc_\w+)\s+(\d+)\s+\d+\s+\d+\s+(\d+)\s+\d+", line)):
            counts[(level, found.group(1))] = int(found.group(3))
    if not counts:
        fail(f"{path}: no flop counts")
    return counts


def build(work, bind, jobs):
    sources = [os.path.join(SRAMS, name + ".v") for name in SRAM_MODELS]
    sources += [os.path.join(ROOT, path) for path in json.load(open(os.path.join(ROOT, "designs", "eoc_top.json")))["files"]]
    sources += [os.path.join(ROOT, "model", "eoc_model_pkg.sv"), os.path.join(ROOT, "tb", "eoc_tb.sv"), bind]
    libraries = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    for path in sources + libraries:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--Mdir", os.path.join(work, "obj"), "--top-module", "eoc_tb", "-o", "bench"]
    for path in libraries:
        command += ["-v", path]
    command += sources
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode:
        errors = [line for line in (built.stdout + built.stderr).splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        fail(f"Verilator could not build the bench with {os.path.relpath(bind, ROOT)}")
    return os.path.join(work, "obj", "bench")


def simulate(work, binary):
    period = json.load(open(os.path.join(ROOT, "designs", "eoc_top.json")))["clocks"][0]["period_ns"]
    command = [binary, "+verilator+seed+1", TEST, f"+period_ns={period}"]
    try:
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"the workload run took over {TIMEOUT} s")
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(" ".join(command) + "\n" + run.stdout + run.stderr)
    text = run.stdout + run.stderr
    if run.returncode:
        fail(f"the workload run stopped with code {run.returncode}")
    bench_lines = [line for line in run.stdout.splitlines() if not line.startswith(("BANK_", "- "))]
    if "BENCH FAIL" in text or re.search(r"\$error|Assertion failed|%Error", text):
        fail("the workload run failed")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        fail("the workload run did not end with BENCH PASS")
    figure = re.search(r"^FIGURE stream_records_per_cycle (\S+)$", text, re.M)
    edges = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
    if not figure or not edges:
        fail("the workload run printed no figures")
    return run.stdout, float(figure.group(1)), int(edges.group(1))


def collect(output):
    loads = defaultdict(dict)
    uses = defaultdict(dict)
    enables = {}
    conditions = {}
    windows = {}
    for line in output.splitlines():
        if found := WINDOW.match(line):
            if found.group(4) == "0":
                fail(f"no reset reached {found.group(1)}")
            windows[found.group(1)] = (found.group(2), int(found.group(3)))
        elif found := RESULT.match(line):
            kind, path, key, count, text = found.groups()
            scope = scope_of(path)
            target, texts = (loads, enables) if kind == "BANK_LOADS" else (uses, conditions)
            target[(scope, key)][path] = int(count)
            text = text.strip()
            for prefix in BIND_PREFIXES:
                text = text.replace(prefix, "")
            if texts.setdefault((scope, key), text) != text:
                fail(f"{key} has two enables")

    # Every bound copy reports, and every reported bank is in the table.
    expected = {(scope, key) for scope, key, *_ in BANKS}
    for scope, key in sorted(set(loads) - expected):
        fail(f"{key} in {scope} is counted but not in the table")
    for scope, key in sorted(expected - set(loads)):
        fail(f"{key} in {scope} was not counted")
    for (scope, key), copies in loads.items():
        if len(copies) != SCOPES[scope][1]:
            fail(f"{key} counted in {len(copies)} copies of {scope}, expected {SCOPES[scope][1]}")
    for (scope, key), copies in uses.items():
        if len(copies) != SCOPES[scope][1]:
            fail(f"condition of {key} counted in {len(copies)} copies of {scope}")
    return loads, uses, enables, conditions, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "bank_activity"))
    parser.add_argument("--bind", default=BIND)
    parser.add_argument("--output", default=OUTPUT)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    cell_counts = read_cell_counts(CELL_COUNTS)

    # FLOP COUNTS AGAINST THE SYNTHESIS
    # The synthesis counts one partition, and every copy of a module at the top.
    flops = defaultdict(int)
    for scope, _, module, _, _, count, _ in BANKS:
        level = SCOPES[scope][2]
        flops[(level, module)] += count * (SCOPES[scope][1] if level == "eoc_top" else 1)
    for key in sorted(set(flops) | {key for key, value in cell_counts.items() if value}):
        if flops.get(key, 0) != cell_counts.get(key, 0):
            fail(f"{key[1]} at {key[0]}: {flops.get(key, 0)} flops in the table, "
                 f"{cell_counts.get(key, 0)} in {os.path.relpath(CELL_COUNTS, ROOT)}")

    # RUN
    binary = build(work, os.path.abspath(args.bind), args.jobs)
    output, figure, edges = simulate(work, binary)
    loads, uses, enables, conditions, windows = collect(output)

    core = {count for domain, count in windows.values() if domain == "clk_core"}
    cfg = [count for domain, count in windows.values() if domain == "clk_cfg"]
    if len(core) != 1 or not cfg:
        fail(f"the counting windows differ: {sorted(windows.items())}")
    cycles = core.pop()
    if cycles < 1000 or not abs(cfg[0] - cycles / 2) <= 2:
        fail(f"{cycles} clk_core cycles and {cfg[0]} clk_cfg edges counted")

    # TABLE
    rows = []
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for scope, key, module, instance, registers, count, note in BANKS:
        copies = SCOPES[scope][1]
        fractions = [value / cycles for value in loads[(scope, key)].values()]
        fraction = sum(fractions) / copies
        enable = enables[(scope, key)]
        notes = [note] if note else []
        if enable == "1'b1":
            enable = "none, every clk_cfg edge" if SCOPES[scope][3] == "clk_cfg" else "none, plain always_ff"
        if max(fractions) - min(fractions) >= 0.00005:
            notes.append(f"copies {min(fractions):.4f} to {max(fractions):.4f}")
        used = fraction
        if (scope, key) in uses:
            used = sum(value / cycles for value in uses[(scope, key)].values()) / copies
            notes.append(f"needed when {conditions[(scope, key)]}: {used:.4f}")
        level = SCOPES[scope][2]
        totals[level][0] += count * copies
        totals[level][1] += count * copies * fraction
        totals[level][2] += count * copies * used
        rows.append((level, f"{module} {instance}", registers, str(count), str(count * copies),
                     f"{fraction:.4f}", enable, "; ".join(notes)))

    header = ("level", "module instance", "bank (registers)", "flops", "total", "loads", "enable", "note")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header) - 1)]
    widths[-1] = min(widths[-1], 64)
    command = "python3 scripts/bank_activity.py" + ("" if args.work == parser.get_default("work")
                                                     else f" --work {args.work}")
    if args.output != parser.get_default("output"):
        command += f" --output {os.path.relpath(args.output, ROOT)}"
    lines = [f"Generated by {command} from the workload run of tb/eoc_tb.sv ({TEST}) with tb/eoc_bank_activity.sv bound in.",
             "",
             f"Window: {cycles} clk_core cycles, every edge from core reset release to the end of the run "
             f"({edges} edges in all), and {cfg[0]} clk_cfg edges.",
             f"Stream figure of the run: {figure:.4f} records a cycle.",
             "Loads are the fraction of clk_core cycles with the enable true at the edge, as a mean over the copies.",
             "Flops are for one copy of the scope (one partition, one relay); total counts every copy.",
             ""]
    for row in [header] + rows:
        lines.append(("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[-1]).rstrip())
    lines.append("")
    lines.append("Flop-weighted load fraction by level, and the share of flop-cycles a gate could stop")
    lines.append(f"{'level':<14} {'flops':>6} {'loads':>7} {'gated off':>10} {'gated off, needed only':>23}")
    for level, (count, loaded, needed) in totals.items():
        lines.append(f"{level:<14} {count:>6} {loaded / count:>7.4f} {1 - loaded / count:>10.4f} "
                     f"{1 - needed / count:>23.4f}")
    lines.append("")
    lines.append("'needed only' lets a bank without an enable load only in the cycles of the condition in its note.")
    with open(args.output, "w") as table:
        table.write("\n".join(lines).rstrip() + "\n")
    for level, (count, loaded, needed) in totals.items():
        print(f"{level}: {count} flops, loads {loaded / count:.4f}, gated off {1 - loaded / count:.4f}, "
              f"needed only {1 - needed / count:.4f}")
    print(f"PASS: bank activity, {len(rows)} banks over {cycles} cycles, table in {os.path.relpath(args.output, ROOT)}")


if __name__ == "__main__":
    main()
