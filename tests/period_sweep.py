import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

PERIODS = ["7", "8", "9", "10", "11.111", "12", "13"]
SEEDS = ["1", "2", "3"]
SWEPT = re.compile(r"^\+(seed|mem_period_ns|period_ns)=")
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")


# RUNS
# Every run reads +seed, so each plusarg set is taken once with its seed and clk_mem period
# removed, and then given each seed and period of the sweep.
def plain(plusargs):
    return " ".join(arg for arg in plusargs.split() if not SWEPT.match(arg))


def unique(sets):
    seen = []
    for item in sets:
        if item not in seen:
            seen.append(item)
    return seen


def read_runs(design):
    with open(design) as handle:
        setup = json.load(handle)
    clk_frm = setup["clocks"][0]["period_ns"]
    return clk_frm, unique(plain(item) for item in setup["bench"]["plusargs"])


def name_of(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


# ONE RUN
def last_line(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1].strip() if lines else ""


def run(binary, plusargs, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run([binary] + plusargs.split(), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        status = None
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(output)

    failures = [line.strip() for line in output.splitlines() if FAILURE.search(line)]
    if status is None:
        reason = f"timed out after {timeout} s"
    elif status != 0:
        reason = f"ended with status {status}" + (f": {failures[0]}" if failures else "")
    elif failures:
        reason = failures[0]
    elif last_line(output) != "BENCH PASS":
        reason = "no BENCH PASS line at the end"
    else:
        reason = ""
    return reason, seconds


# SWEEP
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="binary of the top-level bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--name", default="period-sweep", help="target name in the verdict lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--periods", nargs="+", default=PERIODS)
    parser.add_argument("--seeds", nargs="+", default=SEEDS)
    parser.add_argument("--tests", nargs="+", help="only these +test values")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    if not os.access(args.bench, os.X_OK):
        print(f"FAIL {args.name}: {args.bench} is missing")
        return 1
    clk_frm, main_sets = read_runs(args.design)
    if args.tests:
        main_sets = [item for item in main_sets
                     if any(f"+test={test}" in item.split() for test in args.tests)]
        if not main_sets:
            print(f"FAIL {args.name}: no run of {args.design} has +test={' or '.join(args.tests)}")
            return 1

    jobs = []
    for period in args.periods:
        for seed in args.seeds:
            swept = f"+seed={seed} +mem_period_ns={period} +period_ns={clk_frm:g}"
            for item in main_sets:
                jobs.append(f"{item} {swept}".strip())

    os.makedirs(args.out, exist_ok=True)

    def one(plusargs):
        name = f"bench.{name_of(plusargs)}"
        reason, seconds = run(args.bench, plusargs, os.path.join(args.out, f"{name}.log"), args.timeout)
        verdict = "FAIL" if reason else "PASS"
        line = f"{verdict} bench {plusargs} ({seconds:.1f} s)"
        print(line + (f": {reason}" if reason else ""), flush=True)
        return name, reason

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, jobs))

    failed = [name for name, reason in results if reason]
    print(f"{args.name}: {len(results)} runs at clk_frm {clk_frm:g} ns and clk_mem {', '.join(args.periods)} ns, "
          f"{len(results) - len(failed)} passed, {len(failed)} failed")
    for name in failed:
        print(f"FAIL {args.name}: {name}")
    if not failed:
        print(f"PASS {args.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
