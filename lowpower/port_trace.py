"""Compares two designs' traces in every cycle of every bench run.

Both designs are built with the locked bench and a bound monitor, by default
tests/port_monitor.sv, which writes every port at each falling clock edge where one has changed.
A run passes when both benches pass and the two traces are equal up to the same last cycle.
"""
import argparse
import filecmp
import json
import os
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco", "eco1"))
from bench_build import ROOT, BENCH_FILES, BenchError, build, run  # noqa: E402



def load(path):
    with open(os.path.join(ROOT, path)) as design:
        design = json.load(design)
    bench_dir = os.path.dirname(design["bench"]["files"][0])
    return design["files"], bench_dir, design["bench"]["plusargs"]


def run_name(plusargs):
    return ",".join(word.removeprefix("+") for word in plusargs.split())


def changes(path):
    """The trace's lines as (cycle, ports), the last one (end cycle, None)."""
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if words[0] == "end":
                yield int(words[1]), None
                return
            yield int(words[0]), dict(word.split("=") for word in words[1:])


def first_difference(old_path, new_path):
    """The first cycle at which two traces part, with the ports that differ, or None."""
    old_ports, new_ports = {}, {}
    old_changes, new_changes = changes(old_path), changes(new_path)
    old_cycle, old_next = next(old_changes)
    new_cycle, new_next = next(new_changes)
    while True:
        cycle = min(old_cycle, new_cycle)
        if old_cycle == cycle and old_next is not None:
            old_ports = old_next
        if new_cycle == cycle and new_next is not None:
            new_ports = new_next
        old_ends = old_cycle == cycle and old_next is None
        new_ends = new_cycle == cycle and new_next is None
        if old_ends != new_ends:
            return cycle, f"one trace ends at cycle {cycle}, the other goes on"
        parted = [f"{name} {value} against {new_ports.get(name)}"
                  for name, value in old_ports.items() if new_ports.get(name) != value]
        if parted:
            return cycle, ", ".join(parted)
        if old_ends:
            return None
        if old_cycle == cycle:
            old_cycle, old_next = next(old_changes)
        if new_cycle == cycle:
            new_cycle, new_next = next(new_changes)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="design.json of the reference sources")
    parser.add_argument("--new", required=True, help="design.json of the sources under test")
    parser.add_argument("--lanes", type=int, nargs="+", default=[16])
    parser.add_argument("--tests", help="comma-separated test names; all of the bench's runs by default")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--monitor", default="tests/port_monitor.sv",
                        help="bound module that writes the trace to the file of its plusarg")
    parser.add_argument("--plusarg", default="port_trace")
    arguments = parser.parse_args(argv)

    old_rtl, old_bench, plusargs = load(arguments.old)
    new_rtl, new_bench, new_plusargs = load(arguments.new)
    if new_plusargs != plusargs:
        print(f"FAIL the bench runs of {arguments.new} differ from those of {arguments.old}")
        return 1
    for name in BENCH_FILES:
        if not filecmp.cmp(os.path.join(ROOT, old_bench, name), os.path.join(ROOT, new_bench, name), shallow=False):
            print(f"FAIL bench file {name} differs between {old_bench} and {new_bench}")
            return 1
    if arguments.tests:
        wanted = arguments.tests.split(",")
        plusargs = [entry for entry in plusargs if entry.split()[0].removeprefix("+test=") in wanted]
        if len(plusargs) != len(wanted):
            print(f"FAIL not every test of {arguments.tests} is a run of the bench")
            return 1

    out = os.path.join(ROOT, arguments.out)
    os.makedirs(out, exist_ok=True)

    # BUILDS
    # Two builds at a time, each compiling with half the jobs
    builds = [(side, rtl, bench, lanes) for lanes in arguments.lanes
              for side, rtl, bench in (("old", old_rtl, old_bench), ("new", new_rtl, new_bench))]
    build_jobs = max(1, arguments.jobs // 2)

    def make(entry):
        side, rtl, bench, lanes = entry
        return build(side, list(rtl) + [arguments.monitor], bench, lanes, out, build_jobs)

    try:
        with ThreadPoolExecutor(2) as pool:
            binaries = dict(zip([(side, lanes) for side, _, _, lanes in builds], pool.map(make, builds)))
    except BenchError as error:
        print(f"FAIL {error}")
        return 1

    # RUNS
    runs = [(side, lanes, entry) for lanes in arguments.lanes for entry in plusargs for side in ("old", "new")]

    def simulate(job):
        side, lanes, entry = job
        stem = os.path.join(out, f"{side}_lanes{lanes}_{run_name(entry).replace('=', '_').replace(',', '_')}")
        trace = stem + ".trace"
        if os.path.exists(trace):
            os.remove(trace)
        verdict, _ = run(binaries[(side, lanes)], f"{entry} +{arguments.plusarg}={trace}", lanes, stem + ".log")
        return job, verdict, trace, stem + ".log"

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = {(side, lanes, entry): (verdict, trace, log)
                   for (side, lanes, entry), verdict, trace, log in pool.map(simulate, runs)}

    # COMPARISON
    failed = 0
    for lanes in arguments.lanes:
        for entry in plusargs:
            name = f"{run_name(entry)} at {lanes} lanes"
            old_verdict, old_trace, old_log = results[("old", lanes, entry)]
            new_verdict, new_trace, new_log = results[("new", lanes, entry)]
            problems = []
            for side, verdict, log in (("old", old_verdict, old_log), ("new", new_verdict, new_log)):
                if verdict != "BENCH PASS":
                    problems.append(f"bench on the {side} sources: {verdict} ({log})")
            missing = [path for path in (old_trace, new_trace)
                       if not os.path.isfile(path) or not open(path).read().rstrip().splitlines()[-1:]
                       or not open(path).read().rstrip().splitlines()[-1].startswith("end ")]
            if missing:
                problems.append(f"no complete trace in {', '.join(missing)}")
            else:
                difference = first_difference(old_trace, new_trace)
                if difference:
                    cycle, text = difference
                    problems.insert(0, f"traces part at cycle {cycle}, {text}")
            if problems:
                failed += 1
                print(f"FAIL {name}: {'; '.join(problems)}")
                continue
            lines = sum(1 for _ in open(new_trace)) - 1
            cycles = open(new_trace).read().rstrip().splitlines()[-1].split()[1]
            figures = [line.strip() for line in open(new_log) if line.startswith("FIGURE")]
            print(f"PASS {name}: {cycles} cycles, {lines} changes, equal" + (f"; {', '.join(figures)}" if figures else ""))
            os.remove(old_trace)
            os.remove(new_trace)

    total = len(arguments.lanes) * len(plusargs)
    print(f"{arguments.plusarg.replace('_', ' ')}: {total - failed} of {total} runs equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
