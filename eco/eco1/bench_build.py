import hashlib
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
CELL_MODELS = ["tb/sg13g2_mux2_1.v", "tb/sg13g2_slgcp_1.v"]
BENCH_FILES = ["anc_reference_pkg.sv", "anc_engine_tb.sv"]
DUT_LINE = "  anc_engine dut ("
RESULT = re.compile(r"^BENCH test (\w+): (\d+) adapting frames$")


class BenchError(Exception):
    pass


def kit_models():
    if "PDK_ROOT" not in os.environ:
        raise BenchError("PDK_ROOT is not set")
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(folder, name) for name in SRAM_MODELS]
    for path in models:
        if not os.path.isfile(path):
            raise BenchError(f"kit model missing: {path}")
    return models


def bench_copy(bench_dir, lanes, folder):
    """Copies the bench into folder, with the DUT at `lanes` lanes."""
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in BENCH_FILES:
        with open(os.path.join(bench_dir, name)) as source:
            text = source.read()
        if name == "anc_engine_tb.sv" and lanes != 16:
            if text.count(DUT_LINE) != 1:
                raise BenchError(f"dut instance not found in {bench_dir}/{name}")
            text = text.replace(DUT_LINE, f"  anc_engine #(.LANES({lanes})) dut (")
        path = os.path.join(folder, name)
        with open(path, "w") as copy:
            copy.write(text)
        paths.append(path)
    return paths


def build(name, rtl, bench_dir, lanes, out_dir, jobs=4):
    """Builds the bench with the given RTL; a build whose inputs are unchanged is kept."""
    folder = os.path.join(out_dir, f"{name}_lanes{lanes}")
    bench = bench_copy(bench_dir, lanes, os.path.join(folder, "tb"))
    sources = kit_models() + [os.path.join(ROOT, path) for path in CELL_MODELS] + list(rtl) + bench
    # Unoptimized C++ builds about seven times faster and runs these benches about four times
    # slower, which is the quicker way through a few short runs.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1", "-Wno-fatal",
               "-DFUNCTIONAL", "--top-module", "anc_engine_tb", "-Mdir", os.path.join(folder, "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as source:
            digest.update(source.read())
    stamp = os.path.join(folder, "stamp")
    binary = os.path.join(folder, "obj", "Vanc_engine_tb")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    log = os.path.join(folder, "build.log")
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    if status != 0 or not os.path.isfile(binary):
        raise BenchError(f"build {name} at {lanes} lanes failed, see {log}")
    with open(stamp, "w") as output:
        output.write(digest.hexdigest())
    return binary


def run(binary, plusargs, lanes, log, timeout=900):
    """Runs the bench once; returns the verdict line and the adapting frames of each test."""
    command = [binary] + plusargs.split() + [f"+lanes={lanes}", "+period_ns=9.0422"]
    with open(log, "w") as output:
        try:
            status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"time-out after {timeout} s", {}
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH")]
    counts = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    failures = [line for line in lines
                if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if status != 0:
        return f"exit {status}", counts
    if failures:
        return failures[0], counts
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "no BENCH PASS at the end", counts
    return "BENCH PASS", counts
