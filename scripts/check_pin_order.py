#!/usr/bin/env python3
"""Pass-through pin order of felloe_eq."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

GROUPS = (("pt_in_valid", "pt_out_valid"), ("pt_in_tag", "pt_out_tag"), ("pt_in_data", "pt_out_data"))
DESIGN = "felloe_eq"


def fail(message):
    print(f"check_pin_order: FAIL {message}")
    sys.exit(1)


def read_grid(path):
    found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", Path(path).read_text(), re.M)
    if not found:
        fail(f"no MANUFACTURINGGRID in {path}")
    return float(found.group(1))


def read_def_pins(path):
    """Die and signal pins of a DEF, each pin as (layer, box) in um from the die's lower left corner."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = re.search(r"^PINS \d+ ;", text, re.M)
    end = text.find("END PINS")
    if not (units and die and start) or end < 0:
        fail(f"{path} lacks UNITS, DIEAREA or the PINS section")
    scale = int(units.group(1))
    left_edge, bottom_edge, right_edge, top_edge = (int(value) / scale for value in die.groups())
    pins = {}
    for entry in text[start.end():end].split(";"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            fail(f"{path}: cannot read the pin entry '{entry.strip()[:60]}'")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        name = name.group(1).replace("\\", "")
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not (shape and place):
            pins[name] = None
            continue
        if place.group(3) not in ("N", "FN", "S", "FS"):
            fail(f"{path}: pin {name} has the rotated orientation {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        left, bottom, right, top = (int(value) for value in shape.groups()[1:])
        if place.group(3) in ("S", "FS"):
            bottom, top = -top, -bottom
        if place.group(3) in ("FN", "S"):
            left, right = -right, -left
        pins[name] = (shape.group(1), ((x + left) / scale - left_edge, (y + bottom) / scale - bottom_edge,
                                       (x + right) / scale - left_edge, (y + top) / scale - bottom_edge))
    return (right_edge - left_edge, top_edge - bottom_edge), pins


def read_lef_pins(path):
    """Size and signal pins of the abstract, each pin as (layer, box) in um from its origin."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {DESIGN}\b(.*?)^END {DESIGN}\b", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no macro {DESIGN}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"{path}: {DESIGN} has no SIZE")
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        fail(f"{path}: {DESIGN} has its origin away from the lower left corner")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s", macro.group(1), re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
        rect = re.search(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
        pins[name] = (layer.group(1), tuple(float(value) for value in rect.groups())) if layer and rect else None
    return (float(size.group(1)), float(size.group(2))), pins


def edge_of(box, size, grid):
    left, bottom, right, top = box
    if abs(left) <= grid:
        return "west"
    if abs(right - size[0]) <= grid:
        return "east"
    if abs(top - size[1]) <= grid:
        return "north"
    if abs(bottom) <= grid:
        return "south"
    return "inside"


def bit_of(name, prefix):
    found = re.fullmatch(re.escape(prefix) + r"(?:\[(\d+)\])?", name)
    if not found:
        return None
    return int(found.group(1)) if found.group(1) is not None else 0


def read_committed(path):
    rows = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.reader(rows)
    if next(reader, None) != ["pin", "edge", "offset_um"]:
        fail(f"{path} does not start with the header pin,edge,offset_um")
    committed = {}
    for row in reader:
        if len(row) != 3:
            fail(f"{path}: cannot read {row}")
        try:
            committed[row[0]] = (row[1], float(row[2]))
        except ValueError:
            fail(f"{path}: bad offset in {row}")
    return committed


def check_source(label, size, pins, committed, pins_file, grid, failures):
    """Edges, heights, layers and order of the pass-through bus in one view; prints a row per bus."""
    pairs = []
    for west_bus, east_bus in GROUPS:
        group = f"{west_bus}/{east_bus}"
        west_bits = {bit_of(name, west_bus): name for name in pins if bit_of(name, west_bus) is not None}
        east_bits = {bit_of(name, east_bus): name for name in pins if bit_of(name, east_bus) is not None}

        # Every pin of the order file present
        listed = [name for name in committed if bit_of(name, west_bus) is not None or bit_of(name, east_bus) is not None]
        for name in listed:
            if name not in pins:
                failures.append(f"{label}: {name} is missing from the view")
        for bit in sorted(set(west_bits) ^ set(east_bits)):
            failures.append(f"{label}: {group}: bit {bit} is on one edge only")

        # Each bit on its edge, at the same height and on the same layer
        on_west = on_east = level = same_layer = 0
        worst = 0.0
        placed = []
        for bit in sorted(set(west_bits) & set(east_bits)):
            west, east = west_bits[bit], east_bits[bit]
            if pins[west] is None or pins[east] is None:
                failures.append(f"{label}: {west} or {east} is not placed")
                continue
            placed.append(bit)
            (west_layer, west_box), (east_layer, east_box) = pins[west], pins[east]
            west_edge, east_edge = edge_of(west_box, size, grid), edge_of(east_box, size, grid)
            on_west += west_edge == "west"
            on_east += east_edge == "east"
            if west_edge != "west":
                failures.append(f"{label}: {west} is on the {west_edge} edge")
            if east_edge != "east":
                failures.append(f"{label}: {east} is on the {east_edge} edge")
            west_y = (west_box[1] + west_box[3]) / 2
            east_y = (east_box[1] + east_box[3]) / 2
            worst = max(worst, abs(west_y - east_y))
            if abs(west_y - east_y) > grid + 1e-9:
                failures.append(f"{label}: {west} at y {west_y:.3f} and {east} at y {east_y:.3f}")
            else:
                level += 1
            if west_layer == east_layer:
                same_layer += 1
            else:
                failures.append(f"{label}: {west} on {west_layer} and {east} on {east_layer}")

        # The same order from the top on both edges
        pairs += [(west_bits[bit], east_bits[bit]) for bit in placed]
        west_order = sorted(placed, key=lambda bit: (-pins[west_bits[bit]][1][3], bit))
        east_order = sorted(placed, key=lambda bit: (-pins[east_bits[bit]][1][3], bit))
        same_order = west_order == east_order
        if not same_order:
            failures.append(f"{label}: {group}: the order by y differs between the edges")

        # The committed file agrees on edge and order
        agrees = True
        for bit in placed:
            for name, edge in ((west_bits[bit], "west"), (east_bits[bit], "east")):
                if committed.get(name, (None,))[0] != edge:
                    failures.append(f"{label}: {name}: {pins_file} gives {committed.get(name, ('nothing',))[0]}, "
                                    f"not {edge}")
                    agrees = False
        if agrees:
            file_order = sorted(placed, key=lambda bit: (committed[west_bits[bit]][1], bit))
            if file_order != west_order:
                failures.append(f"{label}: {group}: the order in {pins_file} differs from the layout")
                agrees = False
        print(f"{label:<8} {group:<24} {len(listed) // 2:>6} {len(west_bits):>5} {len(east_bits):>5} {level:>7} "
              f"{same_layer:>7} {worst:>7.3f} {'same' if same_order else 'DIFF':>6} {'agrees' if agrees else 'DIFF':>6}")

    # The whole bus in one order
    west_all = sorted(pairs, key=lambda pair: -pins[pair[0]][1][3])
    east_all = sorted(pairs, key=lambda pair: -pins[pair[1]][1][3])
    print(f"{label:<8} {'whole bus':<24} {'':>6} {len(pairs):>5} {len(pairs):>5} {'':>7} {'':>7} {'':>7} "
          f"{'same' if west_all == east_all else 'DIFF':>6}")
    if west_all != east_all:
        failures.append(f"{label}: the whole bus is not in one order on both edges")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF (default build/felloe_eq/place.def "
                        "when no abstract is given)")
    parser.add_argument("--lef", dest="lef_file", help="abstract of the block")
    parser.add_argument("--pins", default="flow/pin_order.csv")
    parser.add_argument("--tech-lef", default=f"{platform}/lef/asap7_tech_1x_201209.lef")
    args = parser.parse_args()
    if not args.def_file and not args.lef_file:
        args.def_file = "build/felloe_eq/place.def"
    for path in (args.def_file, args.lef_file, args.pins, args.tech_lef):
        if path and not Path(path).is_file():
            fail(f"missing {path}")

    grid = read_grid(args.tech_lef)
    committed = read_committed(args.pins)
    views = []
    if args.lef_file:
        views.append(("lef", args.lef_file, *read_lef_pins(args.lef_file)))
    if args.def_file:
        views.append(("def", args.def_file, *read_def_pins(args.def_file)))
    for label, path, size, pins in views:
        print(f"check_pin_order: {label} {path}: {len(pins)} signal pins, {size[0]:.3f} x {size[1]:.3f} um, "
              f"manufacturing grid {grid} um")

    failures = []
    print(f"{'view':<8} {'bus':<24} {'listed':>6} {'west':>5} {'east':>5} {'level':>7} {'layer':>7} {'max dy':>7} "
          f"{'order':>6} {'file':>6}")
    for label, path, size, pins in views:
        check_source(label, size, pins, committed, args.pins, grid, failures)

    # The abstract and the layout agree pin by pin
    if len(views) == 2:
        (_, _, lef_size, lef_pins), (_, _, def_size, def_pins) = views
        if max(abs(lef_size[0] - def_size[0]), abs(lef_size[1] - def_size[1])) > grid + 1e-9:
            failures.append(f"lef/def: the abstract is {lef_size[0]:.3f} x {lef_size[1]:.3f} um, "
                            f"the layout {def_size[0]:.3f} x {def_size[1]:.3f} um")
        names = sorted(set(lef_pins) | set(def_pins))
        same = 0
        for name in names:
            lef_pin, def_pin = lef_pins.get(name), def_pins.get(name)
            if lef_pin is None or def_pin is None:
                failures.append(f"lef/def: {name} is in only one of them, or not placed")
            elif lef_pin[0] != def_pin[0] or max(abs(a - b) for a, b in zip(lef_pin[1], def_pin[1])) > grid + 1e-9:
                failures.append(f"lef/def: {name} is {lef_pin[0]} {lef_pin[1]} in the abstract and "
                                f"{def_pin[0]} {def_pin[1]} in the layout")
            else:
                same += 1
        print(f"{'lef/def':<8} {'every signal pin':<24} {len(names):>6} compared, {same} at the same place and "
              f"on the same layer: {'same' if same == len(names) else 'DIFF'}")

    for message in failures[:20]:
        print(f"check_pin_order: {message}")
    if len(failures) > 20:
        print(f"check_pin_order: and {len(failures) - 20} more")
    print(f"check_pin_order: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
