#!/usr/bin/env python3
"""Scan chain file of the felloe_eq views."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_shift import read_chains, read_netlist, trace  # noqa: E402


def fail(message):
    print(f"views_scan: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Trace each listed chain through the netlist between its ports
    chains = read_chains(args.chains)
    instances, loads = read_netlist(args.netlist)
    print(f"views_scan: {len(chains)} chains in {args.chains}, {len(instances)} instances in {args.netlist}")
    lines = ["# felloe_eq scan chains, traced in the netlist from scan_in over each flop's SI and QN to scan_out; "
             "shift with test_mode and scan_en at 1",
             "chain,clock,length,scan_in,scan_out,inverted"]
    for chain in chains:
        inversions, error = trace(chain, instances, loads)
        if error:
            fail(f"chain {chain['index']}: {error}")
        index = chain["index"]
        lines.append(f"{index},{chain['clock']},{chain['count']},scan_in[{index}],scan_out[{index}],"
                     f"{'yes' if inversions % 2 else 'no'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    clocks = sorted({chain["clock"] for chain in chains})
    print(f"views_scan: {len(chains)} chains written to {args.out}: "
          + ", ".join(f"{sum(1 for chain in chains if chain['clock'] == clock)} on {clock}" for clock in clocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
