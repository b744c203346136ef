#!/usr/bin/env bash
# Runs every CI step and prints one line a step and the closing count.
#
# After the tools, the model and the patched sources of ECO 1, ECO 2, the speed grade and the
# low-power layout, six groups run side by side, each in its own build folders: the release bench,
# the ECO 1 bench, the ECO 2 bench, the speed grade's bench, the low-power bench, and the layout
# with every check on it. Each group runs its steps in order and writes its lines to
# build/ci/GROUP.txt; the groups' lines are printed in this order once all six have ended.
# Threads: the layout's tools take 8, each sign-off bench run 4, the proofs 4 and 2.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.txt build/ci/*.count

# Free space of the build folder's file system, in GB. A full disk fails every later step
# with "No space left on device"; each failing step names the space that was left.
free_gb() {
    df -P -k build/ | awk 'NR == 2 { printf "%.1f", $4 / 1048576 }'
}
echo "ci: $(free_gb) GB free in build/ at the start"

group=serial
# step NAME COMMAND...: one step, its log in build/ci/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo pass >>"build/ci/$group.count"
        echo "PASS $name ($((SECONDS - start)) s)" >>"build/ci/$group.txt"
    else
        echo fail >>"build/ci/$group.count"
        {
            echo "FAIL $name ($((SECONDS - start)) s, $(free_gb) GB free); last lines of build/ci/$name.log:"
            tail -n 30 "build/ci/$name.log"
        } >>"build/ci/$group.txt"
    fi
}

# TOOLS, SPECIFICATION, PATCHED SOURCES
# The ECO, speed grade and low-power groups read build/eco1/design.json, build/eco2/design.json,
# build/anc_engine_122m/design.json and build/anc_engine_lp/design.json, so these are made once,
# before they start. A source made again in a group would be removed under the group that reads it.
step tools   make check-tools
step model   make model-test
step eco1-src make eco1-src
step eco2-src make eco2-src
step grade122-src make grade122-src
step lp-src make lp-src
cat build/ci/serial.txt

# RELEASE BENCH
bench() {
    group=bench
    step signoff-bench make signoff-bench
    step lanes8  make lanes8
    step mutant-proofs make mutant-proofs
}

# ECO 1 BENCH
eco1_bench() {
    group=eco1-bench
    step eco1-model make eco1-model-test
    step eco1-signoff-bench make eco1-signoff-bench
    step eco1-adapting-frames make eco1-adapting-frames
    step eco1-adapting-frames-fault make eco1-adapting-frames-fault
    step eco1-new-logic-mutants make eco1-new-logic-mutants
    step eco1-mutant-proofs make eco1-mutant-proofs
}

# ECO 2 BENCH
eco2_bench() {
    group=eco2-bench
    step eco2-model make eco2-model-test
    step eco2-readback-pair make eco2-readback-pair
    step eco2-signoff-bench make eco2-signoff-bench
    step eco2-adapting-frames make eco2-adapting-frames
    step eco2-adapting-frames-fault make eco2-adapting-frames-fault
    step eco2-new-logic-mutants make eco2-new-logic-mutants
    step eco2-mutant-proofs make eco2-mutant-proofs
}

# SPEED GRADE BENCH
grade122_bench() {
    group=grade122-bench
    step grade122-signoff-bench make grade122-signoff-bench
}

# LOW-POWER BENCH
lp_bench() {
    group=lp-bench
    step lp-signoff-bench make lp-signoff-bench
    step lp-gate-equiv make lp-gate-equiv
    step lp-gate-equiv-fault make lp-gate-equiv-fault
}

# SYNTHESIS, LAYOUT, ECO, SPEED GRADE AND LOW-POWER LAYOUTS, PROJECT CHECKS ON THE LAYOUT NETLIST
layout() {
    group=layout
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

    step eco2-layout make eco2-layout
    step eco2-route-markers-fault make eco2-route-markers-fault
    step eco2-frozen make eco2-frozen
    step eco2-frozen-1-0 make eco2-frozen-1-0
    step eco2-equiv make eco2-equiv
    step eco2-patch-timing make eco2-patch-timing
    step eco2-views make eco2-check-views
    step eco2-pin-table make eco2-pin-table

    step grade122-layout make grade122-layout
    step grade122-flow-slack make grade122-flow-slack
    step release-2-0-digest make release-2-0-digest
    step grade122-early make grade122-early
    step grade122-floorplan-check make grade122-check-floorplan
    step grade122-floorplan-faults make grade122-check-floorplan-faults
    step grade122-equiv make grade122-equiv
    step grade122-path-classes-fault make grade122-path-classes-fault

    step lp-layout make lp-layout
    step lp-flow-slack make lp-flow-slack
    step lp-early make lp-early
    step lp-floorplan-check make lp-check-floorplan
    step lp-floorplan-faults make lp-check-floorplan-faults
    step lp-equiv make lp-equiv
    step lp-insertion-fault make lp-insertion-fault
    step lp-port-trace-fault make lp-port-trace-fault

    step scan-flush make scan-flush
    step xcheck  make xcheck
    step xcheck-netlist make xcheck-netlist
    step equiv   make equiv
}

start=$SECONDS
bench &
eco1_bench &
eco2_bench &
grade122_bench &
lp_bench &
layout &
wait

passed=0
failed=0
for name in serial bench eco1-bench eco2-bench grade122-bench lp-bench layout; do
    if [ "$name" != serial ]; then
        echo "ci: group $name"
        if [ -f "build/ci/$name.txt" ]; then
            cat "build/ci/$name.txt"
        else
            echo "FAIL group $name wrote no line"
            failed=$((failed + 1))
        fi
    fi
    if [ -f "build/ci/$name.count" ]; then
        passed=$((passed + $(grep -c '^pass$' "build/ci/$name.count")))
        failed=$((failed + $(grep -c '^fail$' "build/ci/$name.count")))
    fi
done
echo "ci: groups side by side for $((SECONDS - start)) s"
echo "ci: $passed passed, $failed failed, $(free_gb) GB free in build/"
# Every step above, counted by hand: a group that stops early must not pass
steps=78
if [ $((passed + failed)) -ne "$steps" ]; then
    echo "FAIL ci: $((passed + failed)) steps ran, $steps expected"
    exit 1
fi
[ "$failed" -eq 0 ]
