#!/usr/bin/env bash
# Equivalence of the synthesized netlist with the RTL
set -euo pipefail

build=$(realpath "$1")
file_list=$2
platform=$3
top=felloe_eq
lib_dir=$platform/lib/NLDM

# Work in the real folder, inputs one folder below
work=$build/equiv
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

# Write the reference from the RTL
echo "equiv: writing the reference"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
sources=$(sed -e 's@//.*@@' -e 's@#.*@@' "$file_list")
gatesyn ref --top $top "${lib_flags[@]}" --blackbox fakeram_256x128 --blackbox fakeram_256x64 \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# Copy the netlist and the synthesis stages beside it
cp "$build/synth.v" "$work/in/net.v"
cp -r "$build/stages" "$work/in/stages"

# Write the job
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
hints: ['in/stages']
threads: 2
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Prove it
echo "equiv: checking $build/synth.v against $file_list"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv: exit $status (0 is equivalent)"
exit $status
