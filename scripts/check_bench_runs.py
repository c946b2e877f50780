#!/usr/bin/env python3
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time

if len(sys.argv) != 6:
    sys.exit("usage: check_bench_runs.py SOURCE_DIR WORK_DIR 'SIMULATOR COMMAND' JOBS TIMEOUT_S")
source, work, command, jobs, limit = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), float(sys.argv[5])

# the bench list and the first clock, as the design description gives them
try:
    design = json.load(open(os.path.join(source, "design.json")))
    bench = design["bench"]
    runs = bench["plusargs"]
    period = design["clocks"][0]["period_ns"]
    files = [os.path.join(source, name) for name in design["files"] + bench["files"]]
except (OSError, KeyError, IndexError, ValueError) as error:
    sys.exit(f"bench_runs: no bench list in {source}/design.json ({error}) FAIL")
if not runs:
    sys.exit("bench_runs: the bench list is empty FAIL")
os.makedirs(work, exist_ok=True)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(plusargs):
    name = run_name(plusargs)
    arguments = shlex.split(command) + files + ["--top", bench["top"]] + plusargs.split() + [f"+period_ns={period:g}"]
    start = time.monotonic()
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        try:
            status = subprocess.run(arguments, cwd=source, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = None
    return name, status, time.monotonic() - start


with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    results = list(pool.map(simulate, runs))

# a run passes on exit 0 with BENCH PASS as its last line and no failure before it
failed = 0
for name, status, seconds in results:
    lines = [line.strip() for line in open(os.path.join(work, f"{name}.log"), errors="replace") if line.strip()]
    errors = [line for line in lines if line.startswith(("ERROR", "BENCH FAIL"))]
    if status is None:
        verdict = f"time-out after {limit:g} s"
    elif status != 0:
        verdict = f"exit {status}"
    elif not lines or lines[-1] != "BENCH PASS":
        verdict = f"last line '{lines[-1] if lines else ''}'"
    elif errors:
        verdict = f"'{errors[0]}' before BENCH PASS"
    else:
        verdict = None
    if verdict is None:
        print(f"bench_runs: {name} {seconds:.1f} s PASS")
    else:
        failed += 1
        first = f", first error '{errors[0]}'" if errors and errors[0] not in verdict else ""
        print(f"bench_runs: {name} {seconds:.1f} s, {verdict}{first} FAIL")

print(f"bench_runs: {len(results) - failed} of {len(results)} runs passed {'PASS' if failed == 0 else 'FAIL'}")
sys.exit(1 if failed else 0)
