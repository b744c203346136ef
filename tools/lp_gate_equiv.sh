#!/usr/bin/env bash
# LOW-POWER RTL AGAINST RELEASE 1.2'S RTL, MODULE BY MODULE
# Arguments: the working folder, release 1.2's patched sources and the low-power sources (each
# a folder holding rtl/). Every module whose file differs, other than the top, is proved equal
# in mode func (scan_en held at 0): eqcheck takes release 1.2's RTL of the module as the golden
# and gatesyn's synthesis of the low-power RTL as the candidate, with clock_gates: as_enables,
# so that a gate may stand for the enable that release 1.2's register had. Modules with a LANES
# parameter are proved at 16 and at 8 lanes, the two widths that the bench runs. The top's
# wiring is proved apart (lowpower/top_wiring_proof.py), since eqcheck gave no answer on the
# whole design in 1,200 s (tools/log_excerpts.rst). Exit 0 only if every module is EQUIVALENT.
set -euo pipefail

folder=$(realpath -m "$1")
old=$(realpath "$2")
new=$(realpath "$3")
threads=${CHECK_THREADS:-4}
wall=${LP_GATE_EQUIV_WALL_S:-600}
lib=$(echo $SLOW_LIBS | tr ' ' '\n' | grep sg13g2_stdcell_slow)
[ -f "$lib" ] || { echo "FAIL lp-gate-equiv: no standard-cell library in SLOW_LIBS"; exit 5; }
[ -f "$TECH_LEF" ] || { echo "FAIL lp-gate-equiv: no technology LEF ($TECH_LEF)"; exit 5; }
rm -rf "$folder"
mkdir -p "$folder"

# MODULES
changed=()
for file in "$new"/rtl/*.sv; do
    name=$(basename "$file" .sv)
    [ -f "$old/rtl/$name.sv" ] || { echo "FAIL lp-gate-equiv: $name.sv is not in $old/rtl"; exit 4; }
    if cmp -s "$file" "$old/rtl/$name.sv"; then
        echo "same file: $name"
    elif [ "$name" != anc_engine ]; then
        changed+=("$name")
    fi
done
[ ${#changed[@]} -gt 0 ] || { echo "FAIL lp-gate-equiv: no changed module"; exit 4; }

status=0
for module in "${changed[@]}"; do
    widths=(default)
    if grep -q "parameter int LANES" "$new/rtl/$module.sv"; then
        widths=(16 8)
    fi
    for lanes in "${widths[@]}"; do
        run=$module
        params=()
        if [ "$lanes" != default ]; then
            run=${module}_$lanes
            params=(-G "LANES=$lanes")
        fi
        work=$folder/$run
        mkdir -p "$work/ref" "$work/net" "$work/golden"

        # The golden with an unread scan_en input where only the low-power module has the port
        cp "$old/rtl/$module.sv" "$work/golden/$module.sv"
        if grep -Eq "^\s*input\s+logic\s+scan_en," "$new/rtl/$module.sv" \
            && ! grep -Eq "^\s*input\s+logic\s+scan_en," "$old/rtl/$module.sv"; then
            sed -i -E '0,/^(\s*)input(\s+)logic(\s+)rst_n,/s//&\n\1input\2logic\3scan_en,  \/\/ unread, added for the check/' \
                "$work/golden/$module.sv"
            grep -q "unread, added for the check" "$work/golden/$module.sv" \
                || { echo "FAIL lp-gate-equiv: no rst_n input in $module to put scan_en after"; exit 4; }
        fi
        gatesyn ref --top "$module" --lib "$lib" "${params[@]}" --ignore-assertions --threads "$threads" \
            --findings "$work/ref/findings.txt" -o "$work/ref/$module.v" \
            "$work/golden/$module.sv" "$old/rtl/cg_gate.sv" > "$work/ref/ref.log" 2>&1 \
            || { tail -n 20 "$work/ref/ref.log"; echo "FAIL lp-gate-equiv: no reference of $run"; exit 5; }
        if grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/ref/findings.txt"; then
            echo "FAIL lp-gate-equiv: the reference of $run has findings that the job does not allow"
            exit 4
        fi
        gatesyn --top "$module" --lib "$lib" --lef "$TECH_LEF" --threads "$threads" --same-polarity "${params[@]}" \
            -o "$work/net/$module.v" "$new/rtl/$module.sv" "$new/rtl/cg_gate.sv" > "$work/net/synth.log" 2>&1 \
            || { tail -n 20 "$work/net/synth.log"; echo "FAIL lp-gate-equiv: no synthesis of $run"; exit 5; }
        {
            echo "input_paths:"
            echo "  - ['ref/$module.v', 'ref/$module.v.boxes']"
            echo "  - ['net/$module.v', 'ref/$module.v.boxes']"
            echo "verilog_design1_top: $module"
            echo "verilog_design2_top: $module"
            echo "liberty_files: [$lib]"
            echo "mode: replace"
            echo "coarse_cells: true"
            echo "golden_x: free"
            echo "clock_gates: as_enables"
            echo "clock: [clk]"
            echo "constants: {scan_en: 0}"
            echo "reset: {rst_n: 0}"
            echo "reset_cycles: 3"
            echo "threads: $threads"
            echo "budget_wall_s: $wall"
            echo "report_json: report.json"
            echo "log_file: equiv.log"
        } > "$work/job.yaml"
        result=0
        (cd "$work" && timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1) || result=$?
        verdict=$(grep -o "Verdict: [A-Z-]* (exit [0-9])" "$work/run.log" | tail -n 1 || true)
        [ -n "$verdict" ] || verdict="no verdict line"
        echo "$run: eqcheck exit $result, $verdict, $(grep -c sg13g2_slgcp_1 "$work/net/$module.v") gates in the candidate"
        [ "$result" -eq 0 ] || status=1
    done
done
exit $status
