#!/usr/bin/env python3
"""The measurement window of a testbench run, from its FIGURE lines, and the check of a run cut to that window."""

import argparse
import re
import sys

# Simulator ticks per ns; the runs use a precision of 1 ps
TICKS_PER_NS = 1000
# Largest share of the window that the counted activity may miss
MAX_WINDOW_SHORTFALL = 0.001


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\S+) (-?\d+)\s*$", text, re.M)}


def fail(text):
    print(f"Window: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the whole run")
    parser.add_argument("--figures", nargs=2, required=True, metavar=("START", "END"))
    parser.add_argument("--window-log", help="log of the run cut at the window's end")
    parser.add_argument("--activity", help="activity counted in that run")
    args = parser.parse_args()

    text = open(args.log).read()
    lines = text.strip().splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        fail(f"{args.log} does not end in BENCH PASS")
    found = figures(text)
    start_name, end_name = args.figures
    if start_name not in found or end_name not in found:
        fail(f"{args.log} prints no {start_name} or {end_name}")
    start, end = found[start_name] * TICKS_PER_NS, found[end_name] * TICKS_PER_NS
    if end <= start:
        fail(f"{end_name} {found[end_name]} is not after {start_name} {found[start_name]}")

    if not args.window_log:
        print(start, end)
        return 0

    window_text = open(args.window_log).read()
    if figures(window_text).get(start_name) != found[start_name]:
        fail(f"{args.window_log} does not repeat {start_name} {found[start_name]}")
    errors = re.findall(r"^ERROR.*$", window_text, re.M)
    if errors:
        fail(f"{args.window_log}: {errors[0]}")
    activity = open(args.activity).read(4096)
    scale = re.search(r"\(TIMESCALE ([^)]*)\)", activity)
    duration = re.search(r"\(DURATION (\d+)\)", activity)
    if not scale or scale.group(1).strip() != "1 ps" or not duration:
        fail(f"{args.activity} has no duration in ps")
    shortfall = 1.0 - int(duration.group(1)) / (end - start)
    if abs(shortfall) > MAX_WINDOW_SHORTFALL:
        fail(f"{args.activity} covers {int(duration.group(1))} ps of a {end - start} ps window")
    print(f"Window: {start_name} {found[start_name]} to {end_name} {found[end_name]} ns, "
          f"activity over {int(duration.group(1)) / 1000:.0f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
