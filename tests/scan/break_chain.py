import argparse
import re
import sys

from scan_shift import CONTROLLER, GATE_CELL, INSTANCE, plain

SCAN_INPUT = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
GATE_ENABLE = re.compile(r"\.SCE\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CLOSED_NET = "closed_gate_sce"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--order", help="scan_order.txt of the netlist")
    parser.add_argument("--chain", type=int)
    parser.add_argument("--swap", type=int, metavar="POSITION",
                        help="exchange the flops at POSITION and POSITION + 1 of the chain")
    parser.add_argument("--tie", action="store_true", help="tie the chain's scan_in low")
    parser.add_argument("--close-gate", action="store_true",
                        help="tie SCE of the first functional clock gate low through a tie cell")
    arguments = parser.parse_args()
    if (arguments.tie or arguments.swap is not None) and arguments.chain is None:
        parser.error("--tie and --swap need --chain")
    if arguments.swap is not None and arguments.order is None:
        parser.error("--swap needs --order")

    with open(arguments.netlist) as handle:
        statements = handle.read().split(";")

    # TIED SCAN INPUT
    if arguments.tie:
        port = re.compile(r"\(\s*scan_in\[%d\]\s*\)" % arguments.chain)
        tied = 0
        for index, statement in enumerate(statements):
            statements[index], count = port.subn("(1'b0)", statement)
            tied += count
        if tied == 0:
            sys.exit(f"scan_in[{arguments.chain}] drives nothing in {arguments.netlist}")
        print(f"scan_in[{arguments.chain}] tied low at {tied} pins")

    # SWAPPED NEIGHBOURS
    # Links B -> C -> D after A become C -> B -> D, so the chain keeps its length.
    if arguments.swap is not None:
        with open(arguments.order) as handle:
            chain = [plain(line.split(None, 1)[1]) for line in handle if line.split()[0] == str(arguments.chain)]
        position = arguments.swap
        if position < 0 or position + 2 >= len(chain):
            sys.exit(f"chain {arguments.chain} has no flops around position {position}")
        names = chain[position:position + 3]
        where = {}
        for index, statement in enumerate(statements):
            match = INSTANCE.match(statement)
            if match and plain(match.group(2)) in names:
                where[plain(match.group(2))] = index
        if len(where) != 3:
            sys.exit(f"flops {names} are not all in {arguments.netlist}")
        links = [SCAN_INPUT.search(statements[where[name]]).group(0) for name in names]
        rewired = {names[1]: links[0], names[0]: links[2], names[2]: links[1]}
        for name, link in rewired.items():
            statements[where[name]] = SCAN_INPUT.sub(lambda _: link, statements[where[name]])
        print(f"chain {arguments.chain}: {names[0]} and {names[1]} swapped")

    # CLOSED CLOCK GATE
    # The gate's SCE is moved from scan_en to a new tie cell, as the clock
    # controllers' own gates are tied, so the gate no longer opens in shift.
    if arguments.close_gate:
        gates = []
        for index, statement in enumerate(statements):
            match = INSTANCE.match(statement)
            if match and GATE_CELL.match(match.group(1)) and not plain(match.group(2)).startswith(CONTROLLER):
                gates.append((plain(match.group(2)), index))
        if not gates:
            sys.exit(f"no functional clock gate in {arguments.netlist}")
        name, index = min(gates)
        if not GATE_ENABLE.search(statements[index]):
            sys.exit(f"clock gate {name} has no SCE connection")
        statements[index] = GATE_ENABLE.sub(f".SCE({CLOSED_NET})", statements[index])
        statements[index:index] = [f"\n wire {CLOSED_NET}", f"\n sg13g2_tielo {CLOSED_NET}_tie (.L_LO({CLOSED_NET}))"]
        print(f"clock gate {name}: SCE tied low by {CLOSED_NET}_tie")

    with open(arguments.broken, "w") as handle:
        handle.write(";".join(statements))


if __name__ == "__main__":
    main()
