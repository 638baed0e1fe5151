#!/usr/bin/env bash
# Negative tests of the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

placed_def=${PLACED_DEF:-build/felloe_eq/place.def}
chain_list=${CHAIN_LIST:-build/felloe_eq/scan_chains.txt}
work=${SELFTEST_DIR:-build/checks/selftest}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"

passed=0
failed=0
failures=()

# Run one check, expecting pass or fail, and the pattern in its output
expect() {
    local name=$1 outcome=$2 pattern=$3
    shift 3
    echo "=== ${name}: expecting ${outcome}"
    local status=0
    "$@" > "$work/${name}.log" 2>&1 || status=$?
    local seen=fail
    [ "$status" -eq 0 ] && seen=pass
    if [ "$seen" = "$outcome" ] && grep -qE -- "$pattern" "$work/${name}.log"; then
        passed=$((passed + 1))
        echo "=== ${name}: ok (exit ${status})"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -5 "$work/${name}.log"
        echo "=== ${name}: WRONG (exit ${status}, wanted ${outcome} with '${pattern}')"
    fi
}

# Record a test that could not be set up
broken() {
    failed=$((failed + 1))
    failures+=("$1")
    echo "=== $1: not run, $2"
}

for input in "$placed_def" "$chain_list" flow/pin_order.csv rtl/files.f rtl/eq_passthru.sv; do
    [ -f "$input" ] || { echo "selftest: missing $input"; echo "0 passed, 1 failed"; exit 1; }
done

# Pin order: one pass-through pin moved by a track
python3 - "$placed_def" "$work/pin_moved.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
entry = re.search(r"- pt_out_data\[5\] .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.S)
moved = str(int(entry.group(2)) + 48)
open(sys.argv[2], "w").write(text[:entry.start(2)] + moved + text[entry.end(2):])
EOF
expect pin_moved fail "pt_out_data\[5\] at y" python3 scripts/check_pin_order.py --def "$work/pin_moved.def"

# Pin order: two west rows of the order file swapped
python3 - flow/pin_order.csv "$work/pin_order_swapped.csv" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines(keepends=True)
first = next(i for i, line in enumerate(lines) if line.startswith("pt_in_data[3],"))
second = next(i for i, line in enumerate(lines) if line.startswith("pt_in_data[4],"))
lines[first] = lines[first].replace("pt_in_data[3],", "pt_in_data[4],")
lines[second] = lines[second].replace("pt_in_data[4],", "pt_in_data[3],")
open(sys.argv[2], "w").write("".join(lines))
EOF
expect pin_file_swapped fail "order in .* differs from the layout" \
    python3 scripts/check_pin_order.py --def "$placed_def" --pins "$work/pin_order_swapped.csv"
expect pin_missing_def fail "FAIL missing" python3 scripts/check_pin_order.py --def "$work/none.def"

# Pin order: two east pins swapped, and one pin left out, in copies of the abstract
views_lef=${VIEWS_LEF:-build/felloe_eq/views/felloe_eq.lef}
if [ ! -f "$views_lef" ]; then
    # Write a plain abstract of the placed DEF's pins where no views are built, as in CI
    echo "=== no abstract at $views_lef: writing one from the pins of $placed_def"
    python3 - "$placed_def" "$work/abstract.lef" <<'ABSTRACT'
import re, sys
text = open(sys.argv[1]).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
lines = ["MACRO felloe_eq", "  ORIGIN 0 0 ;", f"  SIZE {die[2]:.3f} BY {die[3]:.3f} ;"]
for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", pins, re.M | re.S):
    port = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", body)
    if not port or "USE POWER" in body or "USE GROUND" in body:
        continue
    layer, x0, y0, x1, y1, x, y = port.groups()
    box = [(int(x) + int(x0)) / units, (int(y) + int(y0)) / units, (int(x) + int(x1)) / units, (int(y) + int(y1)) / units]
    lines += [f"  PIN {name}", "    PORT", f"      LAYER {layer} ;", "      RECT " + " ".join(f"{v:.3f}" for v in box) + " ;",
              "    END", f"  END {name}"]
lines.append("END felloe_eq")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
ABSTRACT
    views_lef="$work/abstract.lef"
fi
if [ -f "$views_lef" ] && python3 - "$views_lef" "$work/pin_view_swapped.lef" "$work/pin_view_missing.lef" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
def shape(name):
    pin = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S)
    rect = re.search(r"RECT [^;]*;", pin.group(0))
    return pin.start() + rect.start(), pin.start() + rect.end()
(a_start, a_end), (b_start, b_end) = sorted([shape("pt_out_data[7]"), shape("pt_out_data[8]")])
swapped = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]
open(sys.argv[2], "w").write(swapped)
missing, count = re.subn(r"^  PIN pt_out_tag\[3\]\n.*?^  END pt_out_tag\[3\]\n", "", text, flags=re.M | re.S)
assert count == 1
open(sys.argv[3], "w").write(missing)
EOF
then
    expect pin_view_swapped fail "pt_in_data/pt_out_data: the order by y differs" \
        python3 scripts/check_pin_order.py --lef "$work/pin_view_swapped.lef"
    expect pin_view_missing fail "pt_out_tag\[3\] is missing" \
        python3 scripts/check_pin_order.py --lef "$work/pin_view_missing.lef"
else
    broken pin_view_swapped "no abstract with pt_out_data[7], [8] and pt_out_tag[3] in $views_lef"
    broken pin_view_missing "no abstract with pt_out_data[7], [8] and pt_out_tag[3] in $views_lef"
fi

# Layout: every cell in SLVT
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)(R|L) /\1SL /' "$placed_def" > "$work/all_slvt.def"
expect layout_slvt fail "FAIL SLVT" python3 scripts/check_layout.py --def "$work/all_slvt.def" --work "$work/layout"

# Layout: legal wires on M2 and M3 pass, a signal wire through M8 fails
net=$(grep -m1 -oE '^    - pt_in_valid ' "$placed_def" | tr -d ' -')
if [ -n "$net" ]; then
    sed -E "/^NETS/,/^END NETS/ s/^(    - pt_in_valid .*) ;$/\1 + ROUTED M2 ( 1000 1000 ) ( 1000 5000 ) VIA23 NEW M3 ( 1000 5000 ) ( 9000 5000 ) ;/" \
        "$placed_def" > "$work/wire_m3.def"
    sed -E "/^NETS/,/^END NETS/ s/^(    - pt_in_valid .*) ;$/\1 + ROUTED M7 ( 1000 1000 ) ( 1000 5000 ) VIA78 NEW M8 ( 1000 5000 ) ( 9000 5000 ) ;/" \
        "$placed_def" > "$work/wire_m8.def"
    expect layout_wire_m3 pass "ok   routing: [0-9]+ signal wire paths, 0 nets" \
        python3 scripts/check_layout.py --def "$work/wire_m3.def" --work "$work/layout"
    expect layout_wire_m8 fail "FAIL routing: .* pt_in_valid \(M8\)" \
        python3 scripts/check_layout.py --def "$work/wire_m8.def" --work "$work/layout"
else
    broken layout_wire_m8 "no net pt_in_valid in $placed_def"
fi
expect layout_no_tree fail "FAIL clock: not run: no clock tree" \
    python3 scripts/check_layout.py --def "$placed_def" --require-clock-tree --work "$work/layout"

# Layout: one port register moved onto the clock root, ahead of its tree
tree_def=${CLOCK_TREE_DEF:-}
for candidate in build/felloe_eq/final.def build/felloe_eq/cts.def; do
    [ -z "$tree_def" ] && [ -f "$candidate" ] && tree_def=$candidate
done
# Before the final stage has run, the DEF is written from the database of the latest stage with a clock tree,
# by the layout tool that wrote it (PNR_RUN, which the makefile passes)
for database in build/felloe_eq/eco.odb build/felloe_eq/route.odb build/felloe_eq/cts.odb; do
    if [ -z "$tree_def" ] && [ -f "$database" ]; then
        echo "=== writing the DEF of $database"
        if [ -z "${PNR_RUN:-}" ]; then
            echo "no layout tool to read it (set PNR_RUN)"
        elif DEF_DB=$database DEF_FILE=$work/tree.def $PNR_RUN scripts/write_def.tcl \
                > "$work/write_def.log" 2>&1 && [ -s "$work/tree.def" ]; then
            tree_def=$work/tree.def
        else
            tail -5 "$work/write_def.log"
        fi
    fi
done
if [ -n "$tree_def" ] && python3 - "$tree_def" "$work/skewed.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS")
found = re.compile(r"\( u_passthru\.east_valid\S* CLK \)").search(text, start)
pin = found.group(0)
leaf = found.start()
text = text[:leaf] + text[leaf + len(pin):]
root = re.compile(r"^    - clk \( PIN clk \)", re.M).search(text, start)
text = text[:root.end()] + " " + pin + text[root.end():]
open(sys.argv[2], "w").write(text)
EOF
then
    expect layout_skew fail "pt_out_valid +u_passthru.east_valid.* ps \\(-[0-9]{3}" \
        python3 scripts/check_layout.py --def "$work/skewed.def" --work "$work/layout_skew"
else
    broken layout_skew "no DEF or database with a clock tree (set CLOCK_TREE_DEF)"
fi

# Scan: one chain cut in the netlist
# The chains are stitched again after the clock tree, so the chain file of a routed build does not match the
# placed DEF. The chains of the placed netlist are traced from its scan ports first.
echo "=== writing the netlist of $placed_def"
if NETLIST_DEF=$placed_def NETLIST_FILE=$work/layout.v BUILD_DIR=$work \
        openroad -exit -no_init scripts/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
        && python3 - "$work/layout.v" "$chain_list" "$work/placed_chains.txt" > "$work/trace_chains.log" 2>&1 <<'EOF'
import re, sys
sys.path.insert(0, "scripts")
from scan_shift import REPEATERS, read_chains, read_netlist

instances, loads = read_netlist(sys.argv[1])


def next_stop(net, depth=0):
    if re.match(r"^scan_out\[\d+\]$", net):
        return "port", net
    if depth > 12:
        return None
    for name, pin in loads.get(net, []):
        if name == "assign":
            found = next_stop(pin, depth + 1)
        elif pin == "SI" and instances[name][0].startswith("SDFH"):
            return "flop", name
        elif pin == "A" and REPEATERS.match(instances[name][0]):
            found = next_stop(instances[name][1].get("Y", ""), depth + 1)
        else:
            continue
        if found:
            return found
    return None


with open(sys.argv[3], "w") as out:
    for chain in read_chains(sys.argv[2]):
        members = []
        stop = next_stop(f"scan_in[{chain['index']}]")
        while stop and stop[0] == "flop" and len(members) <= len(instances):
            members.append(stop[1])
            stop = next_stop(instances[stop[1]][1].get("QN", ""))
        if stop != ("port", f"scan_out[{chain['index']}]"):
            sys.exit(f"selftest: chain {chain['index']} of the placed netlist does not reach its scan_out")
        out.write(f"chain {chain['index']} {chain['clock']} {len(members)}\n")
        out.writelines(f"  {member}\n" for member in members)
print(f"traced the chains of {sys.argv[1]}")
EOF
then
    python3 - "$work/layout.v" "$work/placed_chains.txt" "$work/cut.v" <<'EOF'
import re, sys
members = [line.strip().replace("\\", "") for line in open(sys.argv[2]) if line.startswith("  ")]
victim = members[len(members) // 3]
text = open(sys.argv[1]).read()
place = text.index("\\" + victim + " ")
end = text.index(";", place)
cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", text[place:end])
open(sys.argv[3], "w").write(text[:place] + cut + text[end:])
print(f"cut before {victim}")
EOF
    expect scan_uncut pass "PASS \(16 of 16 chains\)" \
        python3 scripts/scan_shift.py --netlist "$work/layout.v" --chains "$work/placed_chains.txt" --work "$work/scan"
    expect scan_cut fail "FAIL \(15 of 16 chains\)" \
        python3 scripts/scan_shift.py --netlist "$work/cut.v" --chains "$work/placed_chains.txt" --work "$work/scan"
else
    broken scan_cut "writing or tracing the placed netlist failed, see $work/write_netlist.log and $work/trace_chains.log"
fi
{ head -3 "$chain_list"; echo "stray line"; tail -n +4 "$chain_list"; } > "$work/chains_stray.txt"
expect scan_unread fail "cannot read 'stray line'" \
    python3 scripts/scan_shift.py --netlist "$work/layout.v" --chains "$work/chains_stray.txt" --work "$work/scan"

# Four-state check: the pass-through valid never reset
sed -e 's/east_valid <= 1'"'"'b0;/east_valid <= east_valid;/' -e 's/east_valid <= west_valid;/east_valid <= east_valid | west_valid;/' \
    rtl/eq_passthru.sv > "$work/eq_passthru.sv"
sed "s@rtl/eq_passthru.sv@$work/eq_passthru.sv@" rtl/files.f > "$work/files.f"
expect xcheck_valid fail "pt_out_valid is x" bash tools/xcheck.sh "$work/files.f" "$work/xcheck"

# Probe: a lane's equalizer clock gate held open by its output valid alone
sed -e 's/eq_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | out_valid/eq_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | 1'"'"'b1/' \
    rtl/eq_lane.sv > "$work/eq_lane.sv"
if grep -q "s5_valid | 1'b1" "$work/eq_lane.sv"; then
    sed "s@rtl/eq_lane.sv@$work/eq_lane.sv@" rtl/files.f > "$work/files_lane.f"
    expect probe_gate fail "run_probe: FAIL" python3 scripts/run_probe.py --files "$work/files_lane.f" --work "$work/probe"
else
    broken probe_gate "no equalizer gate enable found in rtl/eq_lane.sv"
fi

# Floorplan check: one raw-code macro turned the wrong way
sed -E 's/^(    - u_raw0\.u_macro fakeram_256x128 .*\) )FN ;/\1N ;/' "$placed_def" > "$work/macro_turned.def"
if grep -q "u_raw0.u_macro fakeram_256x128 .*) N ;" "$work/macro_turned.def"; then
    expect floorplan_macro fail "FAIL" python3 scripts/check_floorplan.py --def "$work/macro_turned.def" \
        --settings flow/settings.tcl --pins flow/pin_order.csv --floorplan build/felloe_eq/floorplan.json
else
    broken floorplan_macro "no FN raw-code macro in $placed_def"
fi

# Floorplan check: one cell moved into the keep-out at the west end of the macro row
python3 - "$placed_def" "$work/cell_in_end.def" <<'PYTHON'
import re, sys
moved = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if not moved and re.match(r"^    - _\d+_ \S+ \+ PLACED ", line):
            line = re.sub(r"PLACED \( -?\d+ -?\d+ \)", "PLACED ( 2700 10260 )", line)
            moved = True
        target.write(line)
PYTHON
if grep -q "PLACED ( 2700 10260 )" "$work/cell_in_end.def"; then
    expect floorplan_keepout fail "FAIL keep-out: 1 cells" python3 scripts/check_floorplan.py --def "$work/cell_in_end.def" \
        --settings flow/settings.tcl --pins flow/pin_order.csv --floorplan build/felloe_eq/floorplan.json
else
    broken floorplan_keepout "no placed cell to move in $placed_def"
fi

# Floorplan check: one spare cell left out of the placed DEF, with its pins
spare_count=$(sed -nE 's/^set spare_count ([0-9]+)$/\1/p' flow/settings.tcl)
python3 - "$placed_def" "$work/spare_missing.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
entry = re.search(r"^    - (spare_\S+) (?!TIELO)\S+ \+ [^\n]*\n", text, re.M)
if entry:
    name = entry.group(1)
    text = text[:entry.start()] + text[entry.end():]
    text = re.sub(r" \( " + re.escape(name) + r" \S+ \)", "", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text, count=1, flags=re.M)
    print(f"left out {name}")
    open(sys.argv[2], "w").write(text)
PYTHON
if [ -n "$spare_count" ] && [ -f "$work/spare_missing.def" ]; then
    expect floorplan_spare fail "FAIL spare: $((spare_count - 1)) spare cells" python3 scripts/check_floorplan.py \
        --def "$work/spare_missing.def" --settings flow/settings.tcl --pins flow/pin_order.csv \
        --floorplan build/felloe_eq/floorplan.json
else
    broken floorplan_spare "no spare cell in $placed_def or no spare_count in flow/settings.tcl"
fi

# Route check: a negative setup slack that the pending list does not name, in the reports of the ECO stage
# that make route-check reads
reports=build/felloe_eq/reports
if [ -f "$reports/eco_summary.txt" ] && [ -f "$reports/eco_checks.txt" ] && [ -f build/felloe_eq/logs/eco.log ]; then
    mkdir -p "$work/bad_reports"
    cp "$reports"/eco_* "$work/bad_reports/"
    sed -i -E '0,/^setup slow: worst [-0-9.]+ ps/s//setup slow: worst -25.00 ps/' "$work/bad_reports/eco_summary.txt"
    expect route_slack fail "FAIL setup slow: worst -25.00 ps" python3 flow/check_route.py \
        --reports "$work/bad_reports" --log build/felloe_eq/logs/eco.log --pending signoff/pending \
        --design felloe_eq --stage eco
else
    broken route_slack "no reports of the ECO stage in $reports"
fi

# Stage hashes: a copy of the Makefile that sets SHIFT_SDC only after the stage hashes are defined, so that
# the top level hashes no shift SDC for the clock-tree stage and later, and a sub-make, which gets SHIFT_SDC
# from its environment, hashes it (the fault that once rebuilt a layout in a sub-make); and a makefile that is
# missing
python3 - Makefile "$work/hash_order.mk" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
line = "SHIFT_SDC := constraints/$(GRADE).shift.sdc\n"
anchor = "# Synthesis\n"
if line in text and anchor in text:
    text = text.replace(line, "", 1).replace(anchor, line + anchor, 1)
    open(sys.argv[2], "w").write(text)
PYTHON
if [ -f "$work/hash_order.mk" ]; then
    STAGE_HASH_DIR="$work/hashes_good" expect stage_hashes_good pass "stage_hashes: PASS" bash scripts/check_stage_hashes.sh
    STAGE_HASH_DIR="$work/hashes_order" expect stage_hashes_order fail "felloe_eq/cts differs" \
        bash scripts/check_stage_hashes.sh "$work/hash_order.mk"
else
    broken stage_hashes_order "the Makefile's SHIFT_SDC line was not found"
fi
STAGE_HASH_DIR="$work/hashes_missing" expect stage_hashes_missing fail "could not list" \
    bash scripts/check_stage_hashes.sh "$work/no_such.mk"

# Speed grades: a 1.5 GHz functional SDC whose setup uncertainty differs from the 1.35 GHz one
mkdir -p "$work/grades"
cp constraints/*.sdc "$work/grades/"
sed -i 's/-setup 22/-setup 12/' "$work/grades/felloe_eq_1g5.func.sdc"
expect grades_good pass "check_grades: PASS" python3 scripts/check_grades.py
expect grades_uncertainty fail "line [0-9]+ differs" python3 scripts/check_grades.py --constraints "$work/grades"

# Start layout: a release layout with one macro left out
python3 - "$placed_def" "$work/macro_gone.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
entry = re.search(r"\n    - \S+ fakeram_\w+ [^;]*;", text)
open(sys.argv[2], "w").write(text[:entry.start()] + text[entry.end():])
PYTHON
expect start_def_good pass "16 macros" python3 scripts/start_def.py --def "$placed_def" --release test --tag none \
    --macros 16 --out "$work/start_good.def"
expect start_def_macro fail "15 macros, 16 expected" python3 scripts/start_def.py --def "$work/macro_gone.def" \
    --release test --tag none --macros 16 --out "$work/start_bad.def"

# Four-state bench: the RTL with the fix of review row R1 taken out
mkdir -p "$work/bench_4state"
cp -r rtl "$work/bench_4state/"
if patch -s -p1 -d "$work/bench_4state" < tests/faults/r1_read_wait.patch; then
    python3 - design_1g5.json "$work/bench_4state/design.json" "$work/bench_4state" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [name.replace("rtl/", sys.argv[3] + "/rtl/", 1) for name in design["files"]]
design["bench"]["plusargs"] = ["+test=versions,freeze_drain"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PYTHON
    expect bench_4state_fault fail "bench_4state: FAIL, 1 of 1 runs failed" \
        bash tools/bench_4state.sh "$work/bench_4state/design.json" "$work/bench_4state/logs"
else
    broken bench_4state_fault "the R1 fault did not apply to a copy of rtl/"
fi

# Document check: a table with a short row
printf 'Bad\n===\n\n.. list-table::\n   :header-rows: 1\n\n   * - a\n     - b\n   * - c\n' > "$work/short_row.rst"
expect docs_table fail "FAIL" python3 scripts/check_docs.py "$work/short_row.rst"

echo "failed tests: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
