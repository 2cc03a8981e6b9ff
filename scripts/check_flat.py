#!/usr/bin/env python3
"""Flat timing against the pending list"""

import argparse
import re
import sys
from pathlib import Path

LEVEL = "dipper_siel"
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
COPIES = ("u_chan0", "u_chan1", "u_chan2", "u_chan3")
REGIONS = COPIES + ("top",)

WORD_KEYS = ("mode", "corner", "top_spef", "channel_spef")
FIGURE_KEYS = ("setup_wns_ps", "setup_tns_ps", "setup_violations",
               "hold_wns_ps", "hold_tns_ps", "hold_violations", "unannotated_nets") + tuple(
    f"{region}_{kind}_wns_ps" for region in REGIONS for kind in ("setup", "hold"))
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


def read_summary(path, faults):
    """Every line must be a known key and its value, and every key must be there."""
    if not path.is_file():
        faults.append(f"{path} is missing")
        return None
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+) (\S+)", line.strip())
        if not match or match[1] not in WORD_KEYS + FIGURE_KEYS:
            faults.append(f"{path}:{number}: unparsed line: {line.strip()}")
            continue
        key, value = match[1], match[2]
        if key in values:
            faults.append(f"{path}:{number}: {key} given twice")
            continue
        if key in FIGURE_KEYS:
            if not re.fullmatch(NUMBER, value):
                faults.append(f"{path}:{number}: {key} is not a number: {value}")
                continue
            value = float(value)
        values[key] = value
    missing = [key for key in WORD_KEYS + FIGURE_KEYS if key not in values]
    if missing:
        faults.append(f"{path} has no {', '.join(missing)}")
        return None
    return values


def read_level_summary(path, faults):
    """A level's own summary, as the flow writes it: setup and hold slack are needed."""
    if not path.is_file():
        faults.append(f"{path} is missing")
        return None
    figures = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(rf"(\w+) ({NUMBER})", line.strip())
        if match:
            figures[match[1]] = float(match[2])
    if "setup_wns_ps" not in figures or "hold_wns_ps" not in figures:
        faults.append(f"{path} has no setup_wns_ps or hold_wns_ps")
        return None
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def check_run(mode, corner, summary, path, pending, top_spef, faults):
    """One session's figures against its own name and the pending list."""
    if summary["mode"] != mode or summary["corner"].lower() != corner:
        faults.append(f"{path} is from mode {summary['mode']} at {summary['corner']}, not {mode} at {corner.upper()}")
    if top_spef and Path(summary["top_spef"]).resolve() != top_spef.resolve():
        faults.append(f"{path} was timed on {summary['top_spef']}, not {top_spef}")

    for kind in ("setup", "hold"):
        slack = summary[f"{kind}_wns_ps"]
        violations = int(summary[f"{kind}_violations"])
        if (slack < 0) != (violations > 0):
            faults.append(f"{path}: {kind} slack {slack:.1f} ps does not agree with {violations} violating endpoints")
        key = f"{LEVEL}_flat_{mode}_{corner}_{kind}"
        listed = key in pending
        print(f"check_flat: {mode} {corner.upper()} {kind} {slack:.1f} ps, tns {summary[f'{kind}_tns_ps']:.1f} ps, "
              f"{violations} endpoints, pending row {key}: {'yes' if listed else 'no'}")
        if slack < 0 and not listed:
            faults.append(f"{mode} {corner.upper()} {kind} is {slack:.1f} ps and the pending list has no row {key}")
        if slack >= 0 and listed:
            faults.append(f"{mode} {corner.upper()} {kind} is met, so the row {key} must leave the pending list")

    gaps = int(summary["unannotated_nets"])
    key = f"{LEVEL}_flat_{mode}_{corner}_unannotated"
    listed = key in pending
    print(f"check_flat: {mode} {corner.upper()} {gaps} nets without parasitics, pending row {key}: {'yes' if listed else 'no'}")
    if gaps > 0 and not listed:
        faults.append(f"{mode} {corner.upper()} has {gaps} nets without parasitics and the pending list has no row {key}")
    if gaps == 0 and listed:
        faults.append(f"{mode} {corner.upper()} has no nets without parasitics, so the row {key} must leave the pending list")


def print_differences(mode, regions, summaries, own, label):
    """Flat worst slack over both corners against a level's own figures."""
    print(f"check_flat: {mode}, flat against {label}, worst of both corners (ps)")
    print(f"check_flat:   {'region':8} {'setup':>9} {'alone':>9} {'diff':>8}   {'hold':>9} {'alone':>9} {'diff':>8}")
    for region in regions:
        row = [f"{region:8}"]
        for kind in ("setup", "hold"):
            flat = min(summary[f"{region}_{kind}_wns_ps"] for summary in summaries)
            alone = own[f"{kind}_wns_ps"]
            row.append(f"{flat:9.1f} {alone:9.1f} {flat - alone:+8.1f}")
        print("check_flat:   " + "   ".join(row))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, help="folder with one folder per mode and corner, such as func_ss")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--top-spef", type=Path, help="the top's parasitics that every run must have read")
    parser.add_argument("--partition", type=Path, help="the partition's own summary, for the differences")
    parser.add_argument("--top", type=Path, help="the top's own summary in mode func, for the differences")
    parser.add_argument("--top-shift", type=Path, help="the top's own summary in mode shift, for the differences")
    args = parser.parse_args()

    print(f"check_flat: flat timing from {args.runs}")
    faults = []
    pending = read_pending(args.pending)
    if not args.pending.exists():
        print(f"check_flat: {args.pending} is missing, so no row is pending")

    # each session's summary against its name and the pending list
    summaries = {}
    for mode in MODES:
        for corner in CORNERS:
            path = args.runs / f"{mode}_{corner}" / "summary.txt"
            summary = read_summary(path, faults)
            if summary is None:
                continue
            check_run(mode, corner, summary, path, pending, args.top_spef, faults)
            summaries[mode, corner] = summary

    # rows for runs that this check does not know
    known = {f"{LEVEL}_flat_{mode}_{corner}_{kind}" for mode in MODES for corner in CORNERS
             for kind in ("setup", "hold", "unannotated")}
    for key in sorted(pending):
        if key.startswith(f"{LEVEL}_flat_") and key not in known:
            faults.append(f"the pending row {key} names no figure of the flat runs")

    # differences against each level alone
    levels = [("func", COPIES, args.partition, "the partition alone (mode layout)"),
              ("func", ("top",), args.top, "the top alone"),
              ("shift", ("top",), args.top_shift, "the top alone")]
    for mode, regions, path, label in levels:
        if path is None:
            continue
        own = read_level_summary(path, faults)
        runs = [summaries.get((mode, corner)) for corner in CORNERS]
        if own is None or None in runs:
            print(f"check_flat: no differences for {mode} against {label}, a summary is missing")
            continue
        print_differences(mode, regions, runs, own, f"{label}, {path}")

    for fault in faults:
        print(f"check_flat: FAIL: {fault}")
    if faults:
        print(f"check_flat: {len(faults)} faults")
        return 1
    print("check_flat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
