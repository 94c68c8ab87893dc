#!/usr/bin/env bash
# usage: equivalence.sh UNITS NETLIST FILE_LIST WORK_DIR [STAGES_DIR] [--scan] [--all-proved] [--plant-fault]
set -euo pipefail

units=$1
netlist=$2
file_list=$3
work=$4
shift 4
stages=""
scan=""
all_proved=""
plant_fault=""
for argument in "$@"; do
    case $argument in
        --scan) scan=1 ;;
        --all-proved) all_proved=1 ;;
        --plant-fault) plant_fault=1 ;;
        -*) echo "equivalence: unknown option $argument" >&2; exit 5 ;;
        *) stages=$argument ;;
    esac
done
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
if [[ -n $scan ]]; then
    remove=(--remove-port scan_out)
fi
mapfile -t sources < "$file_list"
gatesyn ref --top flip_decoder -G "UNITS=$units" "${lib_flags[@]}" --threads "$threads" "${remove[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}"

# CANDIDATE
# Scan outputs are not compared: the reference ties them low and the layout drives them from the chains.
# The planted fault turns the first XOR2 that feeds a flip unit's decision register into an XNOR2 of the
# same drive. A script error exits 5, so that it never reads as a difference.
SCAN="$scan" FAULT="$plant_fault" python3 - "$netlist" "$work/in/net.v" <<'EOF'
import os
import re
import sys

text = open(sys.argv[1]).read()

if os.environ["SCAN"]:
    header = re.search(r"module\s+flip_decoder\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if not re.fullmatch(r"scan_out(\[\d+\])?", port.strip("\\ "))]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"  wire \1scan_out;", text, flags=re.M)

if os.environ["FAULT"]:
    decision = r"^\s*SDFH\w+\s+\\u_core\.g_unit\[\d+\]\.u_unit\.decision\[\d+\]\S*\s*\((.*?)\);"
    pins = " ".join(re.findall(decision, text, re.S | re.M))
    data_nets = set(re.findall(r"\.D\(\s*(\S+?)\s*\)", pins))
    for gate in re.finditer(r"^\s*(XOR2(x\w+)_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        output = re.search(r"\.Y\(\s*(\S+?)\s*\)", gate.group(4))
        if output and output.group(1) in data_nets:
            break
    else:
        print("equivalence: no XOR2 feeds a decision register, so no fault was planted")
        sys.exit(5)
    text = text[:gate.start(1)] + "XN" + text[gate.start(1) + 1:]
    print(f"equivalence: planted fault: {gate.group(3)} ({gate.group(1)}) made XN{gate.group(1)[1:]}, "
          f"driving {output.group(1)}")

open(sys.argv[2], "w").write(text)
EOF

hints=""
if [[ -n $stages ]]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

constants=""
if [[ -n $scan ]]; then
    constants="constants: {scan_en: 0}"
fi

lib_list=$(printf "'%s', " "${libs[@]}")
ignored=('TAPCELL*' 'FILLER*' 'DECAP*')
ignored_list=$(printf "'%s', " "${ignored[@]}")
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
ignored_cells: [${ignored_list%, }]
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
if [[ -z $all_proved ]]; then
    exit $status
fi

# PROOF OF EVERY POINT
# A pass must rest on the accepted certificate with every compare point proved and none open, broken or
# skipped, and the checker may drop only the physical cells. Anything else fails with exit 6 where the
# checker itself passed, and the points and causes that the report names are printed.
IGNORED="${ignored[*]}" python3 - "$status" <<'EOF'
import fnmatch
import json
import os
import re
import sys

status = int(sys.argv[1])
try:
    report = json.load(open("report.json"))
except (OSError, ValueError) as error:
    print(f"equivalence: no report to read ({error})")
    sys.exit(status or 6)

faults = []
comparison = report.get("comparison", {})
comparable = comparison.get("compare_points_comparable", 0)
compared = comparison.get("compare_points_compared", 0)
if report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
    faults.append(f"verdict {report.get('verdict')}, end {report.get('end')}: {report.get('why')}")
if not report.get("claim", "").startswith("the Lean checker accepted the certificate"):
    faults.append("no accepted certificate")
if comparison.get("sat_result") != "UNSAT" or comparable == 0 or compared != comparable:
    faults.append(f"{compared} of {comparable} compare points compared, "
                  f"solver result {comparison.get('sat_result')}")
for design in report.get("designs", []):
    points = design.get("compare_points", {})
    counts = {key: points.get(key, 0) for key in ("open", "agreed_open", "broken", "one_sided")}
    counts.update(points.get("skipped", {}))
    counts["one_sided inputs"] = design.get("free_variables", {}).get("one_sided", 0)
    left = ", ".join(f"{value} {key}" for key, value in counts.items() if value)
    if left:
        faults.append(f"{design.get('role')}: {left}")

netlist = open("in/net.v").read()
masters = re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist, re.M)
patterns = os.environ["IGNORED"].split()
physical = sum(1 for master in masters if any(fnmatch.fnmatch(master, pattern) for pattern in patterns))
dropped = report.get("counted", {}).get("instances_dropped", [0, 0])
if dropped != [0, physical]:
    faults.append(f"instances dropped {dropped}, where the candidate holds {physical} physical cells")

for reason in report.get("reasons", []):
    objects = ", ".join(map(str, reason.get("objects", [])[:20]))
    faults.append(f"{reason.get('code')}: {reason.get('detail')}" + (f" ({objects})" if objects else ""))
diagnosis = report.get("diagnosis") or {}
if diagnosis.get("undecided") or diagnosis.get("failing_found"):
    faults.append(f"{diagnosis.get('undecided', 0)} points undecided, "
                  f"{diagnosis.get('failing_found', 0)} failing")
for point in diagnosis.get("failing", [])[:20]:
    faults.append(f"point {point.get('golden')} / {point.get('candidate')}: values {point.get('values')}")
for difference in comparison.get("differences", [])[:20]:
    faults.append(f"difference: {json.dumps(difference)[:300]}")

if faults:
    print("equivalence: not every compare point is proved:")
    for fault in faults:
        print(f"  {fault}")
    sys.exit(status or 6)
wall = report.get("resources", {}).get("wall_s", 0)
print(f"equivalence: {compared} of {comparable} compare points proved, none open or undecided, "
      f"certificate accepted, {wall:.1f} s")
EOF
exit $status
