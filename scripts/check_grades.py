#!/usr/bin/env python3
"""Speed grades differ in the core clock period alone"""
import argparse
import json
import re
import sys

PERIOD_LINE = re.compile(r"^set core_period [0-9.]+$")


def compare_sdc(base, grade):
    """Return the differences of two SDC files other than the core period line."""
    problems = []
    base_lines = open(base).read().splitlines()
    grade_lines = open(grade).read().splitlines()
    if len(base_lines) != len(grade_lines):
        return [f"{grade} has {len(grade_lines)} lines, {base} {len(base_lines)}"]
    periods = 0
    for number, (left, right) in enumerate(zip(base_lines, grade_lines), 1):
        if left == right:
            continue
        if PERIOD_LINE.match(left) and PERIOD_LINE.match(right):
            periods += 1
            continue
        problems.append(f"{grade} line {number} differs: '{right}' against '{left}'")
    return problems


def compare_design(base, grade, period_ns):
    """Return the differences of two design descriptions other than the core clock's period and target."""
    left = json.load(open(base))
    right = json.load(open(grade))
    for clock in right.get("clocks") or []:
        if clock.get("port") == "clk":
            if clock.get("period_ns") != period_ns or clock.get("target_ns") != period_ns:
                return [f"{grade}: clk period {clock.get('period_ns')} ns and target {clock.get('target_ns')} ns, "
                        f"{period_ns} expected"]
            match = [c for c in left.get("clocks") or [] if c.get("port") == "clk"]
            if match:
                clock["period_ns"] = match[0]["period_ns"]
                clock["target_ns"] = match[0]["target_ns"]
    if left != right:
        keys = sorted(key for key in set(left) | set(right) if left.get(key) != right.get(key))
        return [f"{grade} differs from {base} in {', '.join(keys)}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="felloe_eq", help="name of the 1.35 GHz grade")
    parser.add_argument("--grade", default="felloe_eq_1g5", help="name of the other grade")
    parser.add_argument("--period-ns", type=float, default=0.6666, help="the other grade's core period")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--design-base", default="design.json")
    parser.add_argument("--design-grade", default="design_1g5.json")
    args = parser.parse_args()

    problems = []
    for mode in ("func", "shift"):
        base = f"{args.constraints}/{args.base}.{mode}.sdc"
        grade = f"{args.constraints}/{args.grade}.{mode}.sdc"
        print(f"check_grades: {grade} against {base}")
        found = compare_sdc(base, grade)
        problems += found
    grade_period = None
    for line in open(f"{args.constraints}/{args.grade}.func.sdc"):
        if PERIOD_LINE.match(line.strip()):
            grade_period = float(line.split()[2])
    if grade_period is None or abs(grade_period - 1000 * args.period_ns) > 0.05:
        problems.append(f"{args.grade}.func.sdc sets the core period to {grade_period} ps, "
                        f"{1000 * args.period_ns:.1f} expected")
    print(f"check_grades: {args.design_grade} against {args.design_base}")
    problems += compare_design(args.design_base, args.design_grade, args.period_ns)

    for problem in problems:
        print(f"check_grades: {problem}")
    if problems:
        print("check_grades: FAIL")
        sys.exit(1)
    print("check_grades: PASS")


if __name__ == "__main__":
    main()
