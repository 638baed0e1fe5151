#!/usr/bin/env python3
"""Pass-through pin order of felloe_eq."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

GROUPS = (("pt_in_valid", "pt_out_valid"), ("pt_in_tag", "pt_out_tag"), ("pt_in_data", "pt_out_data"))


def fail(message):
    print(f"check_pin_order: FAIL {message}")
    sys.exit(1)


def read_grid(path):
    found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", Path(path).read_text(), re.M)
    if not found:
        fail(f"no MANUFACTURINGGRID in {path}")
    return float(found.group(1))


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = re.search(r"^PINS \d+ ;", text, re.M)
    end = text.find("END PINS")
    if not (units and die and start) or end < 0:
        fail(f"{path} lacks UNITS, DIEAREA or the PINS section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = {}
    for entry in text[start.end():end].split(";"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry)
        shape = re.search(r"\+\s*LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name:
            fail(f"{path}: cannot read the pin entry '{entry.strip()[:60]}'")
        if not (shape and place):
            pins[name.group(1).replace("\\", "")] = None
            continue
        if place.group(3) not in ("N", "FN", "S", "FS"):
            fail(f"{path}: pin {name.group(1)} has the rotated orientation {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        left, bottom, right, top = (int(value) for value in shape.groups())
        if place.group(3) in ("S", "FS"):
            bottom, top = -top, -bottom
        if place.group(3) in ("FN", "S"):
            left, right = -right, -left
        pins[name.group(1).replace("\\", "")] = ((x + left) / scale, (y + bottom) / scale,
                                                  (x + right) / scale, (y + top) / scale)
    return die, pins


def edge_of(box, die, grid):
    left, bottom, right, top = box
    if abs(left - die[0]) <= grid:
        return "west"
    if abs(right - die[2]) <= grid:
        return "east"
    if abs(top - die[3]) <= grid:
        return "north"
    if abs(bottom - die[1]) <= grid:
        return "south"
    return "inside"


def bit_of(name, prefix):
    found = re.fullmatch(re.escape(prefix) + r"(?:\[(\d+)\])?", name)
    if not found:
        return None
    return int(found.group(1)) if found.group(1) is not None else 0


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/felloe_eq/place.def")
    parser.add_argument("--pins", default="flow/pin_order.csv")
    parser.add_argument("--tech-lef", default=f"{platform}/lef/asap7_tech_1x_201209.lef")
    args = parser.parse_args()
    for path in (args.def_file, args.pins, args.tech_lef):
        if not Path(path).is_file():
            fail(f"missing {path}")

    grid = read_grid(args.tech_lef)
    die, pins = read_pins(args.def_file)
    print(f"check_pin_order: {len(pins)} pins in {args.def_file}, manufacturing grid {grid} um")

    # Read the committed order
    rows = [line for line in Path(args.pins).read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.reader(rows)
    if next(reader, None) != ["pin", "edge", "offset_um"]:
        fail(f"{args.pins} does not start with the header pin,edge,offset_um")
    committed = {}
    for row in reader:
        if len(row) != 3:
            fail(f"{args.pins}: cannot read {row}")
        try:
            committed[row[0]] = (row[1], float(row[2]))
        except ValueError:
            fail(f"{args.pins}: bad offset in {row}")

    failures = []
    pairs = []
    print(f"{'group':<24} {'bits':>4} {'west':>5} {'east':>5} {'max dy um':>9} {'order':>6} {'file':>6}")
    for west_bus, east_bus in GROUPS:
        west_bits = {bit_of(name, west_bus): name for name in pins if bit_of(name, west_bus) is not None}
        east_bits = {bit_of(name, east_bus): name for name in pins if bit_of(name, east_bus) is not None}
        group = f"{west_bus}/{east_bus}"
        if not west_bits or set(west_bits) != set(east_bits):
            failures.append(f"{group}: bits differ between the buses or are missing")
            print(f"{group:<24} {'?':>4}")
            continue

        # Each bit on its edge and at the same height
        on_west = on_east = 0
        worst = 0.0
        for bit in sorted(west_bits):
            west, east = west_bits[bit], east_bits[bit]
            if pins[west] is None or pins[east] is None:
                failures.append(f"{west} or {east} is not placed")
                continue
            if edge_of(pins[west], die, grid) == "west":
                on_west += 1
            else:
                failures.append(f"{west} is on the {edge_of(pins[west], die, grid)} edge")
            if edge_of(pins[east], die, grid) == "east":
                on_east += 1
            else:
                failures.append(f"{east} is on the {edge_of(pins[east], die, grid)} edge")
            west_y = (pins[west][1] + pins[west][3]) / 2
            east_y = (pins[east][1] + pins[east][3]) / 2
            worst = max(worst, abs(west_y - east_y))
            if abs(west_y - east_y) > grid + 1e-9:
                failures.append(f"{west} at y {west_y:.3f} and {east} at y {east_y:.3f}")

        # The same order from the top on both edges
        placed = [bit for bit in west_bits if pins[west_bits[bit]] and pins[east_bits[bit]]]
        pairs += [(west_bits[bit], east_bits[bit]) for bit in placed]
        west_order = sorted(placed, key=lambda bit: (-pins[west_bits[bit]][3], bit))
        east_order = sorted(placed, key=lambda bit: (-pins[east_bits[bit]][3], bit))
        same_order = west_order == east_order
        if not same_order:
            failures.append(f"{group}: the order by y differs between the edges")

        # The committed file agrees on edge and order
        agrees = True
        for bit in placed:
            for name, edge in ((west_bits[bit], "west"), (east_bits[bit], "east")):
                if committed.get(name, (None,))[0] != edge:
                    failures.append(f"{name}: {args.pins} gives {committed.get(name, ('nothing',))[0]}, not {edge}")
                    agrees = False
        if agrees:
            file_order = sorted(placed, key=lambda bit: (committed[west_bits[bit]][1], bit))
            if file_order != west_order:
                failures.append(f"{group}: the order in {args.pins} differs from the layout")
                agrees = False
        print(f"{group:<24} {len(west_bits):>4} {on_west:>5} {on_east:>5} {worst:>9.3f} "
              f"{'same' if same_order else 'DIFF':>6} {'agrees' if agrees else 'DIFF':>6}")

    # The whole bus in one order
    west_all = sorted(pairs, key=lambda pair: -pins[pair[0]][3])
    east_all = sorted(pairs, key=lambda pair: -pins[pair[1]][3])
    print(f"{'whole bus':<24} {len(pairs):>4} {'':>5} {'':>5} {'':>9} {'same' if west_all == east_all else 'DIFF':>6}")
    if west_all != east_all:
        failures.append("the whole bus is not in one order on both edges")

    for message in failures[:20]:
        print(f"check_pin_order: {message}")
    if len(failures) > 20:
        print(f"check_pin_order: and {len(failures) - 20} more")
    print(f"check_pin_order: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
