#!/usr/bin/env python3
"""Layout targets of felloe_eq."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SLVT_LIMIT = 0.28
MAX_SIGNAL_LAYER = "M7"
CLOCK_PORTS = ("clk", "pclk")
# Sign-off holds port registers to 5% of the period or 30 ps on ASAP7. The smaller of the two is used here.
SKEW_SHARE = 0.05
SKEW_LIMIT_PS = 30.0
TREE_FANOUT = 16
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")

failures = []


def fail(message):
    print(f"check_layout: FAIL {message}")
    sys.exit(1)


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        fail(f"{path} has no {name} section")
    return text[start.end():end]


def read_tech(path):
    text = Path(path).read_text()
    layers = []
    for found in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+(ROUTING|CUT)\b", found.group(2)):
            layers.append(found.group(1))
    vias = {}
    for found in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        vias[found.group(1)] = re.findall(r"LAYER (\S+) ;", found.group(2))
    if "M1" not in layers or MAX_SIGNAL_LAYER not in layers:
        fail(f"{path} does not define M1 to {MAX_SIGNAL_LAYER}")
    return layers, vias


def read_sizes(folder):
    sizes = {}
    for lef in sorted(Path(folder).glob("*.lef")):
        for found in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", lef.read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            block = re.search(r"CLASS\s+BLOCK", found.group(2)) is not None
            if size:
                sizes.setdefault(found.group(1), (float(size.group(1)) * float(size.group(2)), block))
    if not sizes:
        fail(f"no cell sizes in {folder}")
    return sizes


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/felloe_eq/place.def")
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--sdc", default="constraints/felloe_eq_1g5.func.sdc")
    parser.add_argument("--spef", default="")
    parser.add_argument("--work", default="build/checks/layout")
    parser.add_argument("--require-routing", action="store_true", help="fail when the DEF holds no signal wires")
    parser.add_argument("--require-clock-tree", action="store_true", help="fail when there is no clock tree")
    args = parser.parse_args()
    os.chdir(root)

    tech_lef = Path(args.platform, "lef", "asap7_tech_1x_201209.lef")
    for path in (args.def_file, tech_lef, args.sdc):
        if not Path(path).is_file():
            fail(f"missing {path}")
    layers, vias = read_tech(tech_lef)
    sizes = read_sizes(Path(args.platform, "lef"))
    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{args.def_file} has no UNITS")
    scale = int(units.group(1))
    print(f"check_layout: {args.def_file}")

    # Cells by flavor
    masters = {}
    for entry in section(text, "COMPONENTS", args.def_file).split(";"):
        if not entry.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not found:
            fail(f"cannot read the component '{entry.strip()[:60]}'")
        masters[found.group(1).replace("\\", "")] = found.group(2)
    unknown = sorted({master for master in masters.values() if master not in sizes})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown[:5])}")
    logic = [master for master in masters.values()
             if not sizes[master][1] and not master.startswith("TAPCELL") and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / len(logic) if logic else 1.0
    check(share <= SLVT_LIMIT, f"SLVT: {slvt} of {len(logic)} logic cells, {100 * share:.1f}% (limit {100 * SLVT_LIMIT:.0f}%)")

    # Utilization over the rows' extent
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"{args.def_file} has no rows")
    sites = re.search(r"^SITE asap7sc7p5t\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                      Path(args.platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef").read_text(), re.M | re.S)
    site_height = float(sites.group(2)) if sites else 0.270
    left = min(int(row[0]) for row in rows) / scale
    bottom = min(int(row[1]) for row in rows) / scale
    right = max(int(row[0]) + (int(row[2]) - 1) * int(row[4]) for row in rows) / scale
    right += min(int(row[4]) for row in rows) / scale
    top = max(int(row[1]) for row in rows) / scale + site_height
    core = (right - left) * (top - bottom)
    used = [master for master in masters.values() if not PHYSICAL_ONLY.match(master)]
    area = sum(sizes[master][0] for master in used)
    macros = sum(1 for master in used if sizes[master][1])
    print(f"info utilization: {area:.0f} um2 of cells, taps and {macros} macros in a core of "
          f"{right - left:.3f} x {top - bottom:.3f} um, {100 * area / core:.1f}%")

    # Signal wires and vias on M1 to M7 only
    highest = layers.index(MAX_SIGNAL_LAYER)
    via_layers = dict(vias)
    for entry in section(text, "VIAS", args.def_file).split(";") if re.search(r"^VIAS \d+ ;", text, re.M) else []:
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", found.group(2))
            via_layers[found.group(1)] = list(named.groups()) if named else re.findall(r"\+ RECT (\S+)", found.group(2))
    segments = 0
    above = {}
    for name in ("NETS", "SPECIALNETS"):
        for entry in section(text, name, args.def_file).split(";"):
            use = re.search(r"\+ USE (\S+)", entry)
            if name == "SPECIALNETS" and use and use.group(1) in ("POWER", "GROUND"):
                continue
            net = re.match(r"\s*-\s+(\S+)", entry)
            for wiring in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", entry)[1:]:
                tokens = wiring.split()
                if not tokens:
                    continue
                used_layers = [tokens[0]]
                for index in range(1, len(tokens)):
                    if tokens[index - 1] == ")" and re.match(r"^[A-Za-z]\w*$", tokens[index]) \
                            and tokens[index] not in ("RECT", "VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE", "N",
                                                       "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if tokens[index] not in via_layers:
                            fail(f"unknown via {tokens[index]} on net {net.group(1) if net else '?'}")
                        used_layers += via_layers[tokens[index]]
                if used_layers[0] not in layers:
                    fail(f"unknown layer {used_layers[0]} on net {net.group(1) if net else '?'}")
                segments += 1
                for layer in used_layers:
                    if layer in layers and layers.index(layer) > highest:
                        above.setdefault(net.group(1) if net else "?", layer)
    pins_above = []
    for entry in section(text, "PINS", args.def_file).split(";"):
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        for layer in re.findall(r"\+ LAYER (\S+)", entry):
            if layer in layers and layers.index(layer) > highest:
                pins_above.append(re.match(r"\s*-\s+(\S+)", entry).group(1))
    check(not pins_above, f"pins: {len(pins_above)} signal pins above {MAX_SIGNAL_LAYER} {' '.join(pins_above[:3])}")
    if segments == 0:
        print(f"{'FAIL' if args.require_routing else 'info'} routing: not run, the DEF holds no signal wires")
        if args.require_routing:
            failures.append("routing: no signal wires")
    else:
        check(not above, f"routing: {segments} signal wire paths, {len(above)} nets above {MAX_SIGNAL_LAYER} "
                         f"{' '.join(f'{net} ({layer})' for net, layer in sorted(above.items())[:3])}")

    # Clock tree, judged only once it exists
    nets = section(text, "NETS", args.def_file)
    fanouts = {}
    for port in CLOCK_PORTS:
        found = re.search(rf"^\s*-\s+{port}\s(.*?);", nets, re.M | re.S)
        connections = found.group(1).split("+")[0] if found else ""
        fanouts[port] = len(re.findall(r"\(\s*(?!PIN\b)\S+\s+\S+\s*\)", connections))
    if any(count > TREE_FANOUT for count in fanouts.values()):
        print(f"{'FAIL' if args.require_clock_tree else 'info'} clock: not run: no clock tree "
              f"(port nets drive {', '.join(f'{port} {count}' for port, count in fanouts.items())} pins)")
        if args.require_clock_tree:
            failures.append("clock: no clock tree")
    else:
        check_clock(args, Path(args.work))

    print(f"check_layout: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


def check_clock(args, work):
    if not shutil.which("openroad"):
        fail("openroad is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    report = work / "clock_arrival.txt"
    report.unlink(missing_ok=True)
    print("check_layout: timing the clock tree")
    environment = dict(os.environ, PLATFORM_DIR=args.platform, BUILD_DIR=str(work), CHECK_DEF=args.def_file,
                       CHECK_SDC=args.sdc, CHECK_SPEF=args.spef, CHECK_REPORT=str(report))
    with open(work / "clock_arrival.log", "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_init", "scripts/clock_arrival.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
    if status != 0 or not report.is_file():
        fail(f"the clock timing run failed, see {work}/clock_arrival.log")

    # Read periods and arrivals, in ps
    scale = None
    unresolved = []
    periods = {}
    registers = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["unit"] and len(fields) == 2:
            scale = float(fields[1]) / 1e-12
        elif fields[:1] == ["clock"] and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[:1] == ["register"] and len(fields) == 5:
            registers.setdefault(fields[1], []).append((float(fields[3]), fields[4], fields[2]))
        elif fields[:1] in (["unmatched"], ["unclocked"]):
            unresolved.append(line)
        else:
            fail(f"cannot read '{line}' in {report}")
    if scale is None or not registers:
        fail(f"{report} holds no unit or no port registers")
    check(not unresolved, f"clock: {len(unresolved)} port registers without a clock arrival {' '.join(unresolved[:3])}")

    # Each port register against the mean of its clock
    for clock, entries in sorted(registers.items()):
        if clock not in periods:
            fail(f"{report} has no period for {clock}")
        period = periods[clock] * scale
        window = min(SKEW_SHARE * period, SKEW_LIMIT_PS)
        arrivals = [arrival * scale for arrival, _, _ in entries]
        mean = sum(arrivals) / len(arrivals)
        worst = max(entries, key=lambda entry: abs(entry[0] * scale - mean))
        deviation = abs(worst[0] * scale - mean)
        print(f"info clock {clock}: {len(entries)} port registers, insertion delay {min(arrivals):.1f} to "
              f"{max(arrivals):.1f} ps, mean {mean:.1f} ps")
        for arrival, name, port in sorted(entries, key=lambda entry: -abs(entry[0] * scale - mean))[:3]:
            print(f"     {port:<16} {name:<48} {arrival * scale:8.1f} ps ({arrival * scale - mean:+.1f})")
        check(deviation <= window, f"clock {clock}: port registers within {deviation:.1f} ps of the mean "
                                   f"(window {window:.1f} ps)")


if __name__ == "__main__":
    sys.exit(main())
