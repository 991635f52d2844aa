#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import reference_rtl as reference

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAMS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist",
               "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")
BENCH = os.path.join(ROOT, "tb", "eoc_gating_tb.sv")
SPEC = os.path.join(ROOT, "doc", "specification.rst")
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 900


def fail(message):
    print(f"FAIL: gating bench: {message}")
    sys.exit(1)


def run(command, timeout, log, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} took over {timeout} s, see {log}")
    with open(log, "w") as file:
        file.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


# The RTL of the reference commit, every module renamed with _release.
def reference_rtl(patch, folder):
    rtl = reference.rebuild(patch, os.path.join(folder, "tree"), fail)
    files = sorted(os.path.join(top, name) for top, _, names in os.walk(rtl) for name in names if name.endswith(".sv"))
    if not files:
        fail(f"no RTL from {patch}")
    paths = []
    for name in files:
        path = os.path.join(folder, os.path.basename(name))
        with open(path, "w") as file:
            file.write(re.sub(r"\b(eoc_[a-z0-9_]+)\b", r"\1_release", open(name).read()))
        paths.append(path)
    return paths


# Every gate of both levels from the committed gate list, the clk_cfg divider too.
def expected_gates(copies):
    text = open(SPEC).read()
    found = {level: re.search(rf"^{level}\s+(\d+)\s+[\d,]+\s+[\d,]+\s+[\d.]+%$", text, re.M)
             for level in ("eoc_partition", "eoc_top")}
    if not all(found.values()):
        fail("no gate totals in the gate list of the specification")
    return copies * int(found["eoc_partition"].group(1)) + int(found["eoc_top"].group(1)) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "gating_bench"))
    parser.add_argument("--reference", default=reference.PATCH, help="patch that restores the ungated RTL")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "reference"))
    replace = {}
    for item in args.replace:
        original, _, substitute = item.partition("=")
        if not os.path.isfile(os.path.join(ROOT, original)) or not os.path.isfile(os.path.join(ROOT, substitute)):
            fail(f"--replace {item}: a file is missing")
        replace[original] = substitute

    design = json.load(open(os.path.join(ROOT, "designs", "eoc_top.json")))
    period = design["clocks"][0]["period_ns"]
    gated = [os.path.join(ROOT, replace.get(name, name)) for name in design["files"]]
    sources = [os.path.join(SRAMS, name + ".v") for name in SRAM_MODELS] + gated
    sources += reference_rtl(args.reference, os.path.join(work, "reference")) + [BENCH]
    libraries = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    for path in sources + libraries:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    gates = expected_gates(4)

    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.jobs),
               "--Mdir", os.path.join(work, "obj"), "--top-module", "eoc_gating_tb", "-o", "bench"]
    for path in libraries:
        command += ["-v", path]
    built = run(command + sources, BUILD_TIMEOUT, os.path.join(work, "build.log"))
    if built.returncode:
        errors = [line for line in (built.stdout + built.stderr).splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]))
        fail(f"Verilator could not build the bench, see {os.path.join(work, 'build.log')}")

    failed = []
    for seed in args.seeds.split(","):
        log = os.path.join(work, f"seed{seed}.log")
        result = run([os.path.join(work, "obj", "bench"), "+verilator+rand+reset+0", f"+seed={seed}",
                      f"+gates={gates}", f"+period_ns={period}"], RUN_TIMEOUT, log)
        lines = [line for line in (result.stdout + result.stderr).splitlines() if not line.startswith("- ")]
        verdict = "PASS" if (result.returncode == 0 and lines and lines[-1] == "BENCH PASS"
                             and not any(re.search(r"BENCH FAIL|ERROR|%Error|Assertion failed", line) for line in lines)) \
            else "FAIL"
        for line in lines:
            if re.search(r"ERROR|BENCH FAIL|%Error|Assertion failed|^compared", line):
                print(f"seed {seed}: {line}")
        print(f"seed {seed}: {verdict}, log in {log}")
        if verdict != "PASS":
            failed.append(seed)
    if failed:
        fail(f"seeds {', '.join(failed)} failed")
    print(f"PASS: gating bench, seeds {args.seeds} against the RTL of {reference.commit_of(args.reference, fail)}, "
          f"{gates} gates")


if __name__ == "__main__":
    main()
