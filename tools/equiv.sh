#!/bin/bash
# Equivalence of a layout netlist with the RTL, scan held off:
#   tools/equiv.sh TOP FILE_LIST NETLIST STAGES WORK [LIBERTY..]
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder of WORK with its inputs in WORK/in.
set -euo pipefail
top=$1 file_list=$2 netlist=$3 stages=$4 work=$5
shift 5
libraries=("$@")

mkdir -p "$work/in"
work=$(realpath "$work")
stages=$(realpath "$stages")
rm -f "$work/in/"* "$work/report.json"

# reference from the RTL, without the chain outputs that the RTL ties low
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done
mapfile -t sources < "$file_list"
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    "${sources[@]}" > "$work/ref.log" 2>&1

# the netlist, with the chain outputs turned into plain wires
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\s*([,)])', r'\1', text, count=1)
text = re.sub(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out;', r'wire\1 scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PYTHON

# The RTL reads past the end of a few arrays, where simulation gives x; as in sign-off, the netlist
# may take any value there (golden_x: dont_care).
liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['$stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -m1 "Verdict" verdict.txt || tail -5 verdict.txt
exit $status
