import argparse
import json
import os
import sys
from concurrent.futures import ThreadPoolExecutor

from bench_build import ROOT, BenchError, build, run

NEW_TESTS = ["+test=mic_fault"]


def design_files(path):
    with open(os.path.join(ROOT, path)) as design:
        return json.load(design)


def test_of(plusargs):
    return plusargs.split()[0].removeprefix("+test=")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Adapting frames of each bench test on the release 1.0 RTL and on the ECO 1 RTL.")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True, help="logs and the table")
    parser.add_argument("--builds", help="build folder, kept between calls; default: --out")
    parser.add_argument("--release-design", default="design.json")
    parser.add_argument("--eco-design", default="build/eco1/design.json")
    parser.add_argument("--release-bench", default="build/eco1/src/tb")
    parser.add_argument("--eco-bench", default="build/eco1/src/tb")
    parser.add_argument("--eco-name", default="eco1", help="name of the ECO 1 build")
    parser.add_argument("--tests", help="comma-separated tests of the release's runs; all by default")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args(argv)

    release = design_files(arguments.release_design)
    eco = design_files(arguments.eco_design)
    runs = release["bench"]["plusargs"]
    if arguments.tests:
        wanted = arguments.tests.split(",")
        runs = [plusargs for plusargs in runs if test_of(plusargs) in wanted]
        if len(runs) != len(wanted):
            print(f"FAIL adapting frames: not every test of {arguments.tests} is a release run")
            return 1
    extra = [] if arguments.tests else NEW_TESTS
    lanes = arguments.lanes
    out = os.path.join(ROOT, arguments.out)
    builds = os.path.join(ROOT, arguments.builds or arguments.out)
    os.makedirs(out, exist_ok=True)

    # BUILDS
    try:
        with ThreadPoolExecutor(2) as pool:
            release_build = pool.submit(build, "release", release["files"], arguments.release_bench,
                                        lanes, builds, max(1, arguments.jobs // 2))
            eco_build = pool.submit(build, arguments.eco_name, eco["files"], arguments.eco_bench,
                                    lanes, builds, max(1, arguments.jobs // 2))
            binaries = {"release": release_build.result(), "eco1": eco_build.result()}
    except BenchError as error:
        print(f"FAIL adapting frames at {lanes} lanes: {error}")
        return 1

    # RUNS
    jobs = [("release", plusargs) for plusargs in runs] + [("eco1", plusargs) for plusargs in runs + extra]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {job: pool.submit(run, binaries[job[0]], job[1], lanes,
                                    os.path.join(out, f"{job[0]}_lanes{lanes}_{test_of(job[1])}.log"))
                   for job in jobs}
        results = {job: future.result() for job, future in futures.items()}

    failed = 0
    counts = {"release": {}, "eco1": {}}
    for (side, plusargs), (verdict, found) in results.items():
        test = test_of(plusargs)
        if verdict != "BENCH PASS":
            failed += 1
            print(f"FAIL bench {side} {plusargs} at {lanes} lanes: {verdict}")
        if test not in found:
            failed += 1
            print(f"FAIL bench {side} {plusargs} at {lanes} lanes: no count of adapting frames")
        counts[side].update(found)

    # COMPARISON
    table = [f"{'test':<20} {'release 1.0':>12} {'ECO 1':>8}"]
    equal = 0
    for plusargs in runs + extra:
        test = test_of(plusargs)
        before = counts["release"].get(test)
        after = counts["eco1"].get(test)
        table.append(f"{test:<20} {'-' if before is None else before:>12} {'-' if after is None else after:>8}")
        if plusargs in extra:
            continue
        if before is not None and before == after:
            equal += 1
        elif before is not None and after is not None:
            failed += 1
            print(f"FAIL adapting frames at {lanes} lanes, {test}: {before} under release 1.0, "
                  f"{after} under ECO 1")
    with open(os.path.join(out, f"adapting_frames_lanes{lanes}.txt"), "w") as summary:
        summary.write("\n".join(table) + "\n")
    print("\n".join(table))
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} adapting frames at {lanes} lanes: {equal} of {len(runs)} tests equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
