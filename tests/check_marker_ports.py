#!/usr/bin/env python3
# =============================================================================
# check_marker_ports.py
# Partition port rules of the realignment proof in the bench
# =============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

from check_covers import BENCH, PERIOD, ROOT, RUNS, rtl_files

MONITOR = "formal/marker_monitor.sv"
PARTITIONS = 4
SUMMARY = re.compile(r"MARKER PORT (\S+) faults (\d+) anchored (\d+) seven (\d+)")


def build(bind, folder):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique",
               "--x-assign", "unique", "--output-split-cfuncs", "1000", "--top-module", "thrasher_ed_tb",
               "--Mdir", str(folder / "obj"), "-o", "bench", "-j", os.environ.get("JOBS", "2"),
               "-CFLAGS", "-O1", *rtl_files(), MONITOR, str(bind), *BENCH]
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"FAIL: the bench did not build with {bind}, see {folder / 'build.log'}")
    return folder / "obj" / "bench"


# Every run must pass and report every partition, with no port rule broken
def run(program, folder, plusargs):
    name = plusargs.split("=", 1)[1]
    log = folder / f"{name}.log"
    with open(log, "w") as output:
        subprocess.run([str(program), "+verilator+seed+1", *plusargs.split(), PERIOD], cwd=ROOT,
                       stdout=output, stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text(errors="replace")
    summaries = SUMMARY.findall(text)
    faults = sum(int(found[1]) for found in summaries)
    anchored = sum(int(found[2]) for found in summaries)
    sevens = sum(int(found[3]) for found in summaries)
    problems = []
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append("no BENCH PASS")
    if len(summaries) != PARTITIONS:
        problems.append(f"{len(summaries)} of {PARTITIONS} partition summaries")
    if faults:
        problems.append(f"{faults} port rule faults")
    print(f"{name:12} faults {faults:3}  anchored cycles {anchored:8}  seven misses {sevens:3}  "
          f"{'; '.join(problems) if problems else 'ok'}")
    return not problems, sevens


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_marker_ports.py BIND_FILE BUILD_FOLDER")
    bind = Path(sys.argv[1]).resolve()
    folder = Path(sys.argv[2]).resolve()
    runs = [item for item in os.environ.get("PORT_RUNS", ";".join(RUNS)).split(";") if item.strip()]
    program = build(bind, folder)
    results = [run(program, folder, plusargs) for plusargs in runs]
    failed = sum(1 for passed, _ in results if not passed)
    sevens = sum(count for _, count in results)
    if failed:
        sys.exit(f"FAIL: {failed} of {len(results)} runs broke a port rule or did not pass")
    if sevens == 0:
        sys.exit("FAIL: no run missed seven markers in a row on a locked lane, so the lock rule went unchecked")
    print(f"PASS: {len(results)} runs keep the port rules, {sevens} times seven markers missed in a row")


if __name__ == "__main__":
    main()
