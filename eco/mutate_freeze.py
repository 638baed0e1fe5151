#!/usr/bin/env python3
"""Mutants of the FREEZE lines"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCH = "eco/freeze.patch"
SOURCE = "build/felloe_eq_eco/src"
WORK = "build/freeze_mutants"
MODELS = ["ICGx1_ASAP7_75t_R.v", "AO22x1_ASAP7_75t_R.v", "INVx1_ASAP7_75t_R.v",
          "fakeram_256x128.v", "fakeram_256x64.v"]

# Survivors that no port can show, by file, statement and kind
# A survivor counts against the check unless it is listed here with its reason.
KNOWN_SURVIVORS = {
    ("eq_apb.sv", "core_freeze <= 1'b0;", "invert"):
        "core_freeze comes out of rst_n at 1, but bp_ready and cd_ready stay low until the APB side has "
        "sent CTRL again, and the edge that sets core_ctrl_ready also loads core_freeze, so no claim "
        "can take the reset value",
    ("eq_ctx.sv", "if (!rst_n) begin", "stuck0"):
        "without its reset updates_pending follows the slot states, which rst_n clears at its first edge, "
        "so the bit falls one clk cycle later than it should, inside a core reset that lasts several edges "
        "and is seen through a pclk synchronizer",
}

DECLARATION = re.compile(r"^(input|output|inout|logic|wire|reg|bit|localparam|parameter|typedef|genvar|integer)\b")
ASSIGNMENT = re.compile(r"^(?:assign\s+)?([A-Za-z_]\w*(?:\[[^\]]*\])*)\s*(<=|=)\s*(.+?)\s*;$")
CONDITION = re.compile(r"^(?:end\s+)?(?:else\s+)?if\s*\(")
WIDTH = re.compile(r"\b(?:logic|wire|reg|bit)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*[,;)]?")
LITERAL = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+")
OPERATORS = ("&&", "||", "==", "!=", "<=", ">=", "<<", ">>")
LOGICAL_NEIGHBOURS = {None, "(", ")", "&&", "||", "&", "|", "^", "?", ":"}


class Mutant:
    def __init__(self, file, line, kind, original, changed):
        self.file = file
        self.line = line
        self.kind = kind
        self.original = original
        self.changed = changed
        self.name = f"{file}:{line}:{kind}" if file else "unmutated"
        self.folder = re.sub(r"[^\w-]", "_", self.name)
        self.result = None
        self.first_run = ""
        self.failed_runs = 0
        self.message = ""
        self.reason = ""

    def statement(self):
        return " ".join(self.original.split("//")[0].split())


def added_lines(patch):
    """(file, new line number, text) of every line the patch adds to rtl/*.sv"""
    found = []
    file = None
    number = 0
    for text in patch.read_text().splitlines():
        if text.startswith("+++ "):
            path = text[4:].split("\t")[0].split("/", 1)[-1]
            file = Path(path).name if re.fullmatch(r"rtl/[^/]+\.sv", path) else None
        elif text.startswith("@@"):
            number = int(re.match(r"@@ -\S+ \+(\d+)", text).group(1))
        elif text.startswith("--- ") or text.startswith("diff "):
            continue
        elif text.startswith("+"):
            if file:
                found.append((file, number, text[1:]))
            number += 1
        elif text.startswith(" "):
            number += 1
    return found


def tokens(expression):
    """Operands and operators of an expression, with their spans"""
    result = []
    position = 0
    while position < len(expression):
        if expression[position].isspace():
            position += 1
            continue
        literal = LITERAL.match(expression, position)
        name = re.compile(r"[A-Za-z_]\w*").match(expression, position)
        if literal:
            result.append(("literal", literal.group(0), position, literal.end()))
            position = literal.end()
        elif name:
            end = name.end()

            # take the selects with the name
            while end < len(expression) and expression[end] == "[":
                depth = 0
                for index in range(end, len(expression)):
                    depth += {"[": 1, "]": -1}.get(expression[index], 0)
                    if depth == 0:
                        end = index + 1
                        break
            result.append(("name", expression[position:end], position, end))
            position = end
        else:
            operator = next((o for o in OPERATORS if expression.startswith(o, position)), expression[position])
            result.append(("operator", operator, position, position + len(operator)))
            position += len(operator)
    return result


def widths(text):
    """Declared widths of the signals of one RTL file"""
    found = {}
    for line in text.splitlines():
        code = line.split("//")[0].strip()
        if DECLARATION.match(code):
            match = WIDTH.search(code)
            if match:
                high, low, name = match.groups()
                found[name] = abs(int(high) - int(low)) + 1 if high else 1
    return found


def width_of(operand, declared):
    base = re.match(r"\w+", operand).group(0)
    selects = re.findall(r"\[([^\]]*)\]", operand)
    if selects and ":" not in selects[-1] and declared.get(base, 1) > 1:
        return 1
    if selects:
        return None
    return declared.get(base)


def invert_whole(expression, width):
    parts = tokens(expression)
    if len(parts) == 1 and parts[0][0] == "literal" and width == 1:
        return "1'b0" if expression.strip() in ("1'b1", "1") else "1'b1"
    if len(parts) == 1 and parts[0][0] == "name":
        return ("!" if width == 1 else "~") + expression.strip()
    if len(parts) == 2 and parts[0][1] in ("!", "~") and parts[1][0] == "name":
        return parts[1][1]
    return ("!" if width == 1 else "~") + f"({expression.strip()})"


def signal_inversions(expression, declared):
    """Each signal that is an operand of a logical or bitwise operator, inverted"""
    parts = tokens(expression)
    found = []
    for index, (kind, text, start, end) in enumerate(parts):
        if kind != "name" or text.isupper() or re.match(r"\w+", text).group(0).isupper():
            continue
        unary = index > 0 and parts[index - 1][1] in ("!", "~")
        before = parts[index - 2][1] if unary and index > 1 else (parts[index - 1][1] if index > 0 and not unary else None)
        after = parts[index + 1][1] if index + 1 < len(parts) else None
        if before not in LOGICAL_NEIGHBOURS or after not in LOGICAL_NEIGHBOURS:
            continue
        if unary:
            changed = expression[:parts[index - 1][2]] + text + expression[end:]
        else:
            sign = "!" if width_of(text, declared) == 1 else "~"
            changed = expression[:start] + sign + text + expression[end:]
        found.append((re.match(r"\w+", text).group(0), changed))
    return found


def statement_span(code):
    """Kind, target width source and the span of the expression a mutant may change"""
    if DECLARATION.match(code) or code.startswith("."):
        return None
    if CONDITION.match(code):
        opening = code.index("(")
        depth = 0
        for index in range(opening, len(code)):
            depth += {"(": 1, ")": -1}.get(code[index], 0)
            if depth == 0:
                return "condition", None, opening + 1, index
        return None
    match = ASSIGNMENT.match(code)
    if match:
        return "assignment", match.group(1), match.start(3), match.end(3)
    return None


def mutants_of(file, number, text, declared):
    code = text.split("//")[0].rstrip()
    indent = len(code) - len(code.lstrip())
    span = statement_span(code.strip())
    if span is None:
        return []
    kind, target, start, end = span
    start += indent
    end += indent
    expression = code[start:end]
    width = 1 if kind == "condition" else width_of(target, declared)

    # list the changes in a fixed order
    changes = [("invert", invert_whole(expression, width))]
    if width == 1:
        changes += [("stuck0", "1'b0"), ("stuck1", "1'b1")]
    changes += [(f"invert-{name}", changed) for name, changed in signal_inversions(expression, declared)]

    # drop the ones that repeat the line or an earlier mutant
    found = []
    seen = {expression.strip()}
    for name, changed in changes:
        if changed.strip() in seen:
            continue
        seen.add(changed.strip())
        found.append(Mutant(file, number, name, text, text[:start] + changed + text[end:]))
    return found


def bench_runs(source):
    design = json.loads((source / "design.json").read_text())
    period = next((c["period_ns"] for c in design.get("clocks", []) if c.get("port") == "clk"), None)
    return design["bench"]["plusargs"], period


def run_label(plusargs):
    return plusargs.split()[0].replace("+test=", "")


def verdict(status, output):
    lines = output.splitlines()
    bench = [line for line in lines if not line.startswith("- ")]
    if status == 0 and bench and bench[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output:
        return None
    failures = [line for line in lines if "BENCH FAIL" in line or "MISMATCH" in line or line.startswith("%")]
    return failures[0].strip() if failures else f"exit {status}, no BENCH PASS"


def check(mutant, source, work, runs, period, timeout):
    """Build the bench on the mutated RTL and run every run"""
    folder = work / mutant.folder
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source / "rtl", folder / "rtl")

    # apply the one-line change
    if mutant.file:
        path = folder / "rtl" / mutant.file
        lines = path.read_text().split("\n")
        if lines[mutant.line - 1] != mutant.original:
            raise RuntimeError(f"{mutant.name}: line does not match the patch")
        lines[mutant.line - 1] = mutant.changed
        path.write_text("\n".join(lines))

    # point the file list at the scratch RTL
    names = [Path(line.strip()).name for line in (source / "rtl" / "files.f").read_text().splitlines() if line.strip()]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{folder / 'rtl' / name}\n" for name in names))

    # build the bench on one core
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", "1",
               "--top-module", "felloe_eq_tb", "-Mdir", str(folder / "obj"), "-o", "felloe_eq_tb",
               "-f", str(file_list), *[str(source / "tb" / "models" / model) for model in MODELS],
               str(source / "tb" / "felloe_eq_tb.sv")]
    with open(folder / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0:
        mutant.result = "no build"
        errors = [line for line in (folder / "build.log").read_text(errors="replace").splitlines()
                  if line.startswith("%Error")]
        mutant.message = errors[0] if errors else f"verilator exit {status}"
        (work / "logs").mkdir(exist_ok=True)
        shutil.copy(folder / "build.log", work / "logs" / f"{mutant.folder}.build.log")
        shutil.rmtree(folder)
        return mutant

    # run the bench runs in order
    mutant.failures = []
    for plusargs in runs:
        arguments = [str(folder / "obj" / "felloe_eq_tb"), *plusargs.split()]
        if period is not None:
            arguments.append(f"+period_ns={period}")
        try:
            done = subprocess.run(arguments, capture_output=True, text=True, errors="replace", cwd=ROOT,
                                  timeout=timeout)
            failure = verdict(done.returncode, done.stdout + done.stderr)
        except subprocess.TimeoutExpired:
            failure = f"no verdict within {timeout} s"
        if failure:
            mutant.failures.append((run_label(plusargs), failure))
    mutant.failed_runs = len(mutant.failures)
    if mutant.failures:
        mutant.result = "caught"
        mutant.first_run, mutant.message = mutant.failures[0]
    else:
        mutant.result = "survived"
    shutil.rmtree(folder)
    return mutant


def write_report(path, mutants, runs, elapsed, counts):
    rows = [("Mutant", "Result", "First failing run", "Runs failed", "Changed line or note")]
    for mutant in mutants:
        if mutant.result == "caught":
            note = mutant.changed.strip()
        elif mutant.result == "survived":
            note = mutant.changed.strip() + (f"  [listed: {mutant.reason}]" if mutant.reason else "  [not listed]")
        else:
            note = mutant.message
        rows.append((mutant.name, mutant.result, mutant.first_run or "-",
                     f"{mutant.failed_runs} of {len(runs)}" if mutant.result != "no build" else "-", note))
    sizes = [max(len(row[column]) for row in rows) for column in range(4)]
    text = [f"Mutants of the FREEZE lines, {len(runs)} bench runs each", ""]
    for row in rows:
        text.append("  ".join(cell.ljust(size) for cell, size in zip(row, sizes)) + "  " + row[4])
    text += ["", "First message of each caught mutant", ""]
    text += [f"{m.name}: {m.message}" for m in mutants if m.result == "caught"]
    text += ["", summary(counts, elapsed)]
    path.write_text("\n".join(text) + "\n")


def summary(counts, elapsed):
    return (f"mutate_freeze: {counts['total']} mutants, {counts['caught']} caught, {counts['survived']} survived "
            f"({counts['listed']} listed), {counts['no build']} no build, {elapsed / 60:.1f} min")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-j", "--jobs", type=int, default=4, help="mutants built and run at a time")
    parser.add_argument("--only", action="append", default=[], help="run this mutant alone (repeatable)")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    parser.add_argument("--source", default=SOURCE, help="built patched copy")
    parser.add_argument("--timeout", type=int, default=60, help="seconds allowed for one bench run")
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    source = Path(args.source)
    work = Path(WORK)

    # collect the logic lines of the patch
    mutants = []
    skipped = 0
    for file, number, text in added_lines(Path(PATCH)):
        copy = (source / "rtl" / file).read_text().split("\n")
        if copy[number - 1] != text:
            print(f"mutate_freeze: FAIL {file}:{number} of the copy differs from the patch")
            return 1
        found = mutants_of(file, number, text, widths("\n".join(copy)))
        if found:
            print(f"  {file}:{number}  {len(found)} mutants  {text.strip()}")
        else:
            skipped += 1
        mutants += found
    print(f"mutate_freeze: {len(mutants)} mutants on {len({(m.file, m.line) for m in mutants})} lines, "
          f"{skipped} added lines hold no logic")
    if args.only:
        unknown = [name for name in args.only if name not in {m.name for m in mutants}]
        if unknown:
            print(f"mutate_freeze: FAIL no mutant named {', '.join(unknown)}")
            return 1
        mutants = [m for m in mutants if m.name in args.only]
    if args.list:
        for mutant in mutants:
            print(f"{mutant.name}\t{mutant.changed.strip()}")
        return 0

    # run the unmutated copy first
    runs, period = bench_runs(source)
    work.mkdir(parents=True, exist_ok=True)
    print(f"mutate_freeze: checking the unmutated copy with {len(runs)} runs")
    base = check(Mutant(None, 0, "", "", ""), source, work, runs, period, args.timeout)
    if base.result != "survived":
        for label, failure in getattr(base, "failures", []) or [("build", base.message)]:
            print(f"  FAIL {label}: {failure}")
        print("mutate_freeze: FAIL the unmutated copy does not pass its own bench")
        return 1
    print(f"mutate_freeze: unmutated copy passes all {len(runs)} runs")

    # build and run the mutants
    lock = threading.Lock()
    finished = []

    def one(mutant):
        check(mutant, source, work, runs, period, args.timeout)
        key = (mutant.file, mutant.statement(), mutant.kind)
        mutant.reason = KNOWN_SURVIVORS.get(key, "") if mutant.result == "survived" else ""
        with lock:
            finished.append(mutant)
            if mutant.result == "caught":
                state = f"caught by {mutant.first_run} ({mutant.failed_runs} of {len(runs)} runs failed)"
            elif mutant.result == "survived":
                state = "SURVIVED" + (" (listed)" if mutant.reason else "")
            else:
                state = f"NO BUILD {mutant.message}"
            print(f"[{len(finished)}/{len(mutants)}] {mutant.name} {state}", flush=True)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        list(pool.map(one, mutants))

    # write the table
    counts = {"total": len(mutants),
              "caught": sum(m.result == "caught" for m in mutants),
              "survived": sum(m.result == "survived" for m in mutants),
              "listed": sum(m.result == "survived" and bool(m.reason) for m in mutants),
              "no build": sum(m.result == "no build" for m in mutants)}
    elapsed = time.time() - started
    write_report(work / "report.txt", mutants, runs, elapsed, counts)
    for mutant in mutants:
        if mutant.result == "survived":
            print(f"  survived {mutant.name}: {mutant.changed.strip()}" + ("" if mutant.reason else "  (not listed)"))
    print(f"mutate_freeze: table in {work / 'report.txt'}")
    print(summary(counts, elapsed))

    # fail on an unlisted survivor or a mutant that did not build
    unlisted = counts["survived"] - counts["listed"]
    if unlisted or counts["no build"]:
        print(f"mutate_freeze: FAIL {unlisted} unlisted survivors, {counts['no build']} mutants did not build")
        return 1
    print("mutate_freeze: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
