#!/bin/bash
# ============================================================================
# eqcheck_job.sh  Equivalence job of a layout netlist against the RTL
# ============================================================================
# Usage: eqcheck_job.sh TOP NETLIST HINTS WORK_DIR "LIBS" "RTL" [BLACK_BOXES]
# EQUIVALENCE_CLOCKS and EQUIVALENCE_RESET name the clocks and the reset.
set -euo pipefail

top=$1
netlist=$2
hints=$3
work_dir=$4
libs=$5
rtl=$6
black_boxes=${7:-}

clocks=${EQUIVALENCE_CLOCKS:-core_clk}
reset=${EQUIVALENCE_RESET:-core_rst_n}

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")
cp -r "$hints" "$work_dir/in/hints"
cd "$(dirname "$0")/.."

lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
box_flags=""
for box in $black_boxes; do
    box_flags="$box_flags --blackbox $box"
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" $lib_flags $box_flags --remove-port scan_out \
    -o "$work_dir/in/reference.v" --findings "$work_dir/in/findings.txt" $rtl \
    > "$work_dir/reference.log" 2>&1

# Netlist copy with the scan outputs turned into wires
python3 - "$netlist" "$work_dir/in/netlist.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s*\[\d+:0\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(target, "w").write(text)
PY

liberty_list=$(printf "'%s', " $libs)
clock_list=$(printf "'%s', " $clocks)
cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock_gates: as_enables
clock: [${clock_list%, }]
reset: {$reset: 0}
reset_cycles: 3
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: ${THREADS:-8}
JOB

cd "$work_dir"
eqcheck --config job.yaml
