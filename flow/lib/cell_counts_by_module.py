#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from cell_counts import liberty_areas

SECTION = re.compile(r"^=== (\S+) ===\s*$")
CELLS_LINE = re.compile(r"^\s+(\d+)\s+\S+\s+cells\s*$")
ENTRY = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$")
FLOP = re.compile(r"^sg13g2_s?df")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def fail(message):
    sys.exit(f"cell_counts_by_module: {message}")


# STAT REPORT
# Every line of a module's cell list must be a standard cell, an SRAM, a
# submodule or a black box, and the list must add up to the module's total.
def read_stat(path, black_boxes):
    text = open(path).read().split("\n")
    names = {match.group(1) for line in text if (match := SECTION.match(line))}
    names.discard("design")
    modules = {}
    current = None
    listing = False
    for line in text:
        match = SECTION.match(line)
        if match:
            current = None if match.group(1) == "design" else match.group(1)
            listing = False
            if current:
                modules[current] = {"total": None, "cells": collections.Counter(),
                                    "macros": collections.Counter(), "boxes": 0, "children": []}
            continue
        if current is None:
            continue
        module = modules[current]
        match = CELLS_LINE.match(line)
        if match and module["total"] is None:
            module["total"] = int(match.group(1))
            listing = True
            continue
        if not listing:
            continue
        if not line.strip() or line.strip().startswith("Chip area"):
            listing = False
            continue
        match = ENTRY.match(line)
        if not match:
            fail(f"{path}: unparsed line in {current}: {line.strip()}")
        count, name = int(match.group(1)), match.group(2)
        if name == "submodules":
            continue
        if name.startswith("sg13g2_"):
            module["cells"][name] += count
        elif name.startswith("RM_IHPSG13_"):
            module["macros"][name] += count
        elif name in black_boxes:
            module["boxes"] += count
        elif name in names:
            module["children"].append(name)
        else:
            fail(f"{path}: unknown entry {name} in {current}")
    if not modules:
        fail(f"{path}: no module sections")
    for name, module in modules.items():
        if module["total"] is None:
            fail(f"{path}: no cell count for {name}")
        listed = sum(module["cells"].values()) + sum(module["macros"].values()) + module["boxes"]
        if listed != module["total"]:
            fail(f"{path}: {name} lists {listed} cells against {module['total']}")
    return modules


# The hierarchy summary gives the level's total with every submodule.
def check_total(path, top, modules):
    text = open(path).read()
    summary = text[text.find("=== design hierarchy ==="):] if "=== design hierarchy ===" in text else ""
    match = re.search(rf"^\s+(\d+)\s+\S+\s+{re.escape(top)}\s*$", summary, re.M)
    if not match:
        fail(f"{path}: no hierarchy total for {top}")
    listed = sum(module["total"] for module in modules.values())
    if listed != int(match.group(1)):
        fail(f"{path}: modules add up to {listed} cells against {match.group(1)} for {top}")


# NETLIST FLOPS
# Yosys names each flop after its register bit, for example
# \skid_word[3][17]$_DFFE_PN0P_, so the name up to the first index is the register.
def read_flops(path, modules):
    text = open(path).read()
    registers = {}
    for match in re.finditer(r"^module\s+(\\\S+|\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        counter = collections.Counter()
        for cell, instance in INSTANCE.findall(match.group(0)):
            if FLOP.match(cell):
                register = re.sub(r"\$_.*$", "", instance.lstrip("\\"))
                counter[re.sub(r"(\[\d+\])+$", "", register)] += 1
        registers[name] = counter
    for name, module in modules.items():
        flops = sum(count for cell, count in module["cells"].items() if FLOP.match(cell))
        found = sum(registers.get(name, {}).values())
        if flops != found:
            fail(f"{path}: {name} has {found} flops in the netlist against {flops} in the stat report")
    return registers


def module_type(name):
    return name.split("$", 1)[0].lstrip("\\")


def instance_path(name, top):
    path = name.split("$", 1)[1] if "$" in name else top
    return path[len(top) + 1:] if path.startswith(top + ".") else path


def report(label, top, stat_path, netlist_path, areas, black_boxes, detail):
    modules = read_stat(stat_path, black_boxes)
    registers = read_flops(netlist_path, modules)
    if top not in modules:
        fail(f"{stat_path}: no section for {top}")
    check_total(stat_path, top, modules)
    missing = {cell for module in modules.values() for cell in module["cells"] if cell not in areas}
    if missing:
        fail(f"no Liberty area for {', '.join(sorted(missing))}")

    # ROWS BY MODULE
    rows = collections.OrderedDict()
    for name in sorted(modules, key=lambda item: (module_type(item) != top, module_type(item), item)):
        module = modules[name]
        kind = module_type(name) if module_type(name) != top else f"{top} (own)"
        row = rows.setdefault(kind, {"instances": [], "cells": 0, "buffers": 0, "flops": 0,
                                     "macros": 0, "area": 0.0, "registers": collections.Counter()})
        row["instances"].append(instance_path(name, top))
        row["cells"] += sum(module["cells"].values())
        row["buffers"] += sum(count for cell, count in module["cells"].items() if cell.startswith("sg13g2_buf_"))
        row["flops"] += sum(count for cell, count in module["cells"].items() if FLOP.match(cell))
        row["macros"] += sum(module["macros"].values())
        row["area"] += sum(areas[cell] * count for cell, count in module["cells"].items())
        row["registers"].update(registers.get(name, {}))

    cells = sum(row["cells"] for row in rows.values())
    area = sum(row["area"] for row in rows.values())
    print(f"{label}")
    print(f"{'module':<22} {'inst':>4} {'cells':>6} {'no buf':>6} {'flops':>6} {'macros':>6} "
          f"{'area um2':>9} {'cells %':>7} {'area %':>6}")
    for kind, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        print(f"{kind:<22} {len(row['instances']):>4} {row['cells']:>6} {row['cells'] - row['buffers']:>6} "
              f"{row['flops']:>6} {row['macros']:>6} {row['area']:>9.0f} "
              f"{100 * row['cells'] / cells:>7.1f} {100 * row['area'] / area:>6.1f}")
    print(f"{'total':<22} {'':>4} {cells:>6} {cells - sum(row['buffers'] for row in rows.values()):>6} "
          f"{sum(row['flops'] for row in rows.values()):>6} {sum(row['macros'] for row in rows.values()):>6} "
          f"{area:>9.0f} {100.0:>7.1f} {100.0:>6.1f}")
    boxes = sum(module["boxes"] for module in modules.values())
    if boxes:
        print(f"Black boxes not counted: {boxes} x {', '.join(sorted(black_boxes))}.")

    # FLOPS BY REGISTER
    # Registers of fewer than `detail` flops in a module are added up as "other".
    print(f"\nFlops of {top} by register, all instances of a module together")
    for kind, row in sorted(rows.items(), key=lambda item: -item[1]["flops"]):
        if not row["flops"]:
            continue
        listed = [(name, count) for name, count in row["registers"].most_common() if count >= detail]
        other = row["flops"] - sum(count for _, count in listed)
        parts = [f"{name} {count}" for name, count in listed]
        if other:
            parts.append(f"other {other}")
        print(f"  {kind}: {', '.join(parts)}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--detail", type=int, default=8)
    parser.add_argument("levels", nargs="+", help="LABEL=TOP:synth_stat.txt:netlist.v")
    args = parser.parse_args()
    areas = liberty_areas(args.liberty)

    print("Generated by flow/lib/cell_counts_by_module.py from the Yosys stat reports and netlists of the flow.")
    print("Standard cells only, SRAMs counted apart. Area from the Liberty file, buffers are sg13g2_buf_*.\n")
    for item in args.levels:
        label, spec = item.split("=", 1)
        top, stat_path, netlist_path = spec.split(":")
        report(label, top, stat_path, netlist_path, areas, set(args.black_box), args.detail)


if __name__ == "__main__":
    main()
