#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 WORK_DIR TOP REFERENCE NETLIST STAGES" >&2
  exit 64
fi

work_dir=$1
top=$2
reference=$(realpath "$3")
netlist=$(realpath "$4")
stages=$(realpath "$5")
threads=${EQCHECK_THREADS:-4}
wall_seconds=${EQCHECK_WALL_SECONDS:-300}
scan_output=scan_out
scan_enable=scan_en

# Libraries of the slow corner, as synthesis reads them.
common=$(realpath "$(dirname "$0")/../flow/common.tcl")
libraries=$(echo "source $common; puts [join [liberty_files slow] {, }]" | tclsh)

# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work_dir/inputs"
work_dir=$(realpath "$work_dir")
cd "$work_dir"
rm -f job.yaml report.json eqcheck.log eqcheck.out open.txt open.out

# INPUTS
cp "$reference" inputs/reference.v
cp "$reference.boxes" inputs/reference.v.boxes

# The chains end on the scan outputs, which the reference lacks, so the copy keeps
# them as plain wires.
sed -e "/^ *$scan_output,\$/d" \
    -e "s/^ *output \(\[[0-9:]*\] \)\?$scan_output;/ wire \1$scan_output;/" \
    "$netlist" > inputs/netlist.v
if grep -Eq "^ *(output .*\<$scan_output;|$scan_output[,)])" inputs/netlist.v; then
  echo "eqcheck.sh: $scan_output is still a port of inputs/netlist.v" >&2
  exit 4
fi

# JOB
cat > job.yaml <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['gclk']
constants: {$scan_enable: 0}
hints: ['$stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
EOF

# CHECK
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.out || tail -n 20 eqcheck.out

# Exit 2 is no answer within the budget, which can hide a real fault, so the points
# that stay open are listed. This search has the same budget again.
if [ "$status" -eq 2 ]; then
  echo "eqcheck.sh: no answer, listing open points in $work_dir/open.txt" >&2
  eqcheck open --config job.yaml open.txt > open.out 2>&1 || true
  tail -n 5 open.out
fi
exit "$status"
