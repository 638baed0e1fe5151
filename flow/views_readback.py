#!/usr/bin/env python3
"""Read-back of the felloe_eq views."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

DESIGN = "felloe_eq"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
GRADES = ("felloe_eq_1g5", "felloe_eq")
PARTS = ("block",) + MODES


def view_files():
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}.pins.csv", f"{DESIGN}.scan.csv",
             f"{DESIGN}.spares.csv"]
    names += [f"{DESIGN}_{corner}.lib" for corner in CORNERS]
    names += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    names += [f"{grade}.{mode}.sdc" for grade in GRADES for mode in MODES]
    return names


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def clock_tree(text, pin):
    """Shortest and longest clock tree path of a clock pin in a timing model, at the smallest input slew."""
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        return None
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    paths = dict(re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-\d.]+)",
                            text[start:end]))
    return (float(paths["min"]), float(paths["max"])) if len(paths) == 2 else None


def write_parent(lef, path):
    """A parent with one instance of the block, every pin on a port of the same name."""
    text = lef.read_text()
    macro = re.search(rf"^MACRO {DESIGN}\b(.*?)^END {DESIGN}\b", text, re.M | re.S)
    if not macro:
        return None
    widths = defaultdict(lambda: -1)
    directions = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bus.group(1) if bus else name
        widths[base] = max(widths[base], int(bus.group(2)) if bus else -1)
        directions[base] = direction.group(1).lower() if direction else "input"
    lines = [f"module parent ({', '.join(directions)});"]
    for base, direction in directions.items():
        span = f"[{widths[base]}:0] " if widths[base] >= 0 else ""
        lines.append(f"  {direction} {span}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in directions)
    lines += [f"  {DESIGN} u_block (\n{connections});", "endmodule", ""]
    path.write_text("\n".join(lines))
    return len(directions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    views = Path(args.views)
    logs = Path(args.log_dir)
    logs.mkdir(parents=True, exist_ok=True)
    summary = []
    problems = []

    def note(line):
        print(f"views_readback: {line}")
        summary.append(line)

    # Every view present
    for name in view_files():
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"missing or empty {path}")
            continue
        note(f"{name:24} {path.stat().st_size:>11} bytes  sha256 {digest(path)}")

    # Constraints that stand alone
    for path in [views / f"{grade}.{mode}.sdc" for grade in GRADES for mode in MODES]:
        if not path.is_file():
            continue
        text = path.read_text()
        sourced = [line for line in text.splitlines() if re.match(r"\s*source\b", line)]
        if sourced:
            problems.append(f"{path.name} sources another file: {sourced[0].strip()}")
        if "/opt" in text:
            problems.append(f"{path.name} names a path under /opt")
        corner_libraries = sorted(set(re.findall(r"-library\s+(\S+)", text)))
        if corner_libraries:
            problems.append(f"{path.name} names the library of one corner: {corner_libraries[0]}")
        if not sourced and "/opt" not in text and not corner_libraries:
            note(f"{path.name}: no source line, no path under /opt, no corner's library")

    # Clock insertion that each timing model gives
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        if not path.is_file():
            continue
        text = path.read_text()
        figures = []
        for clock in ("clk", "pclk"):
            found = clock_tree(text, clock)
            if not found:
                problems.append(f"{path.name} gives no clock tree path for {clock}")
                continue
            figures.append(f"{clock} {found[0]:.1f} to {found[1]:.1f} ps")
        note(f"{path.name}: clock tree path (rise, smallest slew) " + ", ".join(figures))

    parent = logs / "views_readback_parent.v"
    if (views / f"{DESIGN}.lef").is_file():
        ports = write_parent(views / f"{DESIGN}.lef", parent)
        if not ports:
            problems.append(f"no macro {DESIGN} in {views / f'{DESIGN}.lef'}")
    if problems:
        for problem in problems:
            note(f"FAIL {problem}")
        note("FAIL")
        Path(args.summary).write_text("\n".join(summary) + "\n")
        return 1

    # Read each part in an own session
    for part in PARTS:
        log = logs / f"views_readback_{part}.log"
        environment = dict(os.environ, VIEWS_DIR=str(views), READBACK_PART=part, READBACK_PARENT=str(parent))
        print(f"views_readback: reading the {part} views, log {log}")
        with open(log, "w") as handle:
            status = subprocess.run([args.openroad, "-exit", "-no_init", "flow/views_readback.tcl"],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        lines = log.read_text().splitlines()
        section = None
        for line in lines:
            begin = re.match(r"readback: begin (\S+)", line)
            end = re.match(r"readback: end (\S+)", line)
            if begin:
                section = begin.group(1)
            elif end:
                section = None
            elif line.startswith("readback: "):
                note(line[len("readback: "):])
            if re.search(r"\[ERROR|^Error", line):
                problems.append(f"{part}: {line.strip()}")
            elif section and re.search(r"\[WARNING|not found|no match", line):
                problems.append(f"{part}: while reading {section}: {line.strip()}")
        if status != 0:
            problems.append(f"{part}: the session exited with {status}")
        if not any(line == f"readback: {part} done" for line in lines):
            problems.append(f"{part}: the session did not finish, see {log}")

    for problem in problems[:30]:
        note(f"FAIL {problem}")
    if len(problems) > 30:
        note(f"FAIL and {len(problems) - 30} more")
    note("PASS" if not problems else "FAIL")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
