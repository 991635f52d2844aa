#!/usr/bin/env python3
"""Stricter antenna check of a GDS with the kit's KLayout antenna deck.

The kit's deck passes a gate whose net reaches a diffusion only through a
higher metal, which is how a net across a hardened block's edge looks. The
run-time copy made here counts, at each metal, only the diodes that the net
reaches up to that metal, and judges every gate by the rule without diode
(signoff help closing, ihp-sg13g2). The copy is written into the work
folder; nothing of the kit is kept in the repository.

Fails on any item in the report, and on a deck that does not patch, a run
that does not end, or a report that does not parse.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# (pattern, replacement, expected count): the three edits of the stricter copy.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(path):
    try:
        text = open(os.path.join(DECK_DIR, "antenna.drc")).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    for pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != expected:
            sys.exit(f"FAIL: the kit's antenna.drc has {count} matches of '{pattern}', expected {expected}")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{DECK_DIR}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL: the kit's antenna.drc sets script_dir {count} times, expected once")
    with open(path, "w") as file:
        file.write(text)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"FAIL: report {path} does not parse: {error}")
    categories = root.find("categories")
    if categories is None or not any("Ant.b" in (c.findtext("name") or "") for c in categories.iter("category")):
        sys.exit(f"FAIL: report {path} has no Ant.b category, so the deck did not run its metal rules")
    gates = defaultdict(lambda: [0.0, set()])
    items = root.find("items")
    for item in ([] if items is None else items):
        rule = (item.findtext("category") or "").strip("'")
        polygon = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        if polygon is None:
            sys.exit(f"FAIL: report {path}: an item of {rule} has no gate polygon")
        corner = re.search(r"\(([-\d.]+),([-\d.]+)", polygon)
        key = (round(float(corner.group(1)), 2), round(float(corner.group(2)), 2))
        cumulative = [value for name, value in ratios.items() if name.startswith("sum_") or name == "m1_ratio"]
        gates[key][0] = max([gates[key][0]] + cumulative)
        gates[key][1].add(rule)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, f"{args.top}_antenna.lyrdb")
    log = os.path.join(args.work, f"{args.top}_antenna.log")
    if not os.path.isfile(args.gds):
        sys.exit(f"FAIL: no GDS at {args.gds}")
    write_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: {args.top}: the antenna deck did not end within {args.timeout} s (log {log})")
    except OSError as error:
        sys.exit(f"FAIL: {args.top}: {error}")
    if result.returncode != 0:
        sys.exit(f"FAIL: {args.top}: klayout exited with {result.returncode} (log {log})")

    gates = read_report(report)
    print(f"{args.top}: stricter antenna deck on {args.gds}, {len(gates)} gates over the rule")
    for (x, y), (ratio, rules) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        first = min(rules, key=lambda rule: next((index for index, metal in enumerate(METALS)
                                                   if rule.endswith("_" + metal)), len(METALS)))
        print(f"FAIL: {args.top}: gate at ({x:.2f}, {y:.2f}) um, cumulative ratio {ratio:.1f}, first over at {first}")
    if gates:
        sys.exit(1)
    print(f"PASS: {args.top}: no antenna violation under the stricter deck")


if __name__ == "__main__":
    main()
