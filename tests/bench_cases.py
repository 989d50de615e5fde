#!/usr/bin/env python3
# =============================================================================
# bench_cases.py
# Damaged bench expectations, each of which must fail
# =============================================================================

import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "bench_cases"
JOBS = int(os.environ.get("JOBS", "2"))
PERIOD = "+period_ns=0.88888"
RUN_SECONDS = 900

RTL_FOLDERS = ["rtl/common", "rtl/lane_group", "rtl/top"]
BENCH = [
    "model/thrasher_ed_model_pkg.sv",
    "tb/axi_lite_if.sv",
    "tb/axi_lite_master_pkg.sv",
    "tb/thrasher_ed_tb_if.sv",
    "tb/thrasher_ed_tb_pkg.sv",
    "tb/thrasher_ed_tb.sv",
]

# The damaged class code dominates the build, so every case is compiled
# without optimization. A run then takes about eight times as long.
VERILATOR = ["verilator", "--cc", "--exe", "--main", "--timing", "--assert",
             "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
             "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
             "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
             "--prefix", "Vbench", "--top-module", "thrasher_ed_tb", "-o", "bench"]
MAKE_OPTIONS = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]


# -----------------------------------------------------------------------------
# Case header: the run and the failure message that the damage must cause
# -----------------------------------------------------------------------------
def read_header(case):
    fields = {}
    for line in case.read_text().splitlines():
        if line.startswith(("--- ", "diff ")):
            break
        if ":" in line:
            key, value = line.split(":", 1)
            fields[key.strip()] = value.strip()
    missing = [key for key in ("Run", "Fails") if not fields.get(key)]
    if missing:
        raise ValueError(f"header lacks {', '.join(missing)}")
    return fields["Run"].split(), fields["Fails"]


def build(case, work):
    shutil.rmtree(work, ignore_errors=True)
    source = work / "src"
    for folder in ("tb", "model"):
        shutil.copytree(ROOT / folder, source / folder)
    with open(case) as patch_text, open(work / "patch.log", "w") as log:
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(source)],
                                 stdin=patch_text, stdout=log, stderr=subprocess.STDOUT)
    if applied.returncode != 0:
        return f"the damage does not apply to the bench, see {work / 'patch.log'}"

    rtl = sorted(str(path) for path in (ROOT / "sim").glob("*.v"))
    for folder in RTL_FOLDERS:
        rtl += sorted(str(path) for path in (ROOT / folder).glob("*.sv"))
    command = VERILATOR + ["--Mdir", str(work / "obj"), *rtl, *(str(source / name) for name in BENCH)]
    with open(work / "build.log", "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if done.returncode == 0:
            done = subprocess.run(["make", "-C", str(work / "obj"), "-f", "Vbench.mk", *MAKE_OPTIONS],
                                  stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        return f"the damaged bench does not build, see {work / 'build.log'}"
    return ""


# -----------------------------------------------------------------------------
# Verdict: the damaged check fails, and nothing of the bench's follows
# -----------------------------------------------------------------------------
def judge(lines, message):
    failures = [number for number, line in enumerate(lines) if line.startswith("BENCH FAIL")]
    if any(line.startswith("BENCH PASS") for line in lines):
        return "the run printed BENCH PASS"
    if not failures:
        return "the run printed no BENCH FAIL"
    first = failures[0]
    if first == 0 or message not in lines[first - 1]:
        return f"the run failed elsewhere: {lines[first - 1] if first else 'no failure message'}"
    after = [line for line in lines[first + 1:] if line.strip() and not line.startswith("- ")]
    if after:
        return f"the bench printed on after its failure: {after[0]}"
    return ""


def run_case(case):
    name = case.stem
    work = BUILD / name
    try:
        plusargs, message = read_header(case)
    except ValueError as problem:
        return name, f"{case.name} {problem}"
    problem = build(case, work)
    if problem:
        return name, problem
    log = work / "run.log"
    command = [str(work / "obj" / "bench"), "+verilator+seed+1", *plusargs, PERIOD]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return name, f"the run did not end within {RUN_SECONDS} s"
    if done.returncode != 0:
        return name, f"the run crashed with exit code {done.returncode}, see {log}"
    problem = judge(log.read_text(errors="replace").splitlines(), message)
    return name, problem


# A recorded run judged alone: --judge LOG MESSAGE
def judge_log(log, message):
    problem = judge(Path(log).read_text(errors="replace").splitlines(), message)
    if problem:
        sys.exit(f"FAIL: {log}: {problem}")
    print(f"{log}: the damaged check failed as it must")


def main():
    if sys.argv[1:2] == ["--judge"]:
        if len(sys.argv) != 4:
            sys.exit("usage: bench_cases.py --judge LOG MESSAGE")
        judge_log(sys.argv[2], sys.argv[3])
        return
    names = sys.argv[1:]
    cases = sorted(CASES.glob("bench_*.patch"))
    if names:
        cases = [case for case in cases if case.stem in names]
        if len(cases) != len(names):
            sys.exit(f"FAIL: no bench case named {', '.join(set(names) - {case.stem for case in cases})}")
    if not cases:
        sys.exit("FAIL: no bench case found in tests/cases")
    BUILD.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(run_case, cases))
    missed = 0
    for name, problem in results:
        if problem:
            missed += 1
            print(f"{name:36} FAIL: {problem}")
        else:
            print(f"{name:36} fails as it must")
    if missed:
        sys.exit(f"FAIL: {missed} of {len(results)} damaged expectations did not fail as they must")
    print(f"PASS: all {len(results)} damaged expectations fail")


if __name__ == "__main__":
    main()
