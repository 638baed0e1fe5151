#!/usr/bin/env python3
"""Bench runs with the clock-gate and lane probe bound in."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

MODELS = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/AO22x1_ASAP7_75t_R.v", "tb/models/INVx1_ASAP7_75t_R.v",
          "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", default="rtl/files.f", help="RTL file list")
    parser.add_argument("--design", default="design.json", help="design description with the bench runs")
    parser.add_argument("--work", default="build/checks/probe")
    args = parser.parse_args()

    # Read the runs of the sign-off bench
    design = json.loads(Path(args.design).read_text())
    runs = design.get("bench", {}).get("plusargs", [])
    if not runs:
        print(f"run_probe: FAIL no bench runs in {args.design}")
        return 1

    # Build the bench with the probe
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", "4",
               "--top-module", "felloe_eq_tb", "-Mdir", str(work / "obj"), "-o", "felloe_eq_tb",
               "-f", args.files, *MODELS, "tb/felloe_eq_tb.sv", "tb/felloe_eq_probe.sv"]
    print(f"run_probe: building the bench with the probe in {work}")
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"run_probe: FAIL the build stopped, see {work / 'build.log'}")
        return 1

    # Run each test and look for the bench's verdict
    failed = 0
    for run in runs:
        name = run.split()[0].replace("+test=", "")
        log_path = work / f"{name}.log"
        with open(log_path, "w") as log:
            try:
                status = subprocess.run([str(work / "obj" / "felloe_eq_tb"), *run.split(), "+period_ns=0.7407"],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
            except subprocess.TimeoutExpired:
                status = -1
        text = log_path.read_text(errors="replace")
        passed = status == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
        if not passed:
            failed += 1
            lines = [line for line in text.splitlines() if "MISMATCH" in line or "BENCH FAIL" in line]
            print(f"FAIL {name}: exit {status}; {lines[0] if lines else 'no BENCH PASS'}")
        else:
            print(f"ok   {name}")
    print(f"run_probe: {len(runs) - failed} of {len(runs)} runs passed with the probe")
    print("run_probe: PASS" if failed == 0 else "run_probe: FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
