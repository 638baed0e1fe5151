#!/usr/bin/env python3
"""Cell summary of a synthesized netlist."""

import re
import sys
from collections import Counter
from pathlib import Path

pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
counts = Counter()
for line in Path(sys.argv[1]).read_text().splitlines():
    match = pattern.match(line)
    if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
        counts[match.group(1)] += 1

macros = sum(count for name, count in counts.items() if name.startswith("fakeram"))
cells = sum(counts.values()) - macros
flavors = Counter()
for name, count in counts.items():
    found = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
    if found:
        flavors[found.group(1)] += count
registers = sum(count for name, count in counts.items() if re.match(r"(DFF|SDF|ASYNC)", name))
gates = sum(count for name, count in counts.items() if name.startswith("ICG"))
print(f"netlist: {cells} cells and {macros} macros, {registers} registers, {gates} clock gates")
for flavor in ("L", "R", "SL"):
    share = 100.0 * flavors[flavor] / cells if cells else 0.0
    print(f"netlist: {flavor}VT {flavors[flavor]} cells, {share:.1f}%")
