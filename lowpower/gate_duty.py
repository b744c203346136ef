"""Enable duty of the new clock gates over the bench's power window, and the clock power saved.

The bench runs the workload twice with tests/gate_duty.sv bound to every gate: once for the
window (FIGURE window_start_ns and window_end_ns), once to count each enable inside it. Gates of
the netlist that the base netlist lacks are the new ones; each is charged its own power and its
flip-flops keep the share of their free-clock power that the duty gives.
"""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco", "eco1"))
from bench_build import ROOT, BenchError, build, run  # noqa: E402
from free_flops import instances  # noqa: E402

MONITOR = "tests/gate_duty.sv"
FREE_FLOP_UW = 4.7
GATE_UW = 1.9
DUTY = re.compile(r"^DUTY anc_engine_tb\.dut\.(\S+)\.u_gate_duty (\d+) (\d+)$")
FIGURE = re.compile(r"^FIGURE (window_start_ns|window_end_ns) (\d+)$")


def gates_of(netlist):
    """Gate name (without .u_cell) to the number of flip-flops on its output."""
    gate_net, flops_on = {}, defaultdict(int)
    for cell, name, pins in instances(netlist):
        if "GCLK" in pins:
            gate_net[name.removesuffix(".u_cell")] = pins["GCLK"]
        elif "CLK" in pins and "Q" in pins:
            flops_on[pins["CLK"]] += 1
    return {gate: flops_on[net] for gate, net in gate_net.items()}


def group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args(argv)

    with open(os.path.join(ROOT, arguments.design)) as design:
        design = json.load(design)
    bench_dir = os.path.dirname(design["bench"]["files"][0])
    out = os.path.join(ROOT, arguments.out)
    try:
        binary = build("duty", list(design["files"]) + [MONITOR], bench_dir, 16, out, arguments.jobs)
    except BenchError as error:
        print(f"FAIL {error}")
        return 1

    # WINDOW, THEN DUTY
    log = os.path.join(out, "workload_window.log")
    verdict, _ = run(binary, "+test=workload", 16, log)
    window = dict((match.group(1), match.group(2)) for match in map(FIGURE.match, open(log)) if match)
    if verdict != "BENCH PASS" or len(window) != 2:
        print(f"FAIL workload run without a verdict of BENCH PASS and a window: {verdict} ({log})")
        return 1
    log = os.path.join(out, "workload_duty.log")
    verdict, _ = run(binary, f"+test=workload +duty_from_ns={window['window_start_ns']} "
                     f"+duty_to_ns={window['window_end_ns']}", 16, log)
    duty = {}
    for match in map(DUTY.match, open(log)):
        if match:
            duty[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if verdict != "BENCH PASS" or not duty:
        print(f"FAIL duty run: {verdict}, {len(duty)} gates counted ({log})")
        return 1

    # SAVING BY GROUP
    gates = gates_of(os.path.join(ROOT, arguments.netlist))
    base = gates_of(os.path.join(ROOT, arguments.base_netlist))
    new = sorted(set(gates) - set(base))
    missing = [gate for gate in new if gate not in duty]
    if missing:
        print(f"FAIL no duty counted for {', '.join(missing)}")
        return 1
    groups = defaultdict(lambda: [0, 0, 0, 0.0])
    for gate in new:
        enabled, cycles = duty[gate]
        entry = groups[group(gate)]
        entry[0] += 1
        entry[1] += gates[gate]
        entry[2] += enabled
        entry[3] += gates[gate] * FREE_FLOP_UW * (1 - enabled / cycles) - GATE_UW
    cycles = next(iter(duty.values()))[1]
    print(f"window: {window['window_start_ns']} to {window['window_end_ns']} ns, {cycles} cycles")
    print(f"{'group':<40} {'gates':>5} {'flops':>6} {'duty %':>7} {'saved uW':>9}")
    total = [0, 0, 0.0]
    for name, (count, flops, enabled, saved) in sorted(groups.items()):
        print(f"{name:<40} {count:>5} {flops:>6} {100 * enabled / (count * cycles):>7.2f} {saved:>9.1f}")
        total = [total[0] + count, total[1] + flops, total[2] + saved]
    print(f"{'total':<40} {total[0]:>5} {total[1]:>6} {'':>7} {total[2]:>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
