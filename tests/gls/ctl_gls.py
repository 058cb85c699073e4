import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

KIT_NOTE = "sorry: ifnone with an edge-sensitive path is not supported"
ANNOTATION_ERROR = re.compile(r"SDF ERROR|SDF WARNING|VPI error|Could not|Error: ", re.I)
SUMMARY = re.compile(r"^(clk_\w+ \w+): (\d+) clk_out edges, shortest high ([\d.]+) ns, shortest low ([\d.]+) ns "
                     r"\(limit ([\d.]+) ns\)")
GRADE = re.compile(r"^grade (\w+): clk_frm ([\d.]+) ns, clk_mem ([\d.]+) ns")
PHASE_SLACK = 0.150  # ns under half the period that a phase may fall, as the bench allows
CAPTURE = re.compile(r"^\s*([\d.]+) ns  (clk_\w+ \w+) capture: 2 pulses ([\d.]+) ns apart")
CLOSED = re.compile(r"^\s*([\d.]+) ns  (clk_\w+ gated) capture without enable: (\d+) pulses")
LATENCY = re.compile(r"^(clk_\w+ \w+): latency from the clock port ([\d.]+) ns simulated, ([\d.]+) ns timed")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL ctl-gls: {message}", flush=True)


def run(command, log, timeout, env=None):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env).returncode
    except subprocess.TimeoutExpired:
        return None, time.monotonic() - start
    return status, time.monotonic() - start


# SDF AND NETLIST
def write_views(arguments):
    env = dict(os.environ, GRADE=arguments.grade, GLS_DB=arguments.db, GLS_SPEF=arguments.spef,
               GLS_CORNER=arguments.corner,
               GLS_NETLIST=os.path.join(arguments.out, "chain_router.v"),
               GLS_SDF=os.path.join(arguments.out, "chain_router.sdf"),
               GLS_PROBES=os.path.join(arguments.out, "probes.vh"),
               GLS_CONE=os.path.join(arguments.out, "cone.txt"))
    log = os.path.join(arguments.out, "sdf.log")
    print(f"write_sdf {arguments.corner}", flush=True)
    status, seconds = run(["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads),
                           "tests/gls/write_sdf.tcl"], log, arguments.timeout, env)
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        print(text[-2000:])
        fail("no SDF written" if status is not None else "write_sdf timed out")
        return None, None
    periods = None
    for line in text.splitlines():
        if line.startswith(("renamed", "clk_", "clock cone", "grade")):
            print(line)
        match = GRADE.match(line)
        if match:
            periods = match.groups()
    if periods is None or periods[0] != arguments.grade:
        fail(f"write_sdf gave no clock periods of grade {arguments.grade}")
        return None, None

    cone_sdf = os.path.join(arguments.out, "cone.sdf")
    result = subprocess.run([sys.executable, "tests/gls/sdf_cone.py", "--sdf", env["GLS_SDF"], "--cone",
                             env["GLS_CONE"], "--out", cone_sdf], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        fail("the clock cone SDF was not written")
        return None, None
    print(f"time: SDF and netlist {seconds:.0f} s")
    return cone_sdf, {"clk_frm": float(periods[1]), "clk_mem": float(periods[2])}


# COMPILE
def compile_bench(arguments):
    binary = os.path.join(arguments.out, "ctl_gls.vvp")
    log = os.path.join(arguments.out, "compile.log")
    selection = "-Tmin" if arguments.corner.startswith("fast") else "-Tmax"
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", selection, "-DFUNCTIONAL",
               f"-I{arguments.out}", "-s", "ctl_gls_tb", "-o", binary, *arguments.bench,
               os.path.join(arguments.out, "chain_router.v"), *arguments.models]
    print(f"iverilog {selection}", flush=True)
    status, seconds = run(command, log, arguments.timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    dropped = [line for line in lines if KIT_NOTE in line]
    if dropped:
        fail(f"{len(dropped)} kit paths are still dropped by Icarus, first {dropped[0]}")
    for line in [line for line in lines if "Timing checks are not supported" not in line][:20]:
        print(line)
    if status != 0:
        fail("compile error" if status is not None else "iverilog timed out")
        return None
    checks = sum("Timing checks are not supported" in line for line in lines)
    print(f"compile: {checks} timing checks of the kit models ignored by Icarus")
    print(f"time: compile {seconds:.0f} s")
    return binary


# SIMULATION
def simulate(arguments, binary, sdf, offset, name):
    log = os.path.join(arguments.out, f"{name}.log")
    status, seconds = run(["vvp", "-n", binary, f"+sdf_file={sdf}", f"+scan_en_delay={offset}"], log,
                          arguments.timeout)
    with open(log) as handle:
        text = handle.read()
    return name, offset, status, seconds, text


def check_run(name, offset, status, text, expected_probes, grade, periods):
    problems = []
    if status is None:
        problems.append("time-out")
    elif status != 0:
        problems.append(f"vvp ended with status {status}")
    annotation = [line for line in text.splitlines() if ANNOTATION_ERROR.search(line)]
    if annotation:
        problems.append(f"{len(annotation)} annotation errors, first: {annotation[0].strip()}")
    if not re.search(r"^PASS ctl-gls", text, re.M):
        problems.append("no PASS line")
    # The bench must run at the grade's periods and judge phases against them.
    bench_grade = [match.groups() for match in map(GRADE.match, text.splitlines()) if match]
    expected_grade = (grade, f"{periods['clk_frm']:.3f}", f"{periods['clk_mem']:.3f}")
    if bench_grade != [expected_grade]:
        problems.append(f"bench clocks {bench_grade}, {expected_grade} expected")
    summaries = {match.group(1): match.groups()[1:4] for match in map(SUMMARY.match, text.splitlines()) if match}
    if sorted(summaries) != sorted(expected_probes):
        problems.append(f"probe summaries {sorted(summaries)}")
    for match in map(SUMMARY.match, text.splitlines()):
        if match:
            limit = periods[match.group(1).split()[0]] / 2.0 - PHASE_SLACK
            if abs(float(match.group(5)) - limit) > 0.0005:
                problems.append(f"{match.group(1)} phase limit {match.group(5)} ns, {limit:.3f} ns expected")
    return problems, summaries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="row of flow/sdc/grades.sdc")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--offsets", nargs="+", type=float, default=[0.0])
    parser.add_argument("--fault", help="script that edits the clock cone SDF")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for path in [arguments.db, arguments.spef, *arguments.bench, *arguments.models]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if failures:
        return 1

    sdf, periods = write_views(arguments)
    if sdf is None:
        return 1
    if arguments.fault:
        faulty = os.path.join(arguments.out, "fault.sdf")
        result = subprocess.run([sys.executable, arguments.fault, sdf, faulty], capture_output=True, text=True)
        print(result.stdout + result.stderr, end="")
        if result.returncode != 0:
            fail(f"{arguments.fault} did not apply")
            return 1
        sdf = faulty
    binary = compile_bench(arguments)
    if binary is None:
        return 1

    # One run for each offset of the scan_en fall, at most four at a time.
    probes = ["clk_frm root", "clk_frm leaf", "clk_frm gated", "clk_mem root", "clk_mem leaf", "clk_mem gated"]
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(simulate, arguments, binary, sdf, offset, f"sim_{index:02d}")
                for index, offset in enumerate(arguments.offsets)]
        results = [job.result() for job in jobs]
    wall = time.monotonic() - start

    shortest = {probe: [1e9, 1e9] for probe in probes}
    for name, offset, status, seconds, text in results:
        problems, summaries = check_run(name, offset, status, text, probes, arguments.grade, periods)
        for line in text.splitlines():
            if line.startswith(("ERROR", "FAIL")):
                print(f"{name}: {line}")
        for problem in problems:
            fail(f"scan_en fall +{offset:.3f} ns ({name}.log): {problem}")
        for probe, (edges, high, low) in summaries.items():
            shortest[probe][0] = min(shortest[probe][0], float(high))
            shortest[probe][1] = min(shortest[probe][1], float(low))
        print(f"scan_en fall +{offset:6.3f} ns: {'pass' if not problems else 'FAIL'} in {seconds:.1f} s")

    # LOG EXCERPT
    first = results[0][4].splitlines()
    for line in first:
        if LATENCY.match(line) or CAPTURE.match(line) or CLOSED.match(line) or SUMMARY.match(line):
            print(line.strip())
    print(f"{'probe':14s} {'high_ns':>8s} {'low_ns':>8s} {'limit_ns':>8s}  shortest phases over {len(results)} runs")
    for probe in probes:
        limit = periods[probe.split()[0]] / 2.0 - PHASE_SLACK
        print(f"{probe:14s} {shortest[probe][0]:8.3f} {shortest[probe][1]:8.3f} {limit:8.3f}")
    print(f"annotation: {sum(1 for result in results for line in result[4].splitlines() if ANNOTATION_ERROR.search(line))} "
          f"SDF errors in {len(results)} runs")
    serial = sum(result[3] for result in results)
    print(f"time: {len(results)} runs in {wall:.0f} s ({serial:.0f} s of simulation)")

    if failures:
        print(f"FAIL ctl-gls: {arguments.grade} {arguments.corner}: {len(failures)} problems")
        return 1
    print(f"PASS ctl-gls: {arguments.grade} {arguments.corner}, {len(results)} offsets of the scan_en fall, "
          f"two pulses per capture at root, leaf and gated register, none behind a closed gate, no short phase")
    return 0


if __name__ == "__main__":
    sys.exit(main())
