#!/usr/bin/env python3
"""Outline of felloe_eq from the synthesized netlist."""

import argparse
import json
import math
import re
from pathlib import Path

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
CORE_MARGIN = 2.16
UTILIZATION = 0.56
ASPECT = 1.6
MACRO_WIDTH = 16.72
MACRO_COLUMNS = 12
END_HALO = 2.0
CHANNEL = 10.0
JOINT = 1.08

# Areas of the netlist that fixed the outline (RTL freeze of releases 1.0 to 1.3, commit bc7cb49, LANES = 12),
# cells before scan insertion. The 1.5 GHz grade keeps that outline, so these stay.
FREEZE_CELL_AREA = 12881.8
FREEZE_MACRO_AREA = 16853.8

# Cell area of the 1.5 GHz grade's RTL freeze netlist (commit 7eb0d7d), before scan insertion
GRADE_FREEZE_CELL_AREA = 14350.7


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def outline():
    """Core and die of the RTL freeze netlist, in um."""
    # The outline was fixed at RTL freeze, so later netlists change only the utilization figure. The die, pin
    # margins included, is the 1.6 : 1 rectangle. Its height solves (aspect h - 2m)(h - 2m) = core area, the
    # core height is rounded up to whole rows, and the die width follows from the die height.
    core_area = (FREEZE_CELL_AREA + FREEZE_MACRO_AREA) / UTILIZATION
    margin = 2 * CORE_MARGIN
    linear = ASPECT * margin + margin
    die_height = (linear + math.sqrt(linear ** 2 - 4 * ASPECT * (margin ** 2 - core_area))) / (2 * ASPECT)
    core_height = snap(die_height - margin, ROW_HEIGHT)
    core_width = snap(max(core_area / core_height, ASPECT * (core_height + margin) - margin), SITE_WIDTH)

    # Check the macro row
    row_width = 2 * END_HALO + MACRO_COLUMNS * MACRO_WIDTH + 6 * CHANNEL + 5 * JOINT + MACRO_COLUMNS * SITE_WIDTH
    if core_width < row_width:
        raise SystemExit(f"floorplan: the core of {core_width:.1f} um is narrower than the macro row, {row_width:.1f} um")
    die_width = round(core_width + margin, 3)
    die_height = round(core_height + margin, 3)
    return core_width, core_height, die_width, die_height, row_width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("platform")
    parser.add_argument("out_tcl")
    parser.add_argument("out_json")
    args = parser.parse_args()

    # Area of the netlist
    lef_dir = Path(args.platform) / "lef"
    sizes = lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
                      + [lef_dir / "fakeram_256x128.lef", lef_dir / "fakeram_256x64.lef"])
    counts = netlist_cells(args.netlist)
    missing = sorted(name for name in counts if name not in sizes)
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(missing)}")
    macro_area = sum(sizes[name] * count for name, count in counts.items() if name.startswith("fakeram"))
    cell_area = sum(sizes[name] * count for name, count in counts.items() if not name.startswith("fakeram"))
    cell_count = sum(count for name, count in counts.items() if not name.startswith("fakeram"))
    macro_count = sum(count for name, count in counts.items() if name.startswith("fakeram"))
    print(f"floorplan: {cell_count} cells, {cell_area:.1f} um2; {macro_count} macros, {macro_area:.1f} um2")

    core_width, core_height, die_width, die_height, row_width = outline()
    frozen = (GRADE_FREEZE_CELL_AREA + FREEZE_MACRO_AREA) / (core_width * core_height)
    outline_frozen = (FREEZE_CELL_AREA + FREEZE_MACRO_AREA) / (core_width * core_height)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: die {die_width} x {die_height} um, {die_width * die_height:.0f} um2, aspect "
          f"{die_width / die_height:.4f}; core {core_width} x {core_height} um")
    print(f"floorplan: utilization {100 * outline_frozen:.2f}% for the netlist that fixed the outline, "
          f"{100 * frozen:.2f}% for the 1.5 GHz freeze netlist, {100 * utilization:.2f}% for this one")

    figures = {
        "cells": cell_count, "cell_area_um2": round(cell_area, 1),
        "macros": macro_count, "macro_area_um2": round(macro_area, 1),
        "die_width_um": die_width, "die_height_um": die_height,
        "core_width_um": core_width, "core_height_um": core_height,
        "core_margin_um": CORE_MARGIN, "utilization": round(utilization, 4),
        "freeze_utilization": round(frozen, 4), "outline_utilization": round(outline_frozen, 4),
        "macro_row_um": round(row_width, 2),
    }
    Path(args.out_json).write_text(json.dumps(figures, indent=2) + "\n")
    Path(args.out_tcl).write_text(
        f"set die_width {die_width}\nset die_height {die_height}\n"
        f"set core_left {CORE_MARGIN}\nset core_bottom {CORE_MARGIN}\n"
        f"set core_right {round(CORE_MARGIN + core_width, 3)}\nset core_top {round(CORE_MARGIN + core_height, 3)}\n")


if __name__ == "__main__":
    main()
