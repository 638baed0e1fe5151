#!/usr/bin/env bash
# Equivalence of the routed netlist with the RTL
set -euo pipefail

build=$(realpath "$1")
file_list=$2
platform=$3
top=felloe_eq
lib_dir=$platform/lib/NLDM

# Work in the real folder, inputs one folder below
work=$build/equiv_final
rm -rf "$work"
mkdir -p "$work/in"

# Gather the slow-corner libraries, macros last
libs=()
for vt in L R SL; do
    for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$group")
    done
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeram_256x64.lib")

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv-final: writing the reference"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
sources=$(sed -e 's@//.*@@' -e 's@#.*@@' "$file_list")
gatesyn ref --top $top "${lib_flags[@]}" --blackbox fakeram_256x128 --blackbox fakeram_256x64 \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# Copy the routed netlist with scan_out made an inner wire
python3 - "$build/final.v" "$work/in/net.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", text[:header_end], count=1)
body = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text[header_end:],
              count=1, flags=re.M)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit("equiv-final: scan_out not found in the netlist")
open(sys.argv[2], "w").write(header + body)
PY
cp -r "$build/stages" "$work/in/stages"

# Write the job, scan held off
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Prove it
echo "equiv-final: checking $build/final.v against $file_list"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv-final: exit $status (0 is equivalent)"
exit $status
