"""Every set_clock_uncertainty target gets both a setup and a hold value.

An uncertainty set on a pin or clock replaces the clock's for that object in
both checks, so a target given -setup or -hold alone has no uncertainty in
the other check. The script reads each SDC's commands (joining continued
lines) and fails on a target that has only one of the two, on an
inter-clock form (-from/-to), which it does not judge, and on a file with
no set_clock_uncertainty at all.
"""
import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL: sdc uncertainty: {message}")
    sys.exit(1)


def commands(path):
    text = open(path).read()
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("set_clock_uncertainty"):
            yield number, line


def judge(path):
    checks = {}
    count = 0
    for number, line in commands(path):
        count += 1
        rest = line[len("set_clock_uncertainty"):].split(None)
        flags = []
        while rest and rest[0].startswith("-") and not re.fullmatch(r"-?[0-9.]+", rest[0]):
            flags.append(rest.pop(0))
        if set(flags) & {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}:
            fail(f"{path}:{number}: inter-clock uncertainty is not judged here: {line}")
        if set(flags) - {"-setup", "-hold"} or len(rest) < 2 or not re.fullmatch(r"[0-9.]+|\$\w+", rest[0]):
            fail(f"{path}:{number}: line not parsed: {line}")
        target = " ".join(rest[1:])
        sides = {f[1:] for f in flags} or {"setup", "hold"}
        checks.setdefault(target, set()).update(sides)
    if count == 0:
        fail(f"{path}: no set_clock_uncertainty")
    missing = sorted(t for t, sides in checks.items() if sides != {"setup", "hold"})
    for target in missing:
        side = "setup" if "setup" not in checks[target] else "hold"
        print(f"FAIL: {path}: {target} has no -{side} uncertainty")
    return len(checks), len(missing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    failed = 0
    for path in args.sdc:
        if not os.path.isfile(path):
            fail(f"missing {path}")
        targets, missing = judge(path)
        failed += missing
        print(f"{path}: {targets} targets, {missing} with one side only")
    if failed:
        print(f"FAIL: sdc uncertainty: {failed} targets with one side only")
        sys.exit(1)
    print(f"RESULT: sdc uncertainty: {len(args.sdc)} files, every target has -setup and -hold")


if __name__ == "__main__":
    main()
