#!/usr/bin/env python3
"""Worst slack of each interface of the top from sign-off's timing record.

Reads timing/MODE/CORNER/sta.tsv under a sign-off folder: hold at the fast
corner and setup at the slow corner. A path belongs to an interface when it
starts (inputs) or ends (outputs) at one of the interface's ports.
"""
import argparse
import fnmatch
import glob
import os
import sys

INTERFACES = [
    ("Row buses", ["row*"]),
    ("Record stream", ["m_axis_*"]),
    ("AXI4-Lite", ["s_axil_*"]),
    ("``cfg_phase``", ["cfg_phase"]),
    ("Scan ports", ["scan_enable", "scan_in*", "scan_out*"]),
]


def record(folder, mode, corner):
    paths = glob.glob(os.path.join(folder, "timing", mode, f"{corner}_*", "sta.tsv"))
    if len(paths) != 1:
        sys.exit(f"FAIL: {len(paths)} timing records for {mode} {corner} under {folder}")
    rows = []
    for line in open(paths[0]):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"FAIL: {paths[0]}: unparsed slack line '{line.strip()}'")
        _, side, check, _, slack, end, start = fields
        try:
            rows.append((side, check, float(slack), end, start))
        except ValueError:
            sys.exit(f"FAIL: {paths[0]}: unparsed slack in '{line.strip()}'")
    if not rows:
        sys.exit(f"FAIL: {paths[0]} holds no slack lines")
    return rows


def interface_of(name):
    for label, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return None


def worst(rows, side, checks):
    found = {}
    for row_side, check, slack, end, start in rows:
        if row_side != side or check not in checks:
            continue
        if "/" not in start and interface_of(start):
            key = (interface_of(start), "in")
        elif "/" not in end and interface_of(end):
            key = (interface_of(end), "out")
        else:
            continue
        found[key] = min(found.get(key, slack), slack)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the top's sign-off folder")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    hold = worst(record(args.folder, args.mode, "fast"), "min", {"hold", "output hold"})
    setup = worst(record(args.folder, args.mode, "slow"), "max", {"setup", "output setup"})
    if not hold or not setup:
        sys.exit("FAIL: no path starts or ends at a port")
    cell = lambda table, key: f"{table[key]:+.3f}" if key in table else "none"
    print("=============== ======== ======== ============ =============")
    print("Interface       In hold  In setup Out hold     Out setup")
    print("=============== ======== ======== ============ =============")
    for label, _ in INTERFACES:
        print(f"{label:<15} {cell(hold, (label, 'in')):<8} {cell(setup, (label, 'in')):<8} "
              f"{cell(hold, (label, 'out')):<12} {cell(setup, (label, 'out'))}".rstrip())
    print("=============== ======== ======== ============ =============")


if __name__ == "__main__":
    main()
