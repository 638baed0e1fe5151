#!/usr/bin/env python3
"""Gate on the routed design's reports."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SCENES = {"slow": "func/SS", "fast": "func/FF", "shift_slow": "shift/SS", "shift_fast": "shift/FF"}
KINDS = {"setup": "setup", "hold": "hold"}
ZERO_FIGURES = ("unconstrained_endpoints", "illegal_macros", "grid_faults_VDD", "grid_faults_VSS", "open_supply_pins", "unrouted_nets",
                "wiring_faults", "router_markers")
UNMATCHED = re.compile(r"(not found|matches nothing|does nothing|no objects? match|unknown (port|pin|cell|net|clock))", re.I)


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def is_pending(keys, design, check, item):
    wanted = f"{design}:{check}:{item}"
    return any(fnmatch.fnmatchcase(wanted, key) or key == f"{design}:{check}" for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", default="route")
    args = parser.parse_args()
    reports = Path(args.reports)
    failures = []

    # Figures that must be zero
    checks_file = reports / f"{args.stage}_checks.txt"
    if not checks_file.exists():
        sys.exit(f"check_route: {checks_file} is missing")
    figures = {}
    setup_lines = []
    for line in checks_file.read_text().splitlines():
        if line.startswith("  "):
            setup_lines.append(line.strip())
            continue
        name, _, value = line.partition(":")
        figures[name.strip()] = value.strip()
    for name in ZERO_FIGURES:
        if name not in figures:
            failures.append(f"{name}: missing from {checks_file.name}")
        elif figures[name] != "0":
            failures.append(f"{name}: {figures[name]}")
        else:
            print(f"check_route: {name} 0")
    if setup_lines:
        print("check_route: unconstrained or unclocked: " + ", ".join(setup_lines[:5]))

    # Constraints that match nothing, from the stage's log
    log = Path(args.log)
    if not log.exists():
        failures.append(f"log {log} is missing")
    else:
        unmatched = [line.strip() for line in log.read_text(errors="replace").splitlines()
                     if ("STA-" in line or "SDC" in line) and UNMATCHED.search(line)]
        if unmatched:
            failures.append(f"{len(unmatched)} constraints match nothing: {unmatched[0]}")
        else:
            print("check_route: every constraint matches")

    # Slack at each corner, unless listed as pending
    summary = reports / f"{args.stage}_summary.txt"
    keys = pending_keys(Path(args.pending))
    pattern = re.compile(r"^(setup|hold) (\w+): worst (\S+) ps, TNS (\S+) ps, (\d+) failing")
    found = 0
    if summary.exists():
        for line in summary.read_text().splitlines():
            match = pattern.match(line)
            if not match:
                continue
            found += 1
            kind, scene, worst, total, failing = match.groups()
            if worst in ("", "None") or float(worst) >= 0:
                print(f"check_route: {kind} {scene} met, worst {worst} ps")
                continue
            item = f"{KINDS[kind]}/{SCENES[scene]}"
            if is_pending(keys, args.design, "slack", item):
                print(f"check_route: {kind} {scene} {worst} ps, pending as slack:{item}")
            else:
                failures.append(f"{kind} {scene}: worst {worst} ps over {failing} endpoints, not in pending")
    if found != 2 * len(SCENES):
        failures.append(f"{summary.name}: {found} of {2 * len(SCENES)} slack lines found")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_route: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
