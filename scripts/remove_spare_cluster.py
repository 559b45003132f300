#!/usr/bin/env python3
"""Copies a placed or routed DEF without one cluster of spare cells: the cluster nearest a point
(the middle of the die unless given), with its ties, tie nets and clock pin connections."""
import argparse
import re
import sys

SPARE = re.compile(r"spare_(\d+)_\w+$")


def statements(lines):
    """Each statement of a DEF section as its lines, up to the one that ends with ';'."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        yield current


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"), help="point in um")
    arguments = parser.parse_args()
    text = open(arguments.source).read().splitlines(keepends=True)

    units = 1000
    die = None
    for line in text:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [int(words[index]) for index in (2, 3, 6, 7)]
            break
    if die is None:
        sys.exit(f"{arguments.source}: no DIEAREA")
    near = [value * units for value in arguments.near] if arguments.near else \
        [(die[0] + die[2]) / 2, (die[1] + die[3]) / 2]

    # Sections by line range
    starts = {}
    ends = {}
    for number, line in enumerate(text):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            starts[words[0]] = number
        elif words[:1] == ["END"] and words[1:2] in (["COMPONENTS"], ["NETS"]):
            ends[words[1]] = number
    if set(starts) != {"COMPONENTS", "NETS"} or set(ends) != {"COMPONENTS", "NETS"}:
        sys.exit(f"{arguments.source}: no COMPONENTS or NETS section")

    # The cluster nearest the point, by its cells' mean location
    sums = {}
    for statement in statements(text[starts["COMPONENTS"] + 1:ends["COMPONENTS"]]):
        words = " ".join(statement).split()
        name = SPARE.match(words[1]) if len(words) > 1 else None
        found = re.search(r"\( (-?\d+) (-?\d+) \)", " ".join(statement))
        if name and found:
            total = sums.setdefault(int(name.group(1)), [0, 0, 0])
            total[0] += int(found.group(1))
            total[1] += int(found.group(2))
            total[2] += 1
    if not sums:
        sys.exit(f"{arguments.source}: no spare_* cells")
    cluster = min(sums, key=lambda index: abs(sums[index][0] / sums[index][2] - near[0])
                  + abs(sums[index][1] / sums[index][2] - near[1]))
    prefix = f"spare_{cluster}_"

    components = [statement for statement in statements(text[starts["COMPONENTS"] + 1:ends["COMPONENTS"]])
                  if not statement[0].split()[1].startswith(prefix)]
    pin = re.compile(r" ?\( " + re.escape(prefix) + r"\w+ \S+ \)")
    nets = []
    for statement in statements(text[starts["NETS"] + 1:ends["NETS"]]):
        if statement[0].split()[1].startswith(prefix):
            continue
        nets.append([pin.sub("", line) for line in statement])

    removed = len(list(statements(text[starts["COMPONENTS"] + 1:ends["COMPONENTS"]]))) - len(components)
    with open(arguments.target, "w") as target:
        target.writelines(text[:starts["COMPONENTS"]])
        target.write(f"COMPONENTS {len(components)} ;\n")
        target.writelines(line for statement in components for line in statement)
        target.writelines(text[ends["COMPONENTS"]:starts["NETS"]])
        target.write(f"NETS {len(nets)} ;\n")
        target.writelines(line for statement in nets for line in statement)
        target.writelines(text[ends["NETS"]:])
    x, y = (value / sums[cluster][2] / units for value in sums[cluster][:2])
    print(f"removed cluster {cluster} ({removed} cells) at ({x:.1f}, {y:.1f}) um from {arguments.source}")


if __name__ == "__main__":
    main()
