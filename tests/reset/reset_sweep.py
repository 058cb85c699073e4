import argparse
import itertools
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from period_sweep import name_of, run  # noqa: E402


# RUNS
# Every run is one set of plusargs: a case, one swept value, a seed and a pair of clock periods.
def runs_of(args):
    sweep_name, *sweep_values = args.sweep
    for case, value, seed, clocks in itertools.product(args.run, sweep_values, args.seeds, args.clocks):
        frm, mem = clocks.split(":")
        yield f"{case} +{sweep_name}={value} +seed={seed} +period_ns={frm} +mem_period_ns={mem}"


# With --expect every run must fail, with a line that matches each expected message. The lines
# found are returned in place of the first failure.
def verdict(reason, log, expect):
    if expect is None:
        return reason, reason
    if not reason:
        return "passed, where it must fail", ""
    with open(log) as handle:
        lines = [line.strip() for line in handle]
    found = []
    for pattern in expect:
        match = next((line for line in lines if pattern.search(line)), None)
        if match is None:
            return f"failed without the expected message {pattern.pattern!r}: {reason}", reason
        found.append(match)
    return "", " | ".join(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="binary of the reset bench")
    parser.add_argument("--name", required=True, help="target name in the verdict lines")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", nargs="+", required=True, help="plusargs of each case")
    parser.add_argument("--sweep", nargs="+", required=True, help="plusarg name, then its values")
    parser.add_argument("--seeds", nargs="+", default=["1"])
    parser.add_argument("--clocks", nargs="+", default=["10:11.111", "9:10"],
                        help="clk_frm:clk_mem periods in ns")
    parser.add_argument("--expect", nargs="+", help="messages that every run must fail with")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    if not os.access(args.bench, os.X_OK):
        print(f"FAIL {args.name}: {args.bench} is missing")
        return 1
    if len(args.sweep) < 2:
        print(f"FAIL {args.name}: --sweep needs a plusarg name and at least one value")
        return 1
    expect = [re.compile(pattern) for pattern in args.expect] if args.expect else None
    os.makedirs(args.out, exist_ok=True)

    def one(plusargs):
        log = os.path.join(args.out, f"bench.{name_of(plusargs)}.log")
        reason, seconds = run(args.bench, plusargs, log, args.timeout)
        problem, message = verdict(reason, log, expect)
        outcome = "FAIL" if problem else "PASS"
        if expect is None:
            line = f"{outcome} bench {plusargs} ({seconds:.1f} s)" + (f": {problem}" if problem else "")
        elif problem:
            line = f"{outcome} bench {plusargs} ({seconds:.1f} s): {problem}"
        else:
            line = f"{outcome} bench {plusargs} fails as expected ({seconds:.1f} s): {message}"
        return plusargs, problem, line

    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for plusargs, problem, line in pool.map(one, runs_of(args)):
            print(line, flush=True)
            results.append((plusargs, problem))

    failed = [plusargs for plusargs, problem in results if problem]
    print(f"{args.name}: {len(results)} runs, {len(results) - len(failed)} passed, {len(failed)} failed")
    for plusargs in failed:
        print(f"FAIL {args.name}: {plusargs}")
    if not failed:
        print(f"PASS {args.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
