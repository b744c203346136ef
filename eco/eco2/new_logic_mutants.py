import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco1"))
from bench_build import ROOT, BenchError, build, run  # noqa: E402


def mutant(patch, design, bench, test, out, jobs):
    """Builds the bench on a copy of the ECO 2 RTL with one patch applied and runs the test."""
    name = os.path.basename(patch).removesuffix(".patch")
    folder = os.path.join(out, name)
    shutil.rmtree(os.path.join(folder, "rtl"), ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, design["src"], "rtl"), os.path.join(folder, "rtl"))
    with open(os.path.join(ROOT, patch)) as change:
        status = subprocess.call(["patch", "-s", "-p1", "-d", folder, "--no-backup-if-mismatch"],
                                 stdin=change)
    if status != 0:
        return name, False, f"patch {patch} does not apply"
    rtl = [os.path.join(folder, "rtl", os.path.basename(path)) for path in design["files"]]
    try:
        binary = build(name, rtl, bench, 16, out, jobs)
    except BenchError as error:
        return name, False, str(error)
    verdict, _ = run(binary, test, 16, os.path.join(out, f"{name}.log"))
    return name, True, verdict


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Mutants of the ECO 2 RTL change, each of which the bench must fail.")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--survivor", action="append", default=[],
                        help="a patch that no input at the ports can show, which must survive")
    parser.add_argument("--out", required=True)
    parser.add_argument("--src", default="build/eco2/src")
    parser.add_argument("--test", default="+test=readback_pair")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args(argv)

    with open(os.path.join(ROOT, arguments.src, "design.json")) as source:
        design = {"files": json.load(source)["files"], "src": arguments.src}
    bench = os.path.join(arguments.src, "tb")
    out = os.path.join(ROOT, arguments.out)
    os.makedirs(out, exist_ok=True)
    patches = arguments.patches + arguments.survivor
    workers = min(arguments.jobs, len(patches))
    with ThreadPoolExecutor(workers) as pool:
        results = list(pool.map(lambda patch: mutant(patch, design, bench, arguments.test, out,
                                                     max(1, arguments.jobs // workers)),
                                patches))

    failed = 0
    caught = 0
    for patch, (name, ran, verdict) in zip(patches, results):
        expected = "survives" if patch in arguments.survivor else "caught"
        if not ran:
            failed += 1
            print(f"FAIL {name}: {verdict}")
        elif verdict != "BENCH PASS":
            caught += 1
            failed += expected != "caught"
            print(f"{'PASS' if expected == 'caught' else 'FAIL'} {name} caught by {arguments.test}: {verdict}")
        else:
            failed += expected != "survives"
            print(f"{'PASS' if expected == 'survives' else 'FAIL'} {name} not caught by {arguments.test}")
    print(f"new logic mutants: {caught} of {len(patches)} caught, "
          f"{len(arguments.survivor)} expected to survive")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
