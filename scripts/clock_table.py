#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MAX_INSERTION = 5.1
MAX_SKEW = 0.7
PIN_SPREAD = 0.1
TOP_SPREAD = 0.3
CORNERS = ("slow", "typ", "fast")
COPIES = 4


def read(path):
    rows = collections.defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if len(lines) < 3 or not lines[1].startswith("kind\t"):
        sys.exit(f"FAIL: {path} is not a clock arrival table")
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"FAIL: {path}: unparsed line '{line}'")
        kind, pin, clock, corner, value = fields
        if kind not in ("register", "sram", "partition"):
            sys.exit(f"FAIL: {path}: unknown sink kind in '{line}'")
        if corner not in CORNERS:
            sys.exit(f"FAIL: {path}: corner '{corner}' has no window")
        try:
            rows[kind, corner].append((pin, clock, float(value)))
        except ValueError:
            sys.exit(f"FAIL: {path}: unparsed line '{line}'")
    return rows


def parse_window(text):
    low, high = (float(value) for value in text)
    if not 0 <= low < high:
        raise ValueError
    return low, high


def read_pin_window(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    found = [line for line in lines if re.match(r"\s*set\s+clk_core_pin_window\s", line)]
    if len(found) != 1:
        sys.exit(f"FAIL: {path}: {len(found)} clk_core_pin_window lines, expected one")
    body = re.fullmatch(r"\s*set\s+clk_core_pin_window\s+\{(.*)\}\s*", found[0])
    entry = r"\s*(\w+)\s+\{\s*(\S+)\s+(\S+)\s*\}"
    windows = {}
    try:
        if not body or not re.fullmatch(f"({entry})+\\s*", body.group(1)):
            raise ValueError
        for corner, low, high in re.findall(entry, body.group(1)):
            if corner in windows:
                raise ValueError
            windows[corner] = parse_window((low, high))
    except ValueError:
        sys.exit(f"FAIL: {path}: clk_core_pin_window does not parse: '{found[0].strip()}'")
    missing = [corner for corner in CORNERS if corner not in windows]
    if missing:
        sys.exit(f"FAIL: {path}: clk_core_pin_window has no window for {', '.join(missing)}")
    return windows


def read_insertion_windows(texts):
    windows = {}
    for text in texts:
        match = re.fullmatch(r"(\w+)=([^:]+):(.+)", text)
        try:
            if not match or match.group(1) not in CORNERS or match.group(1) in windows:
                raise ValueError
            windows[match.group(1)] = parse_window(match.group(2, 3))
        except ValueError:
            sys.exit(f"FAIL: --insertion-window {text} does not parse")
    missing = [corner for corner in CORNERS if corner not in windows]
    if missing:
        sys.exit(f"FAIL: no insertion window for {', '.join(missing)}")
    return windows


def span(values):
    return min(values), max(values), sum(values) / len(values)


def outside(label, values, window):
    low, high = window
    early, late = ("min ", "max ") if len(values) > 1 else ("", "")
    problems = []
    if min(values) < low:
        problems.append(f"{label}: {early}{min(values):.3f} ns below the window {low:.2f} to {high:.2f} ns")
    if max(values) > high:
        problems.append(f"{label}: {late}{max(values):.3f} ns above the window {low:.2f} to {high:.2f} ns")
    return problems


def summary(top, partition, corner):
    """Partition pins, clk_cfg registers and all sinks of one reading, or None."""
    pins = [value for _, _, value in top["partition", corner]]
    inner = [value for _, _, value in partition["register", corner] + partition["sram", corner]]
    own = [value for _, _, value in top["register", corner] + top["sram", corner]]
    cfg = [value for _, clock, value in top["register", corner] if clock == "clk_cfg"]
    if not pins or not inner or not own or not cfg:
        return None
    sinks = own + [pin + value for pin in pins for value in inner]
    return (f"pins {min(pins):.3f} to {max(pins):.3f} (spread {max(pins) - min(pins):.3f}), "
            f"clk_cfg {min(cfg):.3f} to {max(cfg):.3f}, "
            f"sinks {min(sinks):.3f} to {max(sinks):.3f} (skew {max(sinks) - min(sinks):.3f})")


def compare(top, partition, nominal_top, nominal_partition, out):
    """One line a corner: the flow's nominal SPEF against the corner's own."""
    problems = []
    out.append("\nfunc mode, the flow's nominal SPEF against the corner's hand-off SPEF (not judged)")
    for corner in ("slow", "fast"):
        readings = [summary(nominal_top, nominal_partition, corner), summary(top, partition, corner)]
        if None in readings:
            problems.append(f"{corner} func: the nominal comparison has an empty reading")
            continue
        out.append(f"{corner}: nominal {readings[0]}")
        out.append(f"{' ' * len(corner)}  corner  {readings[1]}")
    return problems


def judge(mode, corner, top, partition, pin_window, insertion_window, out):
    problems = []
    groups = []
    sinks = []

    # TOP SINKS
    own = collections.defaultdict(list)
    for clock in sorted({clock for _, clock, _ in top["register", corner]}):
        values = [value for _, each, value in top["register", corner] if each == clock]
        groups.append((f"eoc_top registers ({clock})", values))
        own[clock] += values
    if top["sram", corner]:
        groups.append(("eoc_top SRAM clock pins", [value for _, _, value in top["sram", corner]]))
        for _, clock, value in top["sram", corner]:
            own[clock].append(value)
    else:
        problems.append("eoc_top: no SRAM clock pins in the table")
    if not top["register", corner]:
        problems.append("eoc_top: no registers in the table")

    # PARTITION SINKS
    pins = {pin.split("/")[0]: value for pin, _, value in top["partition", corner]}
    if len(pins) != COPIES:
        problems.append(f"partition clock pins: {len(pins)} found, not {COPIES}")
    inner_registers = [value for _, _, value in partition["register", corner]]
    inner_srams = [value for _, _, value in partition["sram", corner]]
    if not inner_registers:
        problems.append("eoc_partition: no registers in the table")
    if not inner_srams:
        problems.append("eoc_partition: no SRAM clock pins in the table")
    if not inner_registers or not inner_srams or not pins:
        return [f"{corner} {mode} {problem}" for problem in problems]
    for instance in sorted(pins):
        groups.append((f"{instance} registers", [pins[instance] + value for value in inner_registers]))
        groups.append((f"{instance} SRAM clock pins", [pins[instance] + value for value in inner_srams]))

    # TABLE
    out.append(f"\n{mode} mode, {corner} corner")
    out.append(f"{'sinks':<36} {'count':>6} {'min ns':>8} {'max ns':>8} {'mean ns':>8} {'spread':>7}")
    for label, values in groups:
        low, high, mean = span(values)
        sinks += values
        out.append(f"{label:<36} {len(values):>6} {low:>8.3f} {high:>8.3f} {mean:>8.3f} {high - low:>7.3f}")
    out.append(f"{'partition clock pins':<36} {'':>6} "
               + "  ".join(f"{name[-1]}: {value:.3f}" for name, value in sorted(pins.items())))
    low, high, _ = span(sinks)
    pin_low, pin_high, _ = span(list(pins.values()))
    out.append(f"partition pins {pin_low:.3f} to {pin_high:.3f} ns against the window "
               f"{pin_window[0]:.2f} to {pin_window[1]:.2f} ns, spread {pin_high - pin_low:.3f} ns")
    out.append(f"sinks {low:.3f} to {high:.3f} ns against the window "
               f"{insertion_window[0]:.2f} to {insertion_window[1]:.2f} ns, skew {high - low:.3f} ns")

    # WINDOWS
    for instance in sorted(pins):
        problems += outside(f"{instance}/clk_core pin", [pins[instance]], pin_window)
    for instance in sorted(pins):
        copy_sinks = [pins[instance] + value for value in inner_registers + inner_srams]
        problems += outside(f"{instance} sinks", copy_sinks, insertion_window)
    for clock, values in sorted(own.items()):
        problems += outside(f"eoc_top {clock} sinks", values, insertion_window)
        if max(values) - min(values) > TOP_SPREAD:
            problems.append(f"eoc_top {clock} sinks: spread {max(values) - min(values):.3f} ns over {TOP_SPREAD} ns")

    # LIMITS
    if high > MAX_INSERTION:
        problems.append(f"all sinks: insertion {high:.3f} ns over {MAX_INSERTION} ns")
    if high - low > MAX_SKEW:
        problems.append(f"all sinks: skew {high - low:.3f} ns over {MAX_SKEW} ns")
    if pin_high - pin_low > PIN_SPREAD:
        problems.append(f"partition clock pins: spread {pin_high - pin_low:.3f} ns over {PIN_SPREAD} ns")
    return [f"{corner} {mode} {problem}" for problem in problems]


def main():
    parser = argparse.ArgumentParser()
    for level in ("partition", "top"):
        for mode in ("func", "shift"):
            parser.add_argument(f"--{level}-{mode}", required=True)
    for mode in ("func", "shift"):
        parser.add_argument(f"--partition-{mode}-sdc", required=True)
    parser.add_argument("--insertion-window", action="append", default=[], metavar="CORNER=LOW:HIGH")
    parser.add_argument("--partition-nominal", help="func mode on the flow's nominal SPEF, slow and fast")
    parser.add_argument("--top-nominal", help="func mode on the flow's nominal SPEF, slow and fast")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    insertion_windows = read_insertion_windows(args.insertion_window)
    out = ["Generated by scripts/clock_table.py from the routed databases of both levels and the hand-off "
           "SPEF of each corner (maximum RC slow, nominal typical, minimum RC fast), as sign-off reads them.",
           "Partition sinks are the top's arrival at each copy's clk_core pin plus the partition's own insertion."]
    pin_windows = {mode: read_pin_window(getattr(args, f"partition_{mode}_sdc")) for mode in ("func", "shift")}
    problems = []
    for mode in ("func", "shift"):
        top = read(getattr(args, f"top_{mode}"))
        partition = read(getattr(args, f"partition_{mode}"))
        for corner in CORNERS:
            problems += judge(mode, corner, top, partition, pin_windows[mode][corner],
                              insertion_windows[corner], out)

    if bool(args.partition_nominal) != bool(args.top_nominal):
        sys.exit("FAIL: --partition-nominal and --top-nominal go together")
    if args.top_nominal:
        problems += compare(read(args.top_func), read(args.partition_func),
                            read(args.top_nominal), read(args.partition_nominal), out)

    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))
    if problems:
        print("\n".join(f"FAIL: {problem}" for problem in problems))
        sys.exit(1)
    print(f"PASS: clock tree, every sink within its corner's windows, insertion within {MAX_INSERTION} ns "
          f"and skew within {MAX_SKEW} ns")


if __name__ == "__main__":
    main()
