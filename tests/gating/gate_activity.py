import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ACTIVITY = re.compile(r"^GATE_ACTIVITY (\S+) period_ns=(\S+) clk_edges=(\d+) enabled_edges=(\d+) test_en_edges=(\d+)")
CONTROLLER = re.compile(r"^u_ctl_\w+\.")
PERIOD_ARGUMENTS = {"clk_frm": "period_ns", "clk_mem": "mem_period_ns"}
PERIOD_TOLERANCE = 0.01

GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
FLOP_CELL = re.compile(r"sg13g2_s?df\w*_\d+$")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
TREE_OUTPUTS = ("X", "Y")
DRIVER_PINS = ("X", "Y", "GCLK", "Q", "Q_N")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

failures = []


def fail(message):
    failures.append(message)


def verdict(passed):
    for message in failures:
        print(f"FAIL gate-activity: {message}")
    if failures:
        print(f"FAIL gate-activity: {len(failures)} problems")
        return 1
    print(f"PASS gate-activity: {passed}")
    return 0


def plain(name):
    return name.strip().replace("\\", "")


# WORKLOAD RUN
# The run and its clock periods are taken from design.json, as sign-off runs the bench.
def workload_run(design):
    with open(design) as handle:
        setup = json.load(handle)
    runs = [item for item in setup["bench"]["plusargs"] if "+test=workload" in item.split()]
    if not runs:
        return None, {}
    plusargs = runs[0].split()
    periods = {clock["port"]: float(clock["period_ns"]) for clock in setup["clocks"]}
    for clock, name in PERIOD_ARGUMENTS.items():
        for argument in plusargs:
            if argument.startswith(f"+{name}="):
                periods[clock] = float(argument.split("=", 1)[1])
    return plusargs, periods


def run_bench(binary, plusargs, log, timeout):
    try:
        result = subprocess.run([binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as handle:
            handle.write(output)
        fail(f"the workload run took more than {timeout} s")
        return None
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        fail(f"the workload run ended with status {result.returncode}, see {log}")
    if not re.search(r"^BENCH PASS$", result.stdout, re.M):
        fail(f"the workload run did not pass, so its activity is not taken, see {log}")
    return result.stdout


# The bound counter sits one level below its gate, and the bench top and the
# DUT instance lead every path.
def gate_path(path):
    parts = path.split(".")
    if parts[0] == "TOP":
        parts = parts[1:]
    return ".".join(parts[2:-1])


def natural(path):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)]


def domain_of(period, periods):
    for clock, nominal in periods.items():
        if period > 0 and abs(period - nominal) <= PERIOD_TOLERANCE * nominal:
            return clock
    return None


# NETLIST
def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((plain(name), pin))
    return cells, loads


# Flops on the gated clock, through any buffers and inverters of its subtree.
def behind_gate(net, cells, loads):
    flops = 0
    buffers = 0
    others = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin in DRIVER_PINS:
                continue
            if FLOP_CELL.match(cell) and pin == "CLK":
                flops += 1
            elif TREE_CELL.match(cell) and pin == "A":
                buffers += 1
                pending.extend(pins[output] for output in TREE_OUTPUTS if output in pins)
            else:
                others.append(f"{name}/{pin}")
    return flops, buffers, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="bench binary with gate_activity bound into clock_gate")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="synthesized or final netlist")
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for path in [arguments.bench, arguments.design] + ([arguments.netlist] if arguments.netlist else []):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if failures:
        return verdict("")
    plusargs, periods = workload_run(arguments.design)
    if plusargs is None:
        fail(f"{arguments.design} has no +test=workload run")
        return verdict("")

    # ACTIVITY
    print("bench", " ".join(plusargs), flush=True)
    output = run_bench(arguments.bench, plusargs, os.path.join(arguments.out, "workload.log"), arguments.timeout)
    if output is None:
        return verdict("")
    gates = []
    for line in output.splitlines():
        match = ACTIVITY.match(line)
        if match:
            path, period, edges, enabled, test = match.groups()
            gates.append((gate_path(path), float(period), int(edges), int(enabled), int(test)))
    gates.sort(key=lambda gate: natural(gate[0]))
    if not gates:
        fail("no clock_gate instance reported its activity")
        return verdict("")

    # NETLIST COUNTS
    counts = {}
    if arguments.netlist:
        cells, loads = read_netlist(arguments.netlist)
        netlist_gates = {name: pins for name, (cell, pins) in cells.items() if GATE_CELL.match(cell)}
        simulated = {f"{path}.u_cell" for path, *_ in gates}
        for name in sorted(set(netlist_gates) - simulated):
            fail(f"{name} is in {arguments.netlist} but reported no activity")
        for path, *_ in gates:
            pins = netlist_gates.get(f"{path}.u_cell")
            if pins is None:
                fail(f"{path}.u_cell is not in {arguments.netlist}")
            elif "GCLK" not in pins:
                fail(f"{path}.u_cell has no GCLK net in {arguments.netlist}")
            else:
                counts[path] = behind_gate(pins["GCLK"], cells, loads)

    # TABLE
    lines = [
        f"Generated by tests/gating/gate_activity.py from the bench run {' '.join(plusargs)}"
        + (f" and {arguments.netlist}." if arguments.netlist else "."),
        "Enable-high edges count the rising clk edges at which en or test_en was 1.",
        "",
        f"{'gate instance':<48} {'domain':<8} {'clk edges':>10} {'enabled':>10} {'share %':>8}"
        + (f" {'flops':>6} {'buffers':>7}" if arguments.netlist else ""),
    ]
    functional = 0
    for path, period, edges, enabled, test in gates:
        domain = domain_of(period, periods)
        if domain is None:
            fail(f"{path}: clk period {period:.3f} ns matches no clock of {arguments.design}")
        if edges == 0:
            fail(f"{path}: its clk never rose")
        if test:
            fail(f"{path}: test_en was high at {test} edges of the workload run")
        controller = bool(CONTROLLER.match(path))
        functional += not controller
        share = 100.0 * enabled / edges if edges else 0.0
        row = f"{path:<48} {domain or '?':<8} {edges:>10} {enabled:>10} {share:>8.1f}"
        if path in counts:
            flops, buffers, others = counts[path]
            row += f" {flops:>6} {buffers:>7}"
            if not controller and flops == 0:
                fail(f"{path}: no flop is clocked by its GCLK in {arguments.netlist}")
            if not controller and others:
                fail(f"{path}: its GCLK also drives {len(others)} pins that are no flop clock, "
                     f"the first is {others[0]}")
        lines.append(row + ("  (clock controller)" if controller else ""))
    lines.append("")
    lines.append(f"{len(gates)} clock gates, {functional} functional, {len(gates) - functional} in the clock controllers")
    if functional == 0:
        fail(f"no functional clock gate found: the {len(gates)} gates are all in the clock controllers")

    table = os.path.join(arguments.out, "activity.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for message in failures:
            handle.write(f"FAIL {message}\n")
    print("\n".join(lines))
    return verdict(f"{functional} functional clock gates, table in {table}")


if __name__ == "__main__":
    sys.exit(main())
