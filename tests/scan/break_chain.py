import argparse
import re
import sys

from scan_shift import INSTANCE, plain

SCAN_INPUT = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--order", required=True, help="scan_order.txt of the netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--swap", type=int, metavar="POSITION",
                        help="exchange the flops at POSITION and POSITION + 1 of the chain")
    parser.add_argument("--tie", action="store_true", help="tie the chain's scan_in low")
    arguments = parser.parse_args()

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

    with open(arguments.broken, "w") as handle:
        handle.write(";".join(statements))


if __name__ == "__main__":
    main()
