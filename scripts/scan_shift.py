#!/usr/bin/env python3
"""Scan shift simulation of the placed or routed felloe_eq."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "count": int(header.group(3)), "members": []})
        elif line.startswith("  ") and chains:
            chains[-1]["members"].append(plain(line))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        fail(f"{path} lists no chain")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"{path}: chain {chain['index']} found where chain {position} was expected")
        if chain["count"] != len(chain["members"]) or not chain["members"]:
            fail(f"{path}: chain {position} declares {chain['count']} flops and lists {len(chain['members'])}")
    return chains


def read_netlist(path):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+felloe_eq\b[^;]*;(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} holds no module felloe_eq")
    instances = {}
    loads = defaultdict(list)
    aliases = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|module)\b", statement):
            continue
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            fail(f"{path}: cannot read '{statement[:80]}'")
        master, name, connections = cell.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = plain(net)
        name = plain(name)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    for target, source in aliases.items():
        loads[source].append(("assign", target))
    return instances, loads


def find_path(net, target, instances, loads, depth=0):
    """Inversions from net to the target load pin or port net, through repeaters only, or None."""
    if net == target:
        return 0
    if depth > 12:
        return None
    for name, pin in loads.get(net, []):
        if (name, pin) == target:
            return 0
        if name == "assign":
            found = find_path(pin, target, instances, loads, depth + 1)
        elif REPEATERS.match(instances[name][0]) and pin == "A":
            found = find_path(instances[name][1].get("Y", ""), target, instances, loads, depth + 1)
            if found is not None and INVERTERS.match(instances[name][0]):
                found += 1
        else:
            continue
        if found is not None:
            return found
    return None


def trace(chain, instances, loads):
    """Inversions along the chain between its ports, or an error message."""
    inversions = 0
    net = f"scan_in[{chain['index']}]"
    for member in chain["members"]:
        if member not in instances:
            return None, f"{member} is not in the netlist"
        found = find_path(net, (member, "SI"), instances, loads)
        if found is None:
            return None, f"no path from {net} to {member}/SI"
        inversions += found + 1
        net = instances[member][1].get("QN", "")
    port = f"scan_out[{chain['index']}]"
    found = find_path(net, port, instances, loads)
    if found is None:
        return None, f"no path from {net} to {port}"
    return inversions + found, ""


def main():
    root = Path(__file__).resolve().parent.parent
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/felloe_eq/place.def")
    parser.add_argument("--netlist", help="a netlist to take instead of writing one from the DEF")
    parser.add_argument("--chains", default="build/felloe_eq/scan_chains.txt")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7"))
    args = parser.parse_args()
    os.chdir(root)

    if not args.netlist and not shutil.which("openroad"):
        fail("openroad is not on PATH")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Write the netlist from the layout
    if args.netlist:
        netlist = Path(args.netlist)
    else:
        if not Path(args.def_file).is_file():
            fail(f"no DEF {args.def_file}")
        netlist = work / "layout.v"
        print(f"scan_shift: writing {netlist} from {args.def_file}")
        environment = dict(os.environ, PLATFORM_DIR=args.platform, BUILD_DIR=str(work),
                           NETLIST_DEF=args.def_file, NETLIST_FILE=str(netlist))
        with open(work / "write_netlist.log", "w") as log:
            status = subprocess.run(["openroad", "-exit", "-no_init", "scripts/write_netlist.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not netlist.is_file():
            fail(f"writing the netlist failed, see {work}/write_netlist.log")
    if not netlist.is_file():
        fail(f"no netlist {netlist}")

    # Read the chains and trace them in the netlist
    chains = read_chains(args.chains)
    print(f"scan_shift: {len(chains)} chains, {sum(chain['count'] for chain in chains)} flops in {args.chains}")
    instances, loads = read_netlist(netlist)
    print(f"scan_shift: {len(instances)} instances in {netlist}")
    structure_errors = {}
    with open(work / "chains.txt", "w") as listing:
        for chain in chains:
            inversions, error = trace(chain, instances, loads)
            if error:
                structure_errors[chain["index"]] = error
                inversions = chain["count"]
            chain["parity"] = inversions % 2
            listing.write(f"{chain['count']} {chain['parity']}\n")

    # The kit's models are one flavor, so every cell takes its RVT twin
    flat = work / "netlist_rvt.v"
    flat.write_text(re.sub(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", netlist.read_text(), flags=re.M))
    models = sorted(Path(args.platform, "verilog", "stdcell").glob("asap7sc7p5t_*.v"))
    if not models:
        fail(f"no cell models in {args.platform}/verilog/stdcell")
    models.append(Path(args.platform, "verilog", "stdcell", "empty.v"))
    sources = [str(path) for path in models] + ["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v",
                                                 str(flat), "tb/scan_shift_tb.sv"]
    for source in sources:
        if not Path(source).is_file():
            fail(f"missing {source}")

    # Compile and shift in the simulator
    print(f"scan_shift: simulating {len(sources)} files")
    output = []
    command = ["bash", "tools/scan_sim.sh", f"{work}/chains.txt", str(len(chains))] + sources
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        for line in process.stdout:
            output.append(line.rstrip())
            if line.startswith("scan:") and "cycles shifted" in line:
                print(f"scan_shift: {line[6:].strip()}")
        status = process.wait()
    (work / "simulate.log").write_text("\n".join(output) + "\n")
    if status != 0:
        print("\n".join(output[-10:]))
        fail(f"the simulator exited with {status}, see {work}/simulate.log")

    # Judge each chain
    results = {}
    for line in output:
        found = re.match(r"^scan: chain (\d+) length (\d+) parity (\d) (PASS|FAIL)", line)
        if found:
            results[int(found.group(1))] = found.group(4)
    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'parity':>6}  result")
    failed = 0
    for chain in chains:
        index = chain["index"]
        verdict = results.get(index, "not reported")
        if index in structure_errors:
            verdict = f"{verdict}, {structure_errors[index]}"
        if not verdict.startswith("PASS") or index in structure_errors:
            failed += 1
        print(f"{index:>5} {chain['clock']:>5} {chain['count']:>6} {chain['parity']:>6}  {verdict}")
    if "SCAN PASS" not in output and failed == 0:
        failed = 1
        print("scan_shift: the simulation gave no verdict")
    print(f"scan_shift: {'PASS' if failed == 0 else 'FAIL'} ({len(chains) - failed} of {len(chains)} chains)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
