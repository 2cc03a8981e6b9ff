#!/usr/bin/env python3
"""Run the kit flow's KLayout DRC deck on small clips of a GDS around checker markers, as a probe.

Usage: deck_clip.py GDS CHECKER_REPORT OUT_DIR [HALF_SIZE_UM]

From an OpenROAD checker report it takes the first marker of each rule and layer, clips a
square of 2 x HALF_SIZE_UM (default 3) around it from the GDS, runs
$FLOW_HOME/platforms/asap7/drc/asap7.lydrc on the clip in KLayout, and prints the deck's rules
whose markers lie within 0.15 um of the marker. A clip has no taps and cuts shapes at its
border, so the latch-up rule (ACTIVE.LUP.1) and width rules at the border fire in every clip;
they say nothing of the marker. Rules that stock blocks break (M4.S.5, M5.S.5 and others that
sign-off leaves unjudged) can fire too. Needs the klayout Python module and the klayout binary.
"""
import os
import pathlib
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb


def markers(report):
    """First marker of each (rule, layer) as (rule, layer, x, y)."""
    seen, picked, rule = set(), [], None
    for line in pathlib.Path(report).read_text().splitlines():
        match = re.match(r"violation type: (.*)$", line)
        if match:
            rule = match.group(1).strip()
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if match:
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            layer = match.group(5)
            if rule is None:
                sys.exit(f"deck_clip: bbox line before any violation type in {report}")
            if (rule, layer) not in seen:
                seen.add((rule, layer))
                picked.append((rule, layer, x, y))
        elif line.strip() and not line.lstrip().startswith("srcs:"):
            sys.exit(f"deck_clip: unread line in {report}: {line}")
    return picked


def near(rdb_file, x, y, reach=0.15):
    database = krdb.ReportDatabase("")
    database.load(str(rdb_file))
    rules = set()
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                numbers = [float(t) for t in re.findall(r"-?\d+(?:\.\d+)?", value.to_s())]
                xs, ys = numbers[0::2], numbers[1::2]
                if xs and ys and min(xs) < x + reach and max(xs) > x - reach \
                        and min(ys) < y + reach and max(ys) > y - reach:
                    rules.add(category.name())
    return sorted(rules)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, report, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    half = float(sys.argv[4]) if len(sys.argv) == 5 else 3.0
    deck = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/drc/asap7.lydrc"
    out.mkdir(parents=True, exist_ok=True)
    picked = markers(report)
    if not picked:
        sys.exit(f"deck_clip: no marker in {report}")
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    for index, (rule, layer, x, y) in enumerate(picked):
        box = kdb.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu)
        clip = layout.clip(top.cell_index(), box)
        options = kdb.SaveLayoutOptions()
        options.add_cell(clip)
        clip_gds = out / f"clip{index}.gds"
        layout.write(str(clip_gds), options)
        clip_rdb = out / f"clip{index}.lyrdb"
        subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clip_gds.resolve()}",
                        "-rd", f"report_file={clip_rdb.resolve()}"], check=True,
                       stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        found = near(clip_rdb, x, y)
        print(f"deck_clip: {rule}, {layer} at ({x:.3f}, {y:.3f}): deck rules there: {' '.join(found) or 'none'}")


if __name__ == "__main__":
    main()
