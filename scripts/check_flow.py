#!/usr/bin/env python3
"""Flow results against the targets and the pending list"""

import argparse
import re
import sys
from pathlib import Path

# Asynchronous resets carry a maximum delay instead of an input delay, so the timer
# reports them as inputs without one. Any other such port is a fault.
ASYNCHRONOUS_INPUTS = {"rst_n", "reg_rst_n"}

SLVT_LIMIT_PCT = 28.0

# levels whose outline has a notch
NOTCH_LEVELS = {"dipper_siel"}


def fail(message):
    print(f"check_flow: FAIL: {message}")
    return 1


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (-?[0-9.]+)", line.strip())
        if match:
            figures[match[1]] = float(match[2])
    return figures


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def check_setup_report(path):
    """The timer's constraint check: only the asynchronous resets may lack an input delay."""
    faults = []
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.fullmatch(r"Warning: There (?:is|are) (\d+) input ports? missing set_input_delay\.", line)
        if match:
            count = int(match[1])
            ports = lines[index + 1:index + 1 + count]
            faults += [f"input {port} has no input delay" for port in ports if port not in ASYNCHRONOUS_INPUTS]
            index += 1 + count
            continue
        faults.append(f"constraint check: {line}")
        index += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="design name, for example dipper_channel")
    parser.add_argument("reports", type=Path, help="folder with the stage's reports")
    parser.add_argument("--stage", default="place", help="report prefix (place, final)")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    summary_path = args.reports / f"{args.stage}_summary.txt"
    check_path = args.reports / f"{args.stage}_check_setup.txt"
    print(f"check_flow: {args.level} {args.stage} from {args.reports}")
    for path in (summary_path, check_path):
        if not path.exists():
            return fail(f"{path} is missing")

    figures = read_summary(summary_path)
    pending = read_pending(args.pending)
    faults = check_setup_report(check_path)

    # slack against the pending list
    for figure in ("setup_wns_ps", "hold_wns_ps"):
        if figure not in figures:
            faults.append(f"{summary_path} has no {figure}")
            continue
        key = f"{args.level}_{args.stage}_{figure.split('_')[0]}"
        value = figures[figure]
        print(f"check_flow: {figure} {value:.1f} ps, pending row {key}: {'yes' if key in pending else 'no'}")
        if value < 0 and key not in pending:
            faults.append(f"{figure} is {value:.1f} ps and {args.pending} has no row {key}")
        if value >= 0 and key in pending:
            faults.append(f"{figure} is met, so the row {key} must leave {args.pending}")

    # routing faults, none allowed unless listed
    for figure in ("router_markers", "antenna_violations", "unrouted_nets"):
        if args.stage != "final":
            break
        if figure not in figures:
            faults.append(f"{summary_path} has no {figure}")
            continue
        key = f"{args.level}_{args.stage}_{figure}"
        value = int(figures[figure])
        print(f"check_flow: {figure} {value}, pending row {key}: {'yes' if key in pending else 'no'}")
        if value > 0 and key not in pending:
            faults.append(f"{figure} is {value} and {args.pending} has no row {key}")
        if value == 0 and key in pending:
            faults.append(f"{figure} is 0, so the row {key} must leave {args.pending}")

    # Markers at the notch's port pins, which the router raises against the die's outside.
    # They stand in the pending list under a reason that starts with 'tool:'.
    if args.level in NOTCH_LEVELS and args.stage == "final":
        key = f"{args.level}_{args.stage}_notch_port_markers"
        if "notch_port_markers" not in figures:
            faults.append(f"{summary_path} has no notch_port_markers")
        else:
            value = int(figures["notch_port_markers"])
            print(f"check_flow: notch_port_markers {value}, pending row {key}: {'yes' if key in pending else 'no'}")
            if value > 0 and not pending.get(key, "").startswith("tool:"):
                faults.append(f"notch_port_markers is {value} and {args.pending} has no row {key} with a 'tool:' reason")
            if value == 0 and key in pending:
                faults.append(f"notch_port_markers is 0, so the row {key} must leave {args.pending}")

    # SLVT share, at most 28% of the cells by the specification
    if "slvt_pct" not in figures:
        faults.append(f"{summary_path} has no slvt_pct")
    else:
        key = f"{args.level}_{args.stage}_slvt"
        value = figures["slvt_pct"]
        print(f"check_flow: slvt_pct {value:.1f}, pending row {key}: {'yes' if key in pending else 'no'}")
        if value > SLVT_LIMIT_PCT and key not in pending:
            faults.append(f"SLVT is {value:.1f}% of the cells, over {SLVT_LIMIT_PCT}%, and {args.pending} has no row {key}")
        if value <= SLVT_LIMIT_PCT and key in pending:
            faults.append(f"SLVT is within {SLVT_LIMIT_PCT}%, so the row {key} must leave {args.pending}")

    for fault in faults:
        print(f"check_flow: FAIL: {fault}")
    if faults:
        return 1
    print("check_flow: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
