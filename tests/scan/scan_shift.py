import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
FLOP_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
CONTROLLER = "u_ctl_"
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI")
KIT_NOTES = (
    "sorry: ifnone with an edge-sensitive path is not supported",
    "warning: Timing checks are not supported",
)
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL scan-shift: {message}", flush=True)


def plain(name):
    return name.strip().replace("\\", "")


# REPORTS
def read_reports(folder):
    summary_file = os.path.join(folder, "scan_chains.txt")
    order_file = os.path.join(folder, "scan_order.txt")
    summary = {}
    order = defaultdict(list)
    for path in (summary_file, order_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
            return None, None

    with open(summary_file) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        fail(f"{summary_file} has no header line")
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"(\d+)\s+(clk_\w+)\s+(\d+)\s+(\S+) / (\S+)", line.strip())
        if not match:
            fail(f"{summary_file}:{number} cannot be read: {line!r}")
            continue
        chain, domain, flops, first, last = match.groups()
        summary[int(chain)] = (domain, int(flops), plain(first), plain(last))

    with open(order_file) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\d+) (\S+)", line.strip())
            if not match:
                fail(f"{order_file}:{number} cannot be read: {line.rstrip()!r}")
                continue
            order[int(match.group(1))].append(plain(match.group(2)))

    if sorted(summary) != list(range(CHAINS)) or sorted(order) != list(range(CHAINS)):
        fail(f"the reports list chains {sorted(summary)} and {sorted(order)}, not 0 to {CHAINS - 1}")
    for chain, (domain, flops, first, last) in sorted(summary.items()):
        listed = order.get(chain, [])
        if len(listed) != flops or not listed or listed[0] != first or listed[-1] != last:
            fail(f"chain {chain}: scan_chains.txt and scan_order.txt disagree")
    return summary, order


# NETLIST
def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in (
                "module", "endmodule", "input", "output", "inout", "wire", "assign"):
            if statement.startswith("assign"):
                fail(f"the netlist has an assign statement, which the chain trace does not follow: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"netlist statement cannot be read: {statement[:80]!r}")
            continue
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((plain(name), pin))
            if pin in OUTPUT_PINS:
                drivers[net] = plain(name)
    return cells, loads, drivers


# CHAIN TRACE
# A link runs from scan_in or a flop's Q through buffers and delay cells to
# exactly one SCD pin or to the chain's own scan_out.
def next_links(net, cells, loads):
    flops = []
    ports = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            ports.append(current)
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin == "SCD" and FLOP_CELL.match(cell):
                flops.append(name)
            elif pin == "A" and BUFFER_CELL.match(cell) and "X" in pins:
                pending.append(pins["X"])
    return flops, ports


def trace_chain(chain, cells, loads):
    order = []
    visited = set()
    net = f"scan_in[{chain}]"
    while True:
        flops, ports = next_links(net, cells, loads)
        source = order[-1] if order else f"scan_in[{chain}]"
        if len(flops) + len(ports) != 1:
            targets = ", ".join(flops[:4] + ports) or "nothing"
            fail(f"chain {chain}: {source} reaches {targets} instead of one scan input or scan_out[{chain}]")
            return order
        if ports:
            if ports[0] != f"scan_out[{chain}]":
                fail(f"chain {chain}: {source} reaches {ports[0]}")
            return order
        flop = flops[0]
        if flop in visited:
            fail(f"chain {chain}: loops back to {flop}")
            return order
        visited.add(flop)
        order.append(flop)
        net = cells[flop][1].get("Q")
        if net is None:
            fail(f"chain {chain}: {flop} has no Q net")
            return order


# A chain must stay on one clock tree, rooted in its own domain's controller,
# or it would need a lockup latch. A functional clock gate is open in shift,
# because scan_en drives its SCE (checked below), so the trace passes through
# it to the tree above.
def clock_root(net, cells, drivers):
    while net in drivers:
        name = drivers[net]
        cell, pins = cells[name]
        if GATE_CELL.match(cell) and not name.startswith(CONTROLLER) and "CLK" in pins:
            net = pins["CLK"]
            continue
        if not (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) or "A" not in pins:
            return name
        net = pins["A"]
    return net


# CLOCK GATES
# SCE of every functional clock gate must follow scan_en through buffers and an
# even number of inverters, or the flops behind the gate hold during shift.
def enable_source(net, cells, drivers):
    inverted = False
    while net in drivers:
        name = drivers[net]
        cell, pins = cells[name]
        if "A" in pins and BUFFER_CELL.match(cell):
            net = pins["A"]
        elif "A" in pins and INVERTER_CELL.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return name, inverted
    return net, inverted


def check_gates(cells, drivers):
    gates = sorted(name for name, (cell, pins) in cells.items()
                   if GATE_CELL.match(cell) and not name.startswith(CONTROLLER))
    for gate in gates:
        net = cells[gate][1].get("SCE")
        source, inverted = enable_source(net, cells, drivers) if net else ("nothing", False)
        if source != "scan_en" or inverted:
            fail(f"clock gate {gate}: SCE comes from {'inverted ' if inverted else ''}{source}, not from scan_en, "
                 f"so its flops hold in shift")
    return gates


def compare_chain(chain, traced, listed):
    if traced == listed:
        return
    for position, (found, expected) in enumerate(zip(traced, listed)):
        if found != expected:
            fail(f"chain {chain}: flop {position} is {found} in the netlist and {expected} in the report")
            break
    if len(traced) != len(listed):
        fail(f"chain {chain}: {len(traced)} flops in the netlist, {len(listed)} in the report")


# CLOCK-TO-Q DELAYS
# The kit's flops switch Q with no delay, so at one edge a bit can pass two flops
# whose clocks come through trees of different depth. The simulated copy of the
# netlist puts every flop in a wrapper that delays Q by 100 ps.
def write_delayed_copy(netlist, folder, cells):
    pins = defaultdict(set)
    for cell, cell_pins in cells.values():
        if FLOP_CELL.match(cell):
            pins[cell].update(cell_pins)

    wrappers = os.path.join(folder, "delayed_flops.v")
    with open(wrappers, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for cell, names in sorted(pins.items()):
            outputs = sorted(pin for pin in names if pin in ("Q", "Q_N"))
            inputs = sorted(names - set(outputs))
            handle.write(f"\nmodule {cell}_delayed ({', '.join(outputs + inputs)});\n")
            handle.write(f"  output {', '.join(outputs)};\n  input {', '.join(inputs)};\n")
            handle.write(f"  wire {', '.join(pin + '_cell' for pin in outputs)};\n")
            connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
            handle.write(f"  {cell} u_cell ({', '.join(connections)});\n")
            for pin in outputs:
                handle.write(f"  assign #0.1 {pin} = {pin}_cell;\n")
            handle.write("endmodule\n")

    copy = os.path.join(folder, "chain_router_delayed.v")
    cell_start = re.compile(r"^(\s*)(" + "|".join(sorted(pins)) + r")(\s)", re.M)
    with open(netlist) as handle:
        text, count = cell_start.subn(r"\1\2_delayed\3", handle.read())
    with open(copy, "w") as handle:
        handle.write(text)
    return [wrappers, copy], count


# SIMULATION
def simulate(arguments, sources, lengths):
    out = arguments.out
    binary = os.path.join(out, "scan_shift.vvp")
    compile_log = os.path.join(out, "compile.log")
    sim_log = os.path.join(out, "sim.log")

    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary,
               arguments.bench, *sources, *arguments.models]
    print("iverilog", arguments.netlist, flush=True)
    try:
        with open(compile_log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"iverilog took more than {arguments.timeout} s")
        return
    with open(compile_log) as handle:
        notes = [line.rstrip() for line in handle if not any(note in line for note in KIT_NOTES)]
    for line in notes[:20]:
        print(line)
    if status != 0:
        fail(f"compile error, see {compile_log}")
        return

    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs.append(f"+seed={arguments.seed}")
    try:
        with open(sim_log, "w") as handle:
            status = subprocess.run(["vvp", "-n", binary, *plusargs], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"vvp took more than {arguments.timeout} s")
        return
    with open(sim_log) as handle:
        log = handle.read()
    print(log, end="")
    if status != 0:
        fail(f"vvp ended with status {status}")
    if re.search(r"^(VVP error|internal error|Error:|ERROR: )", log, re.M):
        fail("the simulator reported an error")
    if not re.search(r"^PASS scan-shift", log, re.M):
        fail("no PASS line from the testbench")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for path in [arguments.netlist, arguments.bench, *arguments.models]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if failures:
        return 1

    summary, order = read_reports(arguments.reports)
    if summary is None:
        return 1
    cells, loads, drivers = read_netlist(arguments.netlist)

    # STRUCTURE
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        traced = trace_chain(chain, cells, loads)
        chained.update(traced)
        compare_chain(chain, traced, order.get(chain, []))
        lengths.append(summary[chain][1] if chain in summary else 0)
        roots = sorted({clock_root(cells[flop][1].get("CLK"), cells, drivers) for flop in traced})
        controller = "u_ctl_" + summary[chain][0].removeprefix("clk_") + "." if chain in summary else "?"
        if len(roots) > 1:
            fail(f"chain {chain}: flops on {len(roots)} clock trees, rooted at {', '.join(roots[:4])}")
        elif roots and not roots[0].startswith(controller):
            fail(f"chain {chain}: clock tree rooted at {roots[0]}, not in {controller[:-1]}")
        print(f"chain {chain}: {len(traced)} flops traced from scan_in[{chain}] to scan_out[{chain}], "
              f"clocked from {', '.join(roots[:2]) or 'nothing'}")
    gates = check_gates(cells, drivers)
    print(f"{len(gates)} functional clock gates checked for scan_en on SCE")
    stitched = {name for name, (cell, pins) in cells.items() if FLOP_CELL.match(cell) and "SCD" in pins}
    loose = sorted(stitched - chained)
    if loose:
        fail(f"{len(loose)} scan flops are on no chain, the first is {loose[0]}")

    # SHIFT
    sources, delayed = write_delayed_copy(arguments.netlist, arguments.out, cells)
    flops = sum(1 for cell, pins in cells.values() if FLOP_CELL.match(cell))
    if delayed != flops:
        fail(f"{delayed} of {flops} flops have a clock-to-Q delay in the simulated copy")
    print(f"clock-to-Q delay on {delayed} flops")
    simulate(arguments, sources, lengths)

    if failures:
        print(f"FAIL scan-shift: {len(failures)} problems")
        return 1
    print(f"PASS scan-shift: {len(chained)} flops in {CHAINS} chains match the report and shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
