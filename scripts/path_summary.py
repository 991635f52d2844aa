#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROLES = {"max": ("setup", "output setup", "latch setup"), "min": ("hold", "output hold")}
CHECK_NAMES = {"max": "setup", "min": "hold"}
SLACK_TOLERANCE_NS = 0.0005
SUM_TOLERANCE_NS = 0.002
ADJUSTMENTS = ("clock uncertainty", "clock reconvergence pessimism", "library ", "output external delay",
               "time borrowed", "time given", "clock gating", "cycle adjust")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
PIN_LINE = re.compile(r"^(\S+) \((.*)\)$")


class SummaryError(Exception):
    pass


# RUN RECORD
def read_facts(path):
    if not path.is_file():
        raise SummaryError(f"missing {path}")
    worst = {}
    endpoints = {"max": [], "min": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) >= 7:
            side, role, is_port, slack, pin, start = fields[1:7]
            endpoints[side].append({"role": role, "port": is_port == "1", "slack": float(slack),
                                    "pin": pin, "start": start})
    if set(worst) != {"max", "min"}:
        raise SummaryError(f"no worst slack lines in {path}")
    if not endpoints["max"] or not endpoints["min"]:
        raise SummaryError(f"no endpoint slack lines in {path}")
    return worst, endpoints


def place(endpoint):
    return endpoint["pin"] if endpoint["port"] else endpoint["pin"].rsplit("/", 1)[0]


def select(endpoints, side, count):
    chosen, places = [], set()
    for endpoint in sorted((e for e in endpoints[side] if e["role"] in ROLES[side]), key=lambda e: e["slack"]):
        if place(endpoint) in places:
            continue
        places.add(place(endpoint))
        chosen.append(endpoint)
        if len(chosen) == count:
            return chosen
    raise SummaryError(f"only {len(chosen)} distinct {CHECK_NAMES[side]} endpoints in the run")


# PATH REPORT
def parse_line(line):
    tokens = line.split()
    numbers = []
    for token in tokens:
        try:
            numbers.append(float(token))
        except ValueError:
            break
    words = tokens[len(numbers):]
    marked = bool(words) and words[0] in ("^", "v")
    description = " ".join(words[1:] if marked else words)
    entry = {"description": description, "time": numbers[-1] if numbers else None,
             "delay": numbers[-2] if len(numbers) >= 2 else None, "driver": len(numbers) == 5}
    match = PIN_LINE.match(description) if marked else None
    if match:
        entry.update(pin=match.group(1), cell=match.group(2))
    return entry


def parse_report(text):
    lines = text.splitlines()
    header = {}
    for index, line in enumerate(lines):
        for key in ("Startpoint", "Endpoint", "Path Type"):
            if line.startswith(key + ": "):
                header[key] = line.split(": ", 1)[1].strip()
                following = lines[index + 1].strip() if index + 1 < len(lines) else ""
                if key != "Path Type" and following.startswith("("):
                    header[key + " kind"] = following.strip("()")
    if "Startpoint" not in header or "Endpoint" not in header:
        raise SummaryError("path report without start or end point")
    try:
        table = next(i for i, line in enumerate(lines) if line.lstrip().startswith("Fanout")) + 2
    except StopIteration:
        raise SummaryError("path report without its table")
    launch, capture, section = [], [], "launch"
    for line in lines[table:]:
        if not line.strip():
            continue
        if line.startswith("----"):
            break
        entry = parse_line(line)
        if entry["time"] is None:
            raise SummaryError(f"unparsed path line: {line.strip()}")
        if entry["description"] == "data arrival time":
            section = "capture"
            continue
        if entry["description"] == "data required time":
            break
        (launch if section == "launch" else capture).append(entry)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not launch or not capture or not slack:
        raise SummaryError("path report without launch, capture or slack")
    return header, launch, capture, float(slack.group(1))


def split_launch(header, launch):
    start = header["Startpoint"].split()[0]
    external = [i for i, e in enumerate(launch) if e["description"] == "input external delay"]
    if external:
        return launch[external[0] - 1]["time"], launch[external[0]:], "port"
    for index, entry in enumerate(launch):
        if entry.get("pin", "").startswith(start + "/"):
            return entry["time"], launch[index + 1:], "cell"
    raise SummaryError(f"no clock pin of {start} in the launch path")


def capture_clock(capture):
    arrival = capture[0]["time"]
    for entry in capture:
        if entry["description"].startswith(ADJUSTMENTS):
            break
        arrival = entry["time"]
    return arrival


def output_delay(capture):
    return sum(-e["delay"] for e in capture if e["description"] == "output external delay")


def library_check(side, capture):
    names = {"max": "library setup time", "min": "library hold time"}
    value = sum(e["delay"] for e in capture if e["description"] == names[side])
    return -value if side == "max" else value


def start_kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    if cell == "eoc_partition":
        return "partition"
    return "register"


def account(data, start_type, start):
    parts = {"input": 0.0, "clock_to_output": 0.0, "buffers": 0.0, "delay_cells": 0.0, "logic": 0.0, "wire": 0.0}
    counts = {"buffers": 0, "delay_cells": 0, "logic": 0}
    largest_cell, largest_wire = None, None
    start_cell = None
    for index, entry in enumerate(data):
        delay = entry["delay"] or 0.0
        if entry["description"] == "input external delay" or entry.get("cell") == "in":
            parts["input"] += delay
        elif "pin" not in entry:
            parts["logic"] += delay
        elif not entry["driver"]:
            parts["wire"] += delay
            if largest_wire is None or delay > largest_wire[1]:
                largest_wire = (entry["pin"], delay)
        elif start_type == "cell" and index == 0 and entry["pin"].startswith(start + "/"):
            parts["clock_to_output"] += delay
            start_cell = entry["cell"]
        else:
            if BUFFER.match(entry["cell"]):
                kind = "buffers"
            elif DELAY_CELL.match(entry["cell"]):
                kind = "delay_cells"
            else:
                kind = "logic"
            parts[kind] += delay
            counts[kind] += 1
            if largest_cell is None or delay > largest_cell[2]:
                largest_cell = (entry["pin"], entry["cell"], delay)
    return parts, counts, largest_cell, largest_wire, start_cell


def locations(text):
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError):
        raise SummaryError("unreadable JSON path report")
    if not checks:
        raise SummaryError("empty JSON path report")
    check = min(checks, key=lambda c: c["slack"])
    return {point["pin"]: (point["x"] * 1e6, point["y"] * 1e6) for point in check["source_path"] if "x" in point}


def distance(points, first, last):
    if first not in points or last not in points:
        return None
    return abs(points[first][0] - points[last][0]) + abs(points[first][1] - points[last][1])


def dominant(side, parts, counts, skew, out_delay, check_time, end_cell, wire_span, start_name, start_cell):
    items = []
    if parts["input"] > 0:
        items.append((parts["input"], f"input delay of {start_name}"))
    if parts["clock_to_output"] > 0:
        items.append((parts["clock_to_output"], f"{start_kind(start_cell)} clock-to-output ({start_cell})"))
    wire = parts["wire"] + parts["buffers"]
    if wire > 0:
        span = f" over {wire_span:.0f} um" if wire_span is not None else ""
        buffers = counts["buffers"]
        label = f"wire with {buffers} buffer{'s' if buffers > 1 else ''}{span}" if buffers else f"wire{span}"
        items.append((wire, label))
    if parts["logic"] > 0:
        items.append((parts["logic"], f"{counts['logic']} levels of logic"))
    if parts["delay_cells"] > 0:
        cells = counts["delay_cells"]
        items.append((parts["delay_cells"], f"{cells} delay cell{'s' if cells > 1 else ''}"))
    if side == "max" and out_delay > 0:
        items.append((out_delay, "output delay of the port"))
    if check_time > 0:
        items.append((check_time, f"{CHECK_NAMES[side]} time of the endpoint ({end_cell})"))
    late_clock = -skew if side == "max" else skew
    if late_clock > 0:
        items.append((late_clock, "clock skew, launch later than capture" if side == "max"
                      else "clock skew, capture later than launch"))
    total = sum(value for value, _ in items)
    items.sort(key=lambda item: -item[0])
    return [(label, value, 100.0 * value / total) for value, label in items[:2]]


def summarize_path(side, endpoint, block):
    match = re.search(r"^PATH JSON\n(.*?)^PATH END$", block, re.S | re.M)
    if not match:
        raise SummaryError(f"no JSON report for {endpoint['pin']}")
    text_report, json_report = block[:match.start()], match.group(1)
    reports = [r for r in re.split(r"(?=^Startpoint: )", text_report, flags=re.M) if r.startswith("Startpoint")]
    if not reports:
        raise SummaryError(f"no path report for {endpoint['pin']}")
    parsed = min((parse_report(r) for r in reports), key=lambda p: p[3])
    header, launch, capture, slack = parsed
    if abs(slack - endpoint["slack"]) > SLACK_TOLERANCE_NS:
        raise SummaryError(f"{endpoint['pin']}: slack {slack:.4f} ns here, {endpoint['slack']:.4f} ns in the run")

    start = header["Startpoint"].split()[0]
    launch_arrival, data, start_type = split_launch(header, launch)
    capture_arrival = capture_clock(capture)
    arrival = data[-1]["time"]
    data_delay = arrival - launch_arrival
    launch_latency = launch_arrival - launch[0]["time"]
    capture_latency = capture_arrival - capture[0]["time"]
    skew = capture_latency - launch_latency
    parts, counts, largest_cell, largest_wire, start_cell = account(data, start_type, start)
    if abs(sum(parts.values()) - data_delay) > SUM_TOLERANCE_NS:
        raise SummaryError(f"{endpoint['pin']}: path parts add to {sum(parts.values()):.4f} ns, "
                           f"data path {data_delay:.4f} ns")

    points = locations(json_report)
    first = start if start_type == "port" else data[0]["pin"]
    span = distance(points, first, data[-1]["pin"])
    if span is None:
        raise SummaryError(f"{endpoint['pin']}: no placement of the start or end pin in the JSON report")
    shares = dominant(side, parts, counts, skew, output_delay(capture), library_check(side, capture),
                      data[-1].get("cell", "port"), span, start, start_cell)

    start_note = header.get("Startpoint kind", "")
    end_note = header.get("Endpoint kind", "")
    reference = "reference pin" if start_type == "port" else "clock pin"
    lines = [
        f"  slack    {slack:.3f} ns ({endpoint['role']})",
        f"  start    {start}" + (f" ({start_note})" if start_note else ""),
        f"  end      {endpoint['pin']}" + (f" ({end_note})" if end_note else ""),
        f"  clocks   launch {launch_arrival:.3f} ns at the {reference}, capture {capture_arrival:.3f} ns, "
        f"skew {skew:+.3f} ns",
        f"  data     {data_delay:.3f} ns: input {parts['input']:.3f}, clock-to-output {parts['clock_to_output']:.3f}, "
        f"logic {parts['logic']:.3f} ({counts['logic']} levels), buffers {parts['buffers']:.3f} "
        f"({counts['buffers']}), delay cells {parts['delay_cells']:.3f} ({counts['delay_cells']}), "
        f"wire {parts['wire']:.3f}",
        f"  span     {span:.0f} um between start and end",
    ]
    if largest_cell:
        lines.append(f"  cell     largest {largest_cell[2]:.3f} ns at {largest_cell[0]} ({largest_cell[1]})")
    if largest_wire:
        lines.append(f"  net      largest {largest_wire[1]:.3f} ns into {largest_wire[0]}")
    lines.append("  dominant " + "; ".join(f"{label} {value:.3f} ns ({share:.0f}%)" for label, value, share in shares))
    return lines


def summarize(args):
    worst, endpoints = read_facts(args.facts)
    chosen = select(endpoints, args.side, args.count)
    log = args.log.read_text() if args.log.is_file() else ""
    if "PATHS DONE" not in log:
        raise SummaryError(f"the session did not finish, see {args.log}")
    session = re.search(r"^WORST max (\S+) min (\S+)$", log, re.M)
    if not session:
        raise SummaryError(f"no worst slack line in {args.log}")
    for side, value in zip(("max", "min"), session.groups()):
        if abs(float(value) - worst[side]) > SLACK_TOLERANCE_NS:
            raise SummaryError(f"worst {side} slack {float(value):.4f} ns here, {worst[side]:.4f} ns in the run, "
                               "so the session does not match the run")
    blocks = {m.group(1): m.group(2) for m in re.finditer(r"^PATH BEGIN ([^\n]*)\n(.*?^PATH END$)", log, re.S | re.M)}
    considered = sum(1 for e in endpoints[args.side] if e["role"] in ROLES[args.side])
    lines = [f"{args.level} {args.mode} {args.corner} {CHECK_NAMES[args.side]}: worst {args.count} of "
             f"{considered} endpoints, one per instance or port"]
    for rank, endpoint in enumerate(chosen, 1):
        if endpoint["pin"] not in blocks:
            raise SummaryError(f"no path section for {endpoint['pin']} in {args.log}")
        lines.append(f" {rank}")
        lines.extend(summarize_path(args.side, endpoint, blocks[endpoint["pin"]]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Worst timing paths of one signoff timing run")
    parser.add_argument("command", choices=("select", "summarize"))
    parser.add_argument("--facts", type=Path, required=True, help="the run's sta.tsv")
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--endpoints", type=Path, help="endpoint list to write (select)")
    parser.add_argument("--log", type=Path, help="worst_paths.tcl log (summarize)")
    parser.add_argument("--level")
    parser.add_argument("--mode")
    parser.add_argument("--corner")
    parser.add_argument("--out", type=Path, help="report section to write (summarize)")
    args = parser.parse_args()
    try:
        if args.command == "select":
            _, endpoints = read_facts(args.facts)
            args.endpoints.write_text("".join(e["pin"] + "\n" for e in select(endpoints, args.side, args.count)))
        else:
            if not (args.log and args.out and args.level and args.mode and args.corner):
                raise SummaryError("summarize needs --log, --out, --level, --mode and --corner")
            args.out.write_text(summarize(args))
            sys.stdout.write(args.out.read_text())
    except SummaryError as error:
        print(f"FAIL: path summary {args.facts}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
