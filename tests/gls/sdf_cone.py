import argparse
import sys
from collections import Counter


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("(") - lines[index].count(")")
        if depth <= 0:
            return index
    raise ValueError(f"unbalanced block from line {start + 1}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--cone", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.cone) as handle:
        cone = {line.strip() for line in handle if line.strip()}
    with open(arguments.sdf) as handle:
        lines = handle.read().splitlines()

    # WHOLE FILE
    full = Counter()
    kept = Counter()
    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("(INTERCONNECT"):
            full["interconnect"] += 1
            sink = stripped.split()[2]
            if "/" in sink and sink.rsplit("/", 1)[0] in cone:
                kept["interconnect"] += 1
                output.append(line)
            index += 1
            continue
        if stripped == "(CELL" and not lines[index + 1].strip().startswith('(CELLTYPE "chain_router")'):
            end = block_end(lines, index)
            cell = lines[index:end + 1]
            instance = cell[2].strip().removeprefix("(INSTANCE ").removesuffix(")")
            full["cell"] += 1
            selected = instance in cone
            kept["cell"] += selected
            body = []
            position = 0
            while position < len(cell):
                text = cell[position].strip()
                if text.startswith("(TIMINGCHECK"):
                    stop = block_end(cell, position)
                    checks = stop - position - 1
                    full["timing check"] += checks
                    kept["timing check dropped"] += checks if selected else 0
                    position = stop + 1
                    continue
                if text.startswith("(COND"):
                    full["conditional iopath"] += 1
                    kept["conditional iopath dropped"] += selected
                    position += 2
                    continue
                if text.startswith("(IOPATH"):
                    full["iopath"] += 1
                    kept["iopath"] += selected
                body.append(cell[position])
                position += 1
            if selected:
                output.extend(body)
            index = end + 1
            continue
        output.append(line)
        index += 1

    # An empty DELAY block is dropped with its ABSOLUTE, which Icarus rejects.
    cleaned = []
    for line in output:
        cleaned.append(line)
        if len(cleaned) >= 4 and [text.strip() for text in cleaned[-4:]] == ["(DELAY", "(ABSOLUTE", ")", ")"]:
            del cleaned[-4:]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(cleaned) + "\n")

    missing = cone - {line.strip().removeprefix("(INSTANCE ").removesuffix(")")
                      for line in cleaned if line.strip().startswith("(INSTANCE ")}
    print("SDF written: " + ", ".join(f"{count} {name}" for name, count in sorted(full.items())))
    print("SDF of the clock cone: " + ", ".join(f"{count} {name}" for name, count in sorted(kept.items())))
    if kept["cell"] == 0 or kept["interconnect"] == 0:
        print(f"FAIL ctl-gls: no entry of {arguments.sdf} lies in the clock cone")
        return 1
    if missing:
        print(f"{len(missing)} cone instances have no delay arc: {', '.join(sorted(missing))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
