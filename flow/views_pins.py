#!/usr/bin/env python3
"""Pin order file of the felloe_eq views."""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "east", "north", "south")


def fail(message):
    print(f"views_pins: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", default="felloe_eq")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not Path(args.lef).is_file():
        fail(f"missing {args.lef}")

    # Outline and signal pins of the abstract
    text = Path(args.lef).read_text()
    macro = re.search(rf"^MACRO {args.design}\b(.*?)^END {args.design}\b", text, re.M | re.S)
    if not macro:
        fail(f"no macro {args.design} in {args.lef}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"no SIZE for {args.design} in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
        if not (direction and layer and rect):
            fail(f"cannot read the pin {name} in {args.lef}")
        left, bottom, right, top = (float(value) for value in rect.groups())
        gaps = {"west": left, "east": width - right, "north": height - top, "south": bottom}
        edge = min(EDGES, key=lambda side: gaps[side])
        if gaps[edge] > 0.001:
            fail(f"{name} does not touch the outline")
        pins.append((name, direction.group(1).lower(), edge, layer.group(1), (left + right) / 2, (bottom + top) / 2))

    # West and east from the top down, north and south from west to east
    def place(pin):
        edge, x, y = pin[2], pin[4], pin[5]
        return (EDGES.index(edge), -y if edge in ("west", "east") else x, pin[0])

    pins.sort(key=place)
    lines = [f"# {args.design} signal pins from {Path(args.lef).name}: centre of each pin shape in um from the "
             "lower left corner, from the top down on the west and east edges and from west to east on the north edge",
             "pin,direction,edge,layer,x_um,y_um"]
    lines += [f"{name},{direction},{edge},{layer},{x:.3f},{y:.3f}" for name, direction, edge, layer, x, y in pins]
    Path(args.out).write_text("\n".join(lines) + "\n")
    counts = {edge: sum(1 for pin in pins if pin[2] == edge) for edge in EDGES}
    print(f"views_pins: {len(pins)} signal pins written to {args.out}: "
          + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
