#!/usr/bin/env python3
"""Endpoint slacks of the layout flow against sign-off's, at the worst endpoints of both.

    correlate_slack.py [--count N] [--limit NS] SIGNOFF_TSV FLOW_TSV [SIGNOFF_TSV FLOW_TSV ...]

FLOW_TSV comes from flow/slack_endpoints.tcl, SIGNOFF_TSV is sign-off's
timing/MODE/CORNER/sta.tsv of the same layout and corner.
"""

import argparse
import os
import sys


class InputError(Exception):
    pass


def endpoint(name):
    return name.replace("\\", "")


def keep_worst(slacks, side, name, slack, role):
    key = (side, endpoint(name))
    if key not in slacks or slack < slacks[key][0]:
        slacks[key] = (slack, role)


def read_signoff(path):
    """Worst slack by (side, endpoint) from sign-off's fact table."""
    slacks = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    raise InputError(f"{path}:{number}: slack row with {len(fields)} fields")
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise InputError(f"{path}:{number}: slack {fields[4]!r} is no number")
                keep_worst(slacks, fields[1], fields[5], slack, fields[2])
    if not ended:
        raise InputError(f"{path}: no end row, the table is cut off")
    if not slacks:
        raise InputError(f"{path}: no slack rows")
    return slacks


def read_flow(path):
    """Corner, side and worst slack by endpoint from slack_endpoints.tcl's file."""
    slacks = {}
    corner = side = None
    count = unannotated = None
    rows = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "corner" and len(fields) == 5:
                    corner, side = fields[1], fields[2]
                elif fields[0] == "unannotated" and len(fields) == 3:
                    unannotated = int(fields[1])
                elif fields[0] == "slack" and len(fields) == 6:
                    keep_worst(slacks, fields[1], fields[4], float(fields[3]), fields[2])
                    rows += 1
                elif fields[0] == "end" and len(fields) == 2:
                    count = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable line {line.strip()[:80]!r}")
    if corner is None or unannotated is None:
        raise InputError(f"{path}: no corner or annotation line")
    if count is None or count != rows:
        raise InputError(f"{path}: {rows} slack rows, end row says {count}")
    if not slacks:
        raise InputError(f"{path}: no slack rows")
    return corner, side, unannotated, slacks


def compare(signoff_path, flow_path, count, limit):
    corner, side, unannotated, flow = read_flow(flow_path)
    signoff_corner = os.path.basename(os.path.dirname(os.path.abspath(signoff_path)))
    if signoff_corner != corner:
        raise InputError(f"{flow_path} is of {corner}, {signoff_path} of {signoff_corner}")
    signoff = read_signoff(signoff_path)
    worst = sorted((value[0], name) for (row_side, name), value in signoff.items() if row_side == side)
    if len(worst) < count:
        raise InputError(f"{signoff_path}: {len(worst)} {side} endpoints, fewer than {count}")

    # Sign-off's worst endpoints, then the flow's worst that sign-off times
    chosen = [name for _, name in worst[:count]]
    flow_worst = sorted((value[0], name) for (row_side, name), value in flow.items() if row_side == side)
    untimed = [(slack, name) for slack, name in flow_worst[:count] if (side, name) not in signoff]
    extra = [name for _, name in flow_worst[:count] if (side, name) in signoff and name not in chosen]

    missing = [name for name in chosen if (side, name) not in flow]
    gaps = []
    for name in chosen + extra:
        if name in missing:
            continue
        flow_slack = flow[(side, name)][0]
        slack = signoff[(side, name)][0]
        gaps.append((flow_slack - slack, name, slack, flow_slack, signoff[(side, name)][1]))
    chosen_gaps = gaps[:count - len(missing)]
    extra_gaps = gaps[count - len(missing):]

    check = "setup" if side == "max" else "hold"
    within = sum(1 for gap in chosen_gaps if abs(gap[0]) <= limit)
    print(f"{corner} {check}, {os.path.basename(flow_path)}: {within} of sign-off's {count} worst endpoints within "
          f"{1000 * limit:.0f} ps, {len(missing)} missing in the flow, {unannotated} drivers unannotated")
    extra_within = sum(1 for gap in extra_gaps if abs(gap[0]) <= limit)
    print(f"  the flow's {count} worst add {len(extra)} endpoints, {extra_within} within {1000 * limit:.0f} ps, "
          f"and {len(untimed)} that sign-off does not time")
    print(f"  worst slack: sign-off {worst[0][0]:+.3f} ns, flow {flow_worst[0][0]:+.3f} ns")
    if gaps:
        spread = sorted(gap[0] for gap in gaps)
        print(f"  flow minus sign-off: least {spread[0]:+.3f}, median {spread[len(spread) // 2]:+.3f}, "
              f"most {spread[-1]:+.3f} ns")
    print(f"  {'gap':>7} {'sign-off':>9} {'flow':>9}  check          endpoint")
    for gap, name, slack, flow_slack, role in sorted(gaps, key=lambda gap: -abs(gap[0]))[:10]:
        print(f"  {gap:+7.3f} {slack:+9.3f} {flow_slack:+9.3f}  {role:<14} {name}")
    for slack, name in untimed:
        print(f"  {'':7} {'untimed':>9} {slack:+9.3f}  {flow[(side, name)][1]:<14} {name}")
    for name in missing[:10]:
        print(f"  missing in the flow: {name}")
    return all(abs(gap[0]) <= limit for gap in gaps) and not missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--limit", type=float, default=0.05, help="largest gap that passes, ns")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.files) % 2:
        parser.error("give pairs of sign-off and flow files")

    passed = True
    for index in range(0, len(arguments.files), 2):
        try:
            passed &= compare(arguments.files[index], arguments.files[index + 1], arguments.count, arguments.limit)
        except (InputError, OSError) as error:
            print(f"FAIL: {error}")
            passed = False
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
