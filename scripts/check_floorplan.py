#!/usr/bin/env python3
"""Floorplan and scan check of the placed felloe_eq."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_WIDTH = 16.72
MACRO_HEIGHT = {"fakeram_256x128": 84.0, "fakeram_256x64": 42.0}
failures = []


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^set (\w+) (\S+)\s*$", line.strip())
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    # Components
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for entry in section.split(";")[1:]:
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            components[unescape(name)] = (master, int(x) / design["units"], int(y) / design["units"], orient)
        elif entry.strip():
            master = entry.split()[2] if len(entry.split()) > 2 else "?"
            components[unescape(entry.split()[1])] = (master, None, None, None)
    design["components"] = components

    # Pins
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for entry in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place:
            pins[unescape(name.group(1))] = (layer.group(1), int(place.group(1)) / design["units"],
                                             int(place.group(2)) / design["units"])
    design["pins"] = pins

    # Nets, as driver and loads
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for entry in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        terms = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        nets[unescape(name.group(1))] = terms
    design["nets"] = nets

    # Blockages
    design["blockages"] = []
    if "\nBLOCKAGES" in text:
        section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for found in re.finditer(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            box = [int(value) / design["units"] for value in found.groups()[1:]]
            design["blockages"].append((found.group(1).strip(), box))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--floorplan", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    figures = json.load(open(args.floorplan))
    design = read_def(args.def_file)
    components = design["components"]
    die_left, die_bottom, die_right, die_top = design["die"]
    width = die_right - die_left
    height = die_top - die_bottom
    margin = float(settings["core_margin"])
    core_left, core_bottom = die_left + margin, die_bottom + margin
    core_right, core_top = die_right - margin, die_top - margin
    print(f"check_floorplan: die {width:.3f} x {height:.3f} um, {len(components)} instances")

    # Outline and utilization
    check(width > height, "outline: long side west to east")
    aspect_ok = abs(width / height - float(settings["aspect"])) <= 0.03 or figures["core_width_um"] <= figures["macro_row_um"] + 0.1
    check(aspect_ok, f"outline: aspect {width / height:.3f}, target {settings['aspect']} unless widened to the macro row")
    # The outline is fixed, so the starting utilization follows the RTL freeze netlist of the speed grade.
    start = figures["utilization"]
    bound = figures["freeze_utilization"]
    check(abs(start - bound) <= 0.01,
          f"utilization: starting {100 * start:.1f}% against {100 * bound:.1f}% for the freeze netlist")

    # Macros in one row along the south edge, in data-flow order
    macros = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
    check(len(macros) == 16, f"macros: {len(macros)} of 16 found")

    def order_key(name):
        for rank, kind in enumerate(("raw", "ctx", "dec")):
            found = re.search(kind + r"(\d+)", name)
            if found:
                return (rank, int(found.group(1)))
        return (9, 0)

    ordered = sorted(macros, key=order_key)
    columns = []
    for name in ordered:
        master, x, y, orient = macros[name]
        if columns and abs(columns[-1][0] - x) < 0.01:
            columns[-1][1].append((name, y, orient))
        else:
            columns.append((x, [(name, y, orient)]))
    check(len(columns) == 12, f"macros: {len(columns)} columns of 12")
    xs = [column[0] for column in columns]
    check(xs == sorted(xs), "macros: raw, context and decision columns from west to east in slot order")
    check(all(abs(column[1][0][1] - core_bottom) < 0.01 for column in columns), "macros: every column starts on the core's south edge")
    for index, (x, members) in enumerate(columns):
        wanted = "FN" if index % 2 == 0 else "N"
        check(all(member[2] == wanted for member in members),
              f"macros: column {index} ({members[0][0]}) orientation {members[0][2]}, pins toward its channel")

    # Keep-outs between the columns
    channel = float(settings["macro_channel"])
    joint = float(settings["macro_joint"])
    end = float(settings["macro_end_halo"])
    widths = []
    for index in range(len(columns) - 1):
        gap = columns[index + 1][0] - columns[index][0] - MACRO_WIDTH
        if index % 2 == 0:
            check(gap >= channel - 0.01, f"keep-out: channel {index // 2} is {gap:.3f} um, at least {channel} um wanted")
            widths.append(gap)
        else:
            check(0.0 <= gap <= 2.0 + 0.01 and abs(gap - joint) < 0.06, f"keep-out: joint after column {index} is {gap:.3f} um")
    check(widths and max(widths) - min(widths) < 0.06, "keep-out: the six channels are equal")
    west_end = columns[0][0] - core_left
    east_end = core_right - columns[-1][0] - MACRO_WIDTH
    check(end - 0.01 <= west_end <= end + 1.0 and end - 0.01 <= east_end <= end + 1.0,
          f"keep-out: ends {west_end:.3f} and {east_end:.3f} um, {end} um wanted")

    # No logic in the joints, the ends or the strip above each column
    # Each column's strip starts at its own top, since the single macros are lower than the stacked pairs.
    halo = float(settings["macro_top_halo"])
    tops = []
    for x, members in columns:
        tops.append(max(y + MACRO_HEIGHT[macros[name][0]] for name, y, _ in members))
    keepouts = [(core_left, core_bottom, columns[0][0], tops[0]),
                (columns[-1][0] + MACRO_WIDTH, core_bottom, core_right, tops[-1])]
    for (x, _), top in zip(columns, tops):
        keepouts.append((x, top, x + MACRO_WIDTH, top + halo))
    for index in range(1, len(columns) - 1, 2):
        keepouts.append((columns[index][0] + MACRO_WIDTH, core_bottom, columns[index + 1][0],
                         max(tops[index], tops[index + 1])))
    intruders = [name for name, (master, x, y, _) in components.items()
                 if x is not None and not master.startswith(("fakeram", "TAPCELL"))
                 and any(left - 1e-3 <= x < right - 1e-3 and bottom - 1e-3 <= y < top - 1e-3
                         for left, bottom, right, top in keepouts)]
    check(not intruders, f"keep-out: {len(intruders)} cells in the joints, the ends and the strips above the macros"
          + (f", such as {intruders[0]}" if intruders else ""))
    channels = [box for kind, box in design["blockages"] if kind.startswith("+ SOFT")]
    check(len(channels) == 6, f"keep-out: {len(channels)} soft blockages over the 6 channels")

    # Pins on their edges, pass-through bits level across the block
    pins = design["pins"]
    order = list(csv.DictReader(line for line in open(args.pins) if not line.startswith("#")))
    misplaced = []
    for row in order:
        if row["pin"] not in pins:
            misplaced.append(row["pin"])
            continue
        layer, x, y = pins[row["pin"]]
        edge = row["edge"]
        offset = float(row["offset_um"])
        if edge == "west":
            good = x < die_left + 1 and layer == settings["pin_layer_side"] and abs(die_top - offset - y) < 0.05
        elif edge == "east":
            good = x > die_right - 1 and layer == settings["pin_layer_side"] and abs(die_top - offset - y) < 0.05
        else:
            good = y > die_top - 1 and layer == settings["pin_layer_north"] and abs(width / 2 + offset - x) < 0.05
        if not good:
            misplaced.append(row["pin"])
    check(not misplaced, f"pins: {len(order) - len(misplaced)} of {len(order)} on their edge, layer and offset"
          + (f"; first wrong {misplaced[0]}" if misplaced else ""))
    uneven = [name for name in pins if name.startswith("pt_in_")
              and abs(pins[name][2] - pins.get(name.replace("pt_in_", "pt_out_"), (0, 0, -1))[2]) > 1e-6]
    check(not uneven, f"pins: pass-through bits leave at the height they enter ({len(uneven)} differ)")
    band_top = min(pins[name][2] for name in pins if name.startswith("pt_"))
    others = [pins[name][2] for name in pins if name.startswith(("bp_", "dec_", "cd_"))]
    check(others and max(others) < band_top, "pins: the pass-through band lies above every other side pin")

    # Routing layers
    check(settings["min_signal_layer"] == "M2" and settings["max_signal_layer"] == "M7",
          f"layers: signals on {settings['min_signal_layer']} to {settings['max_signal_layer']}")
    supply_layers = {pins[name][0] for name in pins if name in ("VDD", "VSS")}
    check(supply_layers == {"M9"}, f"layers: supply pins on {sorted(supply_layers)}")
    signal_layers = {pins[name][0] for name in pins if name not in ("VDD", "VSS")}
    check(signal_layers <= {"M4", "M5", "M6", "M7"}, f"layers: signal pins on {sorted(signal_layers)}")

    # Scan chains, traced through the nets
    driver_of = {}
    loads_of = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver_of[net] = (inst, pin)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst != "PIN" and pin not in OUTPUT_PINS:
                loads_of[net].append((inst, pin))
            if inst == "PIN":
                net_of[("PIN", pin)] = net

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if any(term == ("PIN", "clk") for term in design["nets"][net]):
                return "clk"
            if any(term == ("PIN", "pclk") for term in design["nets"][net]):
                return "pclk"
            driver = driver_of.get(net)
            if driver is None:
                return None
            pin = "CLK" if components[driver[0]][0].startswith("ICG") else "A"
            net = net_of.get((driver[0], pin))
        return None

    def sinks(net, depth=0):
        found = []
        for inst, pin in loads_of.get(net, []):
            if components[inst][0].startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A" and depth < 32:
                found += sinks(net_of.get((inst, "Y")), depth + 1)
            else:
                found.append((inst, pin))
        for term in design["nets"].get(net, []):
            if term[0] == "PIN":
                found.append(term)
        return found

    spare_prefix = settings["spare_prefix"]
    spares = {name for name in components if name.startswith(spare_prefix)}
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDFH") and name not in spares}
    plain_flops = {name for name, value in components.items() if value[0].startswith(("DFFHQN", "DFFASR"))}
    seen = set()
    chains = int(settings["scan_chains"])
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            step = [inst for inst, pin in sinks(net) if pin == "SI"]
            if len(step) != 1:
                break
            members.append(step[0])
            net = net_of.get((step[0], "QN"))
        ends_on_port = net is not None and ("PIN", f"scan_out[{chain}]") in sinks(net)
        clocks = {clock_of(inst) for inst in members}
        wanted = "pclk" if chain == int(settings["pclk_chain"]) else "clk"
        check(members and ends_on_port and clocks == {wanted},
              f"scan: chain {chain}, {len(members)} flops on {sorted(str(clock) for clock in clocks)}, "
              f"{'ends' if ends_on_port else 'does not end'} at scan_out[{chain}]")
        if members:
            last = members[-1]
            source = driver_of.get(net_of.get((last, "D")))
            foreign = source is not None and source[0] in scan_flops | plain_flops and clock_of(source[0]) != clock_of(last)
            check(not foreign, f"scan: chain {chain} does not end on a synchronizer's first stage")
        seen.update(members)
    check(seen == scan_flops, f"scan: {len(seen)} of {len(scan_flops)} scan flops on a chain")
    resets = [name for name, value in components.items() if value[0].startswith("DFFASR")]
    check(len(resets) >= 4 and not (set(resets) & scan_flops), f"scan: {len(resets)} reset synchronizer flops kept plain")
    stitched_plain = [name for name in plain_flops if (name, "SI") in net_of]
    check(not stitched_plain, "scan: no plain flop is stitched")

    # Enable on a buffer tree
    enable_loads = loads_of.get(net_of.get(("PIN", "scan_en")), [])
    check(len(enable_loads) <= 64, f"scan: scan_en drives {len(enable_loads)} pins at the port, behind which buffers fan out")
    tree_ok = True
    for flop in scan_flops:
        net = net_of.get((flop, "SE"))
        for _ in range(32):
            if net is None or ("PIN", "scan_en") in design["nets"].get(net, []):
                break
            driver = driver_of.get(net)
            net = net_of.get((driver[0], "A")) if driver else None
        if net is None:
            tree_ok = False
            break
    check(tree_ok, "scan: every SE pin is reached from scan_en through buffers")

    # Spare cells, each group with its own tie cell
    ties = {name for name in spares if components[name][0].startswith(settings["spare_tie"])}
    gates = spares - ties
    expected = int(settings["spare_count"])
    unplaced = [name for name in spares if components[name][1] is None]
    check(len(gates) == expected and ties and not unplaced,
          f"spare: {len(gates)} spare cells and {len(ties)} tie cells placed, {expected} spare cells expected"
          + (f"; {unplaced[0]} unplaced" if unplaced else ""))
    stitched_spares = sorted(spares & seen)
    check(not stitched_spares, f"spare: no spare flop on a scan chain ({len(stitched_spares)} found)")

    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
