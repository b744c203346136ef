#!/usr/bin/env bash
# Runs every CI step in order, prints one line a step and the closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s); last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# TOOLS
step tools   make check-tools

# SPECIFICATION AND BENCH
step model   make model-test
step signoff-bench make signoff-bench
step lanes8  make lanes8
step mutant-proofs make mutant-proofs

# ECO 1 BENCH
step eco1-model make eco1-model-test
step eco1-signoff-bench make eco1-signoff-bench
step eco1-adapting-frames make eco1-adapting-frames
step eco1-adapting-frames-fault make eco1-adapting-frames-fault
step eco1-new-logic-mutants make eco1-new-logic-mutants
step eco1-mutant-proofs make eco1-mutant-proofs

# SYNTHESIS AND LAYOUT
step synth   make synth
step early-synth make early-synth
step place   make place
step early-place make early
step floorplan-check make check-floorplan
step floorplan-faults make check-floorplan-faults
step route   make final
step flow-slack make check-flow-slack
step flow-faults make check-flow-faults
step views make check-views
step views-faults make check-views-faults
step views-correlation make views-correlation
step views-correlation-faults make views-correlation-faults
step pin-table-faults make pin-table-faults

# ECO 1
step eco1-layout make eco1-layout
step eco1-frozen make eco1-frozen
step eco1-equiv make eco1-equiv
step eco1-patch-timing make eco1-patch-timing
step eco1-scan-enable make eco1-scan-enable
step eco1-scan-enable-faults make eco1-scan-enable-faults
step eco1-views make eco1-check-views
step eco1-pin-table make eco1-pin-table
step eco1-pin-table-faults make eco1-pin-table-faults
step eco1-scan-flush make eco1-scan-flush

# PROJECT CHECKS ON THE LAYOUT NETLIST
step scan-flush make scan-flush
step xcheck  make xcheck
step xcheck-netlist make xcheck-netlist
step equiv   make equiv

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
