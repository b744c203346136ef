#!/usr/bin/env bash
set -euo pipefail

# FOLDERS
# Arguments: the working folder and the layout's netlist without scan outputs. eqcheck
# refuses a path through a symbolic link and inputs in its working folder.
folder=$(realpath -m "$1")
netlist=$(realpath "$2")
root=$(pwd)
rm -rf "$folder"
mkdir -p "$folder/ref" "$folder/net"
cp "$netlist" "$folder/net/$DESIGN_TOP.v"
cd "$folder"

# REFERENCE
# The RTL drives scan_out low, and the layout's chains drive it: it is compared in neither.
libs=()
for lib in $SLOW_LIBS; do
    libs+=(--lib "$lib")
done
sources=()
for file in $DESIGN_FILES; do
    sources+=("$root/$file")
done
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" --remove-port scan_out --threads "$CHECK_THREADS" \
    --findings ref/findings.txt -o "ref/$DESIGN_TOP.v" "${sources[@]}" > ref/ref.log 2>&1 \
    || { tail -n 20 ref/ref.log; echo "FAIL equiv: no reference"; exit 5; }

# An unknown of the RTL would need golden_x: dont_care, which proves less
if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' ref/findings.txt; then
    echo "FAIL equiv: the reference has findings that the job does not allow (ref/findings.txt)"
    exit 4
fi

# JOB
# Registers are free, not paired one to one: synthesis drops registers that nothing reads, such
# as the low bits of the reduction's sum below its rounding bit.
{
    echo "input_paths:"
    echo "  - ['ref/$DESIGN_TOP.v', 'ref/$DESIGN_TOP.v.boxes']"
    echo "  - ['net/$DESIGN_TOP.v', 'ref/$DESIGN_TOP.v.boxes']"
    echo "verilog_design1_top: $DESIGN_TOP"
    echo "verilog_design2_top: $DESIGN_TOP"
    echo "liberty_files: [$(echo $SLOW_LIBS | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "clock: [clk_core]"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "threads: $CHECK_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > job.yaml

# CHECK
# Only exit 0 is a pass; the checker's exit code is passed on.
start=$SECONDS
status=0
# A guard behind the checker's own budget, in case it overruns it
timeout $((EQUIV_WALL_S + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "equiv: eqcheck exit $status after $((SECONDS - start)) s (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
tail -n 5 run.log
exit $status
