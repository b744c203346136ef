import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco1"))
from bench_build import ROOT, BenchError, build, run  # noqa: E402

HEADER = re.compile(r"^HEADER ([0-9a-f]{8}) offered (-?\d+) accepted (\d+)$")
COUNT = re.compile(r"^BENCH test (\w+): (\d+) adapting frames$")
FAULTS = re.compile(r"^BENCH test (\w+): (\d+) mic faults, (\d+) with adapt_en written again, "
                    r"(\d+) followed by an adapting frame$")
READBACK = 0x6

# The egress ready of backpressure is drawn from the bench's random source in every cycle, so its
# later packets follow the cycle in which each header is accepted.
CYCLE_DRAWS = {"backpressure"}


def test_of(plusargs):
    return plusargs.split()[0].removeprefix("+test=")


def tests_of(plusargs):
    return test_of(plusargs).split("+")


def read_log(path):
    """Headers, adapting frames and mic faults of each test of one run."""
    tests = {}
    headers = []
    for line in open(path).read().splitlines():
        match = HEADER.match(line)
        if match:
            headers.append((int(match.group(1), 16), int(match.group(2)), int(match.group(3))))
            continue
        match = COUNT.match(line)
        if match:
            tests[match.group(1)] = {"count": int(match.group(2)), "headers": headers}
            headers = []
            continue
        match = FAULTS.match(line)
        if match and match.group(1) in tests:
            tests[match.group(1)]["faults"] = tuple(int(value) for value in match.group(2, 3, 4))
    return tests


def one_cycle_rule(old, new, index):
    """Whether header `index` is one that the decode cycle of a register READBACK holds: first
    offered in t2, taken at once under 1.1 and a cycle later under 1.2."""
    data, offered, accepted = old[index]
    if index == 0 or data >> 28 == READBACK or new[index][:2] != (data, offered):
        return False
    before, _, before_accepted = old[index - 1]
    return (before >> 28 == READBACK and (before >> 24) & 3 in (0, 3) and new[index - 1][2] == before_accepted
            and offered == before_accepted + 2 and accepted == offered and new[index][2] == offered + 1)


def compare(test, old, new, cycle_draws=CYCLE_DRAWS):
    """Returns (passed, lines) for one test run under 1.1 and under 1.2."""
    before, after = old["count"], new["count"]
    old_headers, new_headers = old["headers"], new["headers"]
    old_data = [data for data, _, _ in old_headers]
    new_data = [data for data, _, _ in new_headers]
    length = min(len(old_data), len(new_data))
    parting = next((i for i in range(length) if old_data[i] != new_data[i]),
                   None if len(old_data) == len(new_data) else length)
    common = length if parting is None else parting
    moved = [i for i in range(common) if old_headers[i][2] != new_headers[i][2]]
    if parting is None:
        note = f"{len(moved)} of {len(old_data)} headers accepted later"
        if before == after:
            return True, [f"PASS {test}: {before} adapting frames under both, packet stream unchanged ({note})"]
        return False, [f"FAIL {test}: {before} adapting frames under 1.1, {after} under 1.2, "
                       f"packet stream unchanged ({note})"]

    # The runs part: allowed only after a header that the one-cycle rule delays, in a test whose
    # draws follow the acceptance cycle
    old_part = old_headers[parting] if parting < len(old_headers) else None
    new_part = new_headers[parting] if parting < len(new_headers) else None
    where = (f"header {parting + 1}: "
             f"{'none' if old_part is None else f'{old_part[0]:08x} in cycle {old_part[2]}'} under 1.1, "
             f"{'none' if new_part is None else f'{new_part[0]:08x} in cycle {new_part[2]}'} under 1.2")
    lines = [f"{test}: the packet streams part at {where}"]
    delayed = next((i for i in moved if one_cycle_rule(old_headers, new_headers, i)), None)
    first = moved[0] if moved else None
    if first is not None:
        data, offered, accepted = old_headers[first]
        lines.append(f"{test}: first header accepted later: {first + 1}, {data:08x} offered in cycle {offered}, "
                     f"accepted in {accepted} under 1.1 and in {new_headers[first][2]} under 1.2")
    if delayed is None:
        lines.append(f"FAIL {test}: no header delayed by the one-cycle rule before the streams part "
                     f"({before} adapting frames under 1.1, {after} under 1.2)")
        return False, lines
    data, offered, accepted = old_headers[delayed]
    readback = old_headers[delayed - 1]
    lines.append(f"{test}: header {delayed + 1}, {data:08x}, first offered in cycle {offered}, two cycles after "
                 f"READBACK {readback[0]:08x} was accepted, is taken in cycle {accepted} under 1.1 and "
                 f"{new_headers[delayed][2]} under 1.2")
    if test not in cycle_draws:
        lines.append(f"FAIL {test}: its packets do not follow the acceptance cycle, yet the streams part "
                     f"({before} adapting frames under 1.1, {after} under 1.2)")
        return False, lines

    # After the parting the test must still adapt after each mic fault as its CTRL writes ask
    passed = True
    for side, result in (("1.1", old), ("1.2", new)):
        faults = result.get("faults")
        if faults is None:
            lines.append(f"FAIL {test}: no count of mic faults under {side}")
            passed = False
            continue
        count, restored, adapted = faults
        lines.append(f"{test}: under {side} {count} mic faults, {restored} with adapt_en written again, "
                     f"{adapted} followed by an adapting frame")
        if restored != adapted:
            lines.append(f"FAIL {test}: under {side} {restored - adapted} mic faults not followed by adaptation "
                         "although adapt_en was written again")
            passed = False
    verdict = "PARTS" if passed else "FAIL"
    lines.append(f"{verdict} {test}: {before} adapting frames under 1.1, {after} under 1.2, the streams part "
                 f"in cycle {old_part[2] if old_part else new_part[2]} after the delayed header {data:08x}")
    return passed, lines


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Adapting frames of each bench test on the release 1.1 RTL and on the ECO 2 RTL.")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True, help="logs and the table")
    parser.add_argument("--builds", help="build folder, kept between calls; default: --out")
    parser.add_argument("--old-design", default="build/eco1/design.json")
    parser.add_argument("--new-design", default="build/eco2/design.json")
    parser.add_argument("--old-bench", default="build/eco2/src/tb")
    parser.add_argument("--new-bench", default="build/eco2/src/tb")
    parser.add_argument("--old-plusargs", default="+trace_headers +readback_rule=0",
                        help="added to every run on the 1.1 RTL, which breaks the READBACK rule")
    parser.add_argument("--new-plusargs", default="+trace_headers")
    parser.add_argument("--new-name", default="eco2", help="name of the ECO 2 build")
    parser.add_argument("--tests", help="comma-separated runs of release 1.1; all by default")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--logs", nargs=2, metavar=("OLD", "NEW"),
                        help="compare the tests of two logs, without building or running")
    parser.add_argument("--cycle-draws", default=",".join(sorted(CYCLE_DRAWS)),
                        help="comma-separated tests whose packets follow the acceptance cycle")
    arguments = parser.parse_args(argv)
    cycle_draws = set(filter(None, arguments.cycle_draws.split(",")))

    if arguments.logs:
        old, new = (read_log(os.path.join(ROOT, path)) for path in arguments.logs)
        tests = [test for test in old if test in new]
        failed = 0 if tests else 1
        for test in tests:
            passed, lines = compare(test, old[test], new[test], cycle_draws)
            print("\n".join(lines))
            failed += not passed
        print(f"{'PASS' if failed == 0 else 'FAIL'} adapting frames of {len(tests)} tests in "
              f"{arguments.logs[0]} and {arguments.logs[1]}")
        return 1 if failed else 0

    with open(os.path.join(ROOT, arguments.old_design)) as design:
        old_design = json.load(design)
    with open(os.path.join(ROOT, arguments.new_design)) as design:
        new_design = json.load(design)
    old_runs = old_design["bench"]["plusargs"]
    new_runs = new_design["bench"]["plusargs"]
    if arguments.tests:
        wanted = arguments.tests.split(",")
        old_runs = [plusargs for plusargs in old_runs if set(tests_of(plusargs)) & set(wanted)]
        new_runs = [plusargs for plusargs in new_runs if set(tests_of(plusargs)) & set(wanted)]
        if not set(wanted) <= {test for plusargs in old_runs for test in tests_of(plusargs)}:
            print(f"FAIL adapting frames: not every run of {arguments.tests} is a run of release 1.1")
            return 1
    lanes = arguments.lanes
    out = os.path.join(ROOT, arguments.out)
    builds = os.path.join(ROOT, arguments.builds or arguments.out)
    os.makedirs(out, exist_ok=True)

    # BUILDS
    try:
        with ThreadPoolExecutor(2) as pool:
            old_build = pool.submit(build, "eco1", old_design["files"], arguments.old_bench, lanes, builds,
                                    max(1, arguments.jobs // 2))
            new_build = pool.submit(build, arguments.new_name, new_design["files"], arguments.new_bench, lanes,
                                    builds, max(1, arguments.jobs // 2))
            binaries = {"1.1": old_build.result(), "1.2": new_build.result()}
    except BenchError as error:
        print(f"FAIL adapting frames at {lanes} lanes: {error}")
        return 1

    # RUNS
    jobs = ([("1.1", f"{plusargs} {arguments.old_plusargs}") for plusargs in old_runs]
            + [("1.2", f"{plusargs} {arguments.new_plusargs}") for plusargs in new_runs])
    logs = {job: os.path.join(out, f"{job[0].replace('.', '_')}_lanes{lanes}_{test_of(job[1]).replace('+', '_')}.log")
            for job in jobs}
    with ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {job: pool.submit(run, binaries[job[0]], job[1], lanes, logs[job]) for job in jobs}
        verdicts = {job: future.result()[0] for job, future in futures.items()}

    failed = 0
    results = {"1.1": {}, "1.2": {}}
    for (side, plusargs), verdict in verdicts.items():
        if verdict != "BENCH PASS":
            failed += 1
            print(f"FAIL bench {side} {plusargs} at {lanes} lanes: {verdict}")
        found = read_log(logs[(side, plusargs)])
        for test in tests_of(plusargs):
            if test not in found:
                failed += 1
                print(f"FAIL bench {side} {plusargs} at {lanes} lanes: no count of adapting frames of {test}")
        results[side].update(found)

    # COMPARISON
    table = [f"{'test':<20} {'1.1':>6} {'1.2':>6}  packet stream"]
    equal = 0
    old_tests = [test for plusargs in old_runs for test in tests_of(plusargs)]
    new_tests = [test for plusargs in new_runs for test in tests_of(plusargs)]
    for test in old_tests + [test for test in new_tests if test not in old_tests]:
        old, new = results["1.1"].get(test), results["1.2"].get(test)
        row = f"{test:<20} {'-' if old is None else old['count']:>6} {'-' if new is None else new['count']:>6}"
        if test not in old_tests or test not in new_tests:
            table.append(f"{row}  run under {'1.2' if test in new_tests else '1.1'} only")
            continue
        if old is None or new is None:
            table.append(f"{row}  not compared")
            continue
        passed, lines = compare(test, old, new, cycle_draws)
        print("\n".join(lines))
        parted = any(line.startswith("PARTS") for line in lines)
        table.append(f"{row}  {'parts' if parted else 'unchanged' if passed else 'differs'}")
        if passed and not parted:
            equal += 1
        failed += not passed
    with open(os.path.join(out, f"adapting_frames_lanes{lanes}.txt"), "w") as summary:
        summary.write("\n".join(table) + "\n")
    print("\n".join(table))
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} adapting frames at {lanes} lanes: {equal} of {len(old_tests)} tests equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
