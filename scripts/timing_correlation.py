#!/usr/bin/env python3
"""Compare the flow's post-route endpoint slacks with sign-off's."""

import argparse
import math
import pathlib
import sys

SIDES = {"max": "setup", "min": "hold"}


def clean(name):
    return name.replace("\\", "")


def read_flow(path):
    slacks = {}
    if not path.is_file():
        raise SystemExit(f"FAIL missing flow report {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"FAIL {path}:{number}: cannot read '{line}'")
        pin = clean(fields[2])
        slacks[pin] = min(float(fields[1]), slacks.get(pin, math.inf))
    if not slacks:
        raise SystemExit(f"FAIL empty flow report {path}")
    return slacks


def read_signoff(path, side):
    slacks = {}
    if not path.is_file():
        raise SystemExit(f"FAIL missing sign-off table {path}")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        pin = clean(fields[5])
        slack = float(fields[4]) * 1000.0
        slacks[pin] = min(slack, slacks.get(pin, math.inf))
    if not slacks:
        raise SystemExit(f"FAIL no {side} slacks in {path}")
    return slacks


def compare(flow, signoff, count):
    """Worst endpoints of either side, each with both slacks. An endpoint
    that one side does not list counts as an unbounded difference."""
    ends = sorted(signoff, key=signoff.get)[:count]
    ends += [pin for pin in sorted(flow, key=flow.get)[:count] if pin not in ends]
    rows = []
    for pin in ends:
        flow_slack = flow.get(pin)
        reference = signoff.get(pin)
        if flow_slack is None or reference is None:
            rows.append((pin, flow_slack, reference, math.inf))
        else:
            rows.append((pin, flow_slack, reference, abs(flow_slack - reference)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="folder of the flow's endpoint reports")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--modes", default="func,scan_shift")
    arguments = parser.parse_args()

    failed = False
    for mode in arguments.modes.split(","):
        for corner, library in (("SS", "slow"), ("FF", "fast")):
            for side, check in SIDES.items():
                flow = read_flow(pathlib.Path(arguments.flow) / f"{mode}_{library}.{side}.tsv")
                signoff = read_signoff(pathlib.Path(arguments.signoff) / mode / corner / "sta.tsv", side)
                rows = compare(flow, signoff, arguments.count)
                worst_gap = max(row[3] for row in rows)
                verdict = "PASS" if worst_gap <= arguments.tolerance else "FAIL"
                failed |= verdict == "FAIL"
                flow_worst = min(flow.values())
                signoff_worst = min(signoff.values())
                print(f"{verdict} {mode} {corner} {check}: worst flow {flow_worst:.1f} ps, sign-off {signoff_worst:.1f} ps, "
                      f"largest difference on {len(rows)} endpoints {worst_gap:.1f} ps")
                for pin, flow_slack, reference, gap in sorted(rows, key=lambda row: -row[3])[:3]:
                    shown_flow = "not listed" if flow_slack is None else f"{flow_slack:.1f}"
                    shown_reference = "not timed" if reference is None else f"{reference:.1f}"
                    print(f"    {pin}: flow {shown_flow}, sign-off {shown_reference}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
