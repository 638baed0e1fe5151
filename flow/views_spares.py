#!/usr/bin/env python3
"""Spare-cell list of the felloe_eq views"""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)


def fail(message):
    print(f"views_spares: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--count", type=int, required=True, help="spare cells expected, tie cells not counted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not Path(args.def_file).is_file():
        fail(f"missing {args.def_file}")

    # Read the components of the final layout
    text = Path(args.def_file).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no units or components in {args.def_file}")
    scale = int(units.group(1))

    # Keep the spare cells and their tie cells
    rows = []
    for entry in section.group(1).split(";"):
        match = COMPONENT.match(entry.strip("\n"))
        if not match or not match.group(1).startswith(args.prefix):
            continue
        name, cell, x, y, orient = match.groups()
        group = name[len(args.prefix):].split("_")[0]
        rows.append((group, name, cell, int(x) / scale, int(y) / scale, orient))
    spares = [row for row in rows if not row[2].startswith("TIE")]
    if len(spares) != args.count:
        fail(f"{len(spares)} spare cells in {args.def_file}, {args.count} expected")

    # Write the list, group by group
    with open(args.out, "w") as handle:
        handle.write("group,instance,cell,x_um,y_um,orientation\n")
        for group, name, cell, x, y, orient in sorted(rows):
            handle.write(f"{group},{name},{cell},{x:.3f},{y:.3f},{orient}\n")
    groups = len({row[0] for row in rows})
    print(f"views_spares: {len(spares)} spare cells and {len(rows) - len(spares)} tie cells in {groups} groups, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
