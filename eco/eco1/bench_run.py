import argparse
import json
import os
import sys

from bench_build import ROOT, BenchError, build, run


def main(argv=None):
    parser = argparse.ArgumentParser(description="One run of the ECO 1 bench on the ECO 1 RTL.")
    parser.add_argument("plusargs")
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--design", default="build/eco1/design.json")
    parser.add_argument("--bench", default="build/eco1/src/tb")
    parser.add_argument("--builds", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args(argv)

    with open(os.path.join(ROOT, arguments.design)) as design:
        files = json.load(design)["files"]
    builds = os.path.join(ROOT, arguments.builds)
    try:
        binary = build("eco1", files, arguments.bench, arguments.lanes, builds, arguments.jobs)
    except BenchError as error:
        print(f"FAIL {arguments.plusargs}: {error}")
        return 1
    name = arguments.plusargs.split()[0].removeprefix("+test=")
    log = os.path.join(builds, f"run_lanes{arguments.lanes}_{name}.log")
    verdict, _ = run(binary, arguments.plusargs, arguments.lanes, log)
    passed = verdict == "BENCH PASS"
    print(f"{'PASS' if passed else 'FAIL'} {arguments.plusargs} at {arguments.lanes} lanes: {verdict} ({log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
