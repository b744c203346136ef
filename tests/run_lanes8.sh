#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench/lanes8
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=("+test=workload" "+test=delay")
mkdir -p "$build"

# One run at a time in a shared checkout, since each run rebuilds the same folder
exec 9> "$build.lock"
flock 9

# BENCH COPY WITH THE DUT AT 8 LANES
sed 's/^  anc_engine dut (/  anc_engine #(.LANES(8)) dut (/' tb/anc_engine_tb.sv > "$build/anc_engine_tb.sv"
if ! grep -q 'anc_engine #(.LANES(8)) dut' "$build/anc_engine_tb.sv"; then
  echo "FAIL lanes8: dut instance not found in tb/anc_engine_tb.sv"
  exit 1
fi

# BUILD
# Kit cells that the RTL instantiates take the behavioural models under tb/
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rm -rf "$build/obj"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -DFUNCTIONAL \
    --top-module anc_engine_tb -Mdir "$build/obj" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    tb/sg13g2_*.v $rtl tb/anc_reference_pkg.sv "$build/anc_engine_tb.sv" \
    > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL lanes8: build"
  exit 1
fi

# RUNS
# A run passes only when it exits 0, its last BENCH line is BENCH PASS and no failure is printed.
passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  log="$build/$name.log"
  start=$SECONDS
  status=0
  timeout 300 "$build/obj/Vanc_engine_tb" $run +lanes=8 +period_ns=9.0422 > "$log" 2>&1 || status=$?
  verdict=$(grep '^BENCH' "$log" | tail -n 1 || true)
  if [[ $status -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "PASS lanes8 $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL lanes8 $name (exit $status); last lines of $log:"
    tail -n 15 "$log"
  fi
  grep '^FIGURE' "$log" || true
done

echo "lanes8: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
