#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reference_rtl

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPEN_GATE = os.path.join(ROOT, "formal", "sg13g2_slgcp_1_open.sv")
GATE_WRAPPER = os.path.join(ROOT, "rtl", "lib", "eoc_clock_gate.sv")
TIMEOUT = 900
DEPTH = 4

# Gated modules whose registers match those of release 1.0 one for one. The
# held beat 0 of eoc_row_input and the request and return stages of
# eoc_config_relay now hold where release 1.0 loaded, so they match only at
# the level's ports and are left to the gating bench.
MODULES = {
    "eoc_partition_regs": "rtl/partition/eoc_partition_regs.sv",
    "eoc_row_fifo": "rtl/partition/eoc_row_fifo.sv",
    "eoc_extractor": "rtl/partition/eoc_extractor.sv",
    "eoc_bank_pairs": "rtl/partition/eoc_bank_pairs.sv",
    "eoc_drain": "rtl/partition/eoc_drain.sv",
    "eoc_record_relay": "rtl/top/eoc_record_relay.sv",
    "eoc_merger": "rtl/top/eoc_merger.sv",
    "eoc_stream_output": "rtl/top/eoc_stream_output.sv",
    "eoc_core_registers": "rtl/top/eoc_core_registers.sv",
}


def fail(message):
    print(f"FAIL: gating equivalence: {message}")
    sys.exit(1)


# The gated module in functional mode: scan_enable becomes a constant 0, and a
# relay takes the gated form of stages 1 to 3.
def gated_text(module, text):
    text = re.sub(rf"\b{module}\b", "gate", text)
    text, count = re.subn(r"^\s*input\s+logic\s+scan_enable,\s*\n", "", text, flags=re.M)
    if count != 1:
        fail(f"{module}: no scan_enable input to tie")
    text = text.replace("/* verilator lint_off UNUSEDSIGNAL */\n  /* verilator lint_on UNUSEDSIGNAL */\n", "")
    text = re.sub(r"(\n\);\n)", r"\1\n  logic scan_enable;\n  assign scan_enable = 1'b0;\n", text, count=1)
    if module == "eoc_record_relay":
        text, count = re.subn(r"parameter bit GATED = 1'b0", "parameter bit GATED = 1'b1", text)
        if count != 1:
            fail("eoc_record_relay: no GATED parameter")
    return text


def prove(module, reference, gated_path, work):
    folder = os.path.join(work, module)
    os.makedirs(folder, exist_ok=True)
    gold = os.path.join(folder, "gold.sv")
    gate = os.path.join(folder, "gate.sv")
    with open(gold, "w") as file:
        file.write(re.sub(rf"\b{module}\b", "gold", open(os.path.join(reference, os.path.relpath(MODULES[module], "rtl"))).read()))
    with open(gate, "w") as file:
        file.write(gated_text(module, open(os.path.join(ROOT, gated_path)).read()))
    log = os.path.join(folder, "equiv.log")
    script = "; ".join([
        f"read_slang --ignore-assertions {OPEN_GATE} {GATE_WRAPPER} {gold} {gate} --top gold --top gate",
        "proc", "opt_clean", "async2sync",
        "equiv_make gold gate equiv", "hierarchy -top equiv",
        f"equiv_simple -seq {DEPTH}", f"equiv_induct -seq {DEPTH}", "equiv_status -assert"])
    try:
        run = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=folder, capture_output=True, text=True,
                             timeout=TIMEOUT)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"{module}: Yosys took over {TIMEOUT} s, see {log}")
    text = open(log).read() if os.path.isfile(log) else run.stdout + run.stderr
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven",
                      text)
    if run.returncode == 0 and found and found.group(3) == "0":
        print(f"{module}: {found.group(1)} points proven equal to release 1.0")
        return True
    unproven = sorted(set(re.findall(r"Unproven \$equiv \S+ \\(\S+?)_gold\b", text)))
    if unproven:
        print(f"FAIL: gating equivalence: {module}: unproven {', '.join(unproven[:12])}")
    elif found:
        print(f"FAIL: gating equivalence: {module}: {found.group(3)} of {found.group(1)} points unproven")
    else:
        print(f"FAIL: gating equivalence: {module}: Yosys stopped, see {log}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", default=reference_rtl.PATCH, help="patch that restores the ungated RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gating_equiv"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE")
    args = parser.parse_args()

    replace = {}
    for item in args.replace:
        original, _, substitute = item.partition("=")
        if original not in MODULES.values() or not os.path.isfile(os.path.join(ROOT, substitute)):
            fail(f"--replace {item}: not a module of the check, or a file is missing")
        replace[original] = substitute
    for path in (OPEN_GATE, GATE_WRAPPER):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    work = os.path.abspath(args.work)
    commit = reference_rtl.commit_of(args.reference, fail)
    ungated = reference_rtl.rebuild(args.reference, os.path.join(work, "reference"), fail)
    failed = [module for module, path in MODULES.items()
              if not prove(module, ungated, replace.get(path, path), work)]
    if failed:
        fail(f"{len(failed)} of {len(MODULES)} modules differ from release 1.0: {', '.join(failed)}")
    print(f"PASS: gating equivalence, {len(MODULES)} gated modules equal to their form at {commit}, "
          f"register for register")


if __name__ == "__main__":
    main()
