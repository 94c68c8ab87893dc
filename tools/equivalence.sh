#!/usr/bin/env bash
# usage: equivalence.sh UNITS NETLIST FILE_LIST WORK_DIR [STAGES_DIR] [--scan]
set -euo pipefail

units=$1
netlist=$2
file_list=$3
work=$4
stages=${5:-}
scan=${6:-}
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}
lib_dir=$PLATFORM_DIR/lib/NLDM

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=()
for flavour in L R SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libs+=("$lib_dir"/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*)
    done
done
libs+=("$lib_dir/fakeregfile_64x64.lib")
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# REFERENCE
remove=()
if [[ $scan == --scan ]]; then
    remove=(--remove-port scan_out)
fi
mapfile -t sources < "$file_list"
gatesyn ref --top flip_decoder -G "UNITS=$units" "${lib_flags[@]}" --threads "$threads" "${remove[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# CANDIDATE
# Scan outputs are not compared: the reference ties them low and the layout drives them from the chains.
if [[ $scan == --scan ]]; then
    python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+flip_decoder\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if not re.fullmatch(r"scan_out(\[\d+\])?", port.strip("\\ "))]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"  wire \1scan_out;", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
else
    cp "$netlist" "$work/in/net.v"
fi

hints=""
if [[ -n $stages ]]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

constants=""
if [[ $scan == --scan ]]; then
    constants="constants: {scan_en: 0}"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'flip_decoder'
verilog_design2_top: 'flip_decoder'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'pclk']
control_rule: off
ignored_cells: ['TAPCELL*']
$constants
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
EOF

# CHECK
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence: $netlist equals the RTL" ;;
    1) echo "equivalence: $netlist differs from the RTL (see $work/report.json)" ;;
    2) echo "equivalence: no answer within ${budget} s for $netlist" ;;
    *) echo "equivalence: the check could not run on $netlist (exit $status)" ;;
esac
exit $status
