#!/usr/bin/env python3
"""Splits a rail's worst static drop into the layers and via stacks that it arises in.

Reads the grid's resistors (a SPICE netlist written by write_pg_spice from the analysed layout) and
the sign-off's edge currents and node voltages for the same layout. Any path from a node to a
source drops at least the node's drop, sum(|I| R), and a path that follows the current drops
exactly that, so the cheapest path by |I| R from the worst node to a source is a current path and
its edges give the drop's parts.
"""
import argparse
import csv
import heapq
import re
import sys

NODE = re.compile(r"(ITerm|BPin)?Node_(M\d)_(-?\d+)_(-?\d+)")


def node_key(layer, x_um, y_um):
    return (layer, round(float(x_um) * 1000), round(float(y_um) * 1000))


def read_spice(path):
    resistors = {}
    iterm = {}
    with open(path) as spice:
        for line in spice:
            if not line.startswith("R"):
                continue
            _, first, second, value = line.split()
            ohms = float(value.split("=")[1])
            keys = []
            for name in (first, second):
                match = NODE.fullmatch(name)
                if not match:
                    sys.exit(f"unparsed node {name} in {path}")
                key = (match.group(2), int(match.group(3)), int(match.group(4)))
                if match.group(1) == "ITerm":
                    key = ("I",) + key
                if match.group(1) == "BPin":
                    key = ("S",) + key
                keys.append(key)
            resistors[(keys[0], keys[1])] = ohms
            resistors[(keys[1], keys[0])] = ohms
    return resistors


def category(first, second):
    if first[0] == "I" or second[0] == "I":
        return "cell or block terminal"
    if first[0] == "S" or second[0] == "S":
        return "bump to M9"
    if first[0] == second[0]:
        return f"{first[0]} wire"
    low, high = sorted((int(first[0][1:]), int(second[0][1:])))
    return f"vias M{low}-M{high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spice", required=True)
    parser.add_argument("--current", required=True)
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--sources", help="vsrc file of the bumps")
    parser.add_argument("--run-script", help="the sign-off's drop script (ir/NET.tcl), whose source boxes are taken")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--instance", help="start at this instance's terminal, not at the worst one")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also split the power lost in edges inside this box (um) by layer")
    parser.add_argument("--amps", type=float, help="current drawn inside the region, for --region")
    parser.add_argument("--trace", action="store_true", help="print every edge of the path")
    args = parser.parse_args()

    resistors = read_spice(args.spice)
    neighbours = {}
    for (first, second), ohms in resistors.items():
        neighbours.setdefault(first, []).append((second, ohms))

    # The sign-off turns the bump pins into wires, so the M9 nodes under a bump and the M8 to M9 vias
    # beside them stand elsewhere than in the netlist. Such an edge takes the resistance of a 1.6 um
    # strap (0.401 ohm a square), or the median of the netlist's M8 to M9 vias.
    vias = sorted(ohms for (first, second), ohms in resistors.items()
                  if first[0] == "M8" and second[0] == "M9")
    via_ohms = vias[len(vias) // 2] if vias else None

    def estimate(first, second):
        if first[0] == second[0] == "M9":
            length = abs(second[1] - first[1]) + abs(second[2] - first[2])
            return 0.401 * length / 1600
        if {first[0], second[0]} == {"M8", "M9"}:
            return via_ohms
        return None

    currents = {}
    unmatched = 0
    estimated = 0
    with open(args.current) as table:
        reader = csv.reader(table)
        next(reader)
        for row in reader:
            first = node_key(row[0], row[1], row[2])
            second = node_key(row[3], row[4], row[5])
            if (first, second) not in resistors:
                ohms = estimate(first, second)
                if ohms is None:
                    unmatched += 1
                    continue
                estimated += 1
                for pair in ((first, second), (second, first)):
                    resistors[pair] = ohms
                    neighbours.setdefault(pair[0], []).append((pair[1], ohms))
            currents[(first, second)] = float(row[6])
            currents[(second, first)] = float(row[6])
    if unmatched:
        sys.exit(f"{unmatched} current edges match no resistor of {args.spice}")
    print(f"{len(currents) // 2} current edges, {estimated} of them on M9 or V8 by estimate")

    with open(args.voltage) as table:
        rows = list(csv.DictReader(table))
    if args.instance:
        rows = [row for row in rows if row["Instance"] == args.instance]
        if not rows:
            sys.exit(f"no terminal of {args.instance} in {args.voltage}")

    def drop(row):
        volts = float(row["Voltage"])
        return volts if args.ground else args.supply - volts

    worst = max(rows, key=drop)
    start = ("I",) + node_key(worst["Layer"], worst["X location"], worst["Y location"])
    if start not in neighbours:
        sys.exit(f"terminal node {start} of {worst['Instance']} not in {args.spice}")

    # A source is any M9 node inside a source box: from the sign-off's script (corners in nm), or
    # from a vsrc file (centre x, centre y, size, volts in um).
    boxes = []
    if args.run_script:
        text = open(args.run_script).read()
        for match in re.finditer(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text):
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            boxes.append((x0, y0, x1, y1))
    elif args.sources:
        with open(args.sources) as table:
            for line in table:
                if line.strip():
                    x, y, size, _ = (float(value) for value in line.split(","))
                    half = size * 500
                    boxes.append((x * 1000 - half, y * 1000 - half, x * 1000 + half, y * 1000 + half))
    else:
        sys.exit("give --run-script or --sources")
    sources = {key for key in neighbours if key[0] == "M9"
               and any(x0 <= key[1] <= x1 and y0 <= key[2] <= y1 for x0, y0, x1, y1 in boxes)}
    if not sources:
        sys.exit("no M9 node inside a source box")

    # CHEAPEST PATH BY |I| R
    # Terminal links carry no current in the sign-off's table; their 1 mohm is left out. An edge
    # that the table leaves out is not taken, since its drop is unknown.
    best = {start: 0.0}
    previous = {}
    queue = [(0.0, start)]
    end = None
    while queue:
        cost, node = heapq.heappop(queue)
        if cost > best.get(node, float("inf")):
            continue
        if node in sources:
            end = node
            break
        for other, ohms in neighbours[node]:
            if "I" in (node[0], other[0]) or "S" in (node[0], other[0]):
                volts = 0.0
            elif (node, other) in currents:
                volts = currents[(node, other)] * ohms
            else:
                continue
            if cost + volts < best.get(other, float("inf")):
                best[other] = cost + volts
                previous[other] = node
                heapq.heappush(queue, (cost + volts, other))
    if end is None:
        sys.exit("no path from the worst terminal to a source")

    parts = {}
    node = end
    while node != start:
        before = previous[node]
        volts = currents.get((before, node), 0.0) * resistors[(before, node)]
        if "I" in (before[0], node[0]) or "S" in (before[0], node[0]):
            volts = 0.0
        name = category(before, node)
        parts[name] = parts.get(name, 0.0) + volts
        if args.trace:
            print(f"  {before} -> {node}: {volts * 1e3:.3f} mV")
        node = before

    if args.region:
        if not args.amps:
            sys.exit("--region needs --amps")
        split_power(resistors, currents, args.region, args.amps)

    reported = drop(worst)
    print(f"terminal {worst['Instance']} at {worst['X location']} {worst['Y location']}: "
          f"drop {reported * 1e3:.2f} mV ({100 * reported / args.supply:.2f}%)")
    print(f"bump at {end[1] / 1000:.3f} {end[2] / 1000:.3f} on {end[0]}, path drop {best[end] * 1e3:.2f} mV")
    for name, volts in sorted(parts.items(), key=lambda item: -item[1]):
        print(f"  {name:24s} {volts * 1e3:7.2f} mV  {100 * volts / args.supply:5.2f}%")


def split_power(resistors, currents, box, amps):
    """Power lost in each layer inside a box, as a drop: the sum of I^2 R over the layer's edges
    divided by the current drawn there. For one sink this adds up to its drop whatever the path."""
    x0, y0, x1, y1 = (value * 1000 for value in box)
    parts = {}
    for (first, second), value in currents.items():
        if first > second:
            continue
        inside = all(x0 <= node[-2] <= x1 and y0 <= node[-1] <= y1 for node in (first, second))
        if not inside:
            continue
        name = category(first, second)
        parts[name] = parts.get(name, 0.0) + value * value * resistors[(first, second)]
    print(f"power lost inside {box} um at {amps * 1e3:.1f} mA, as drop:")
    total = 0.0
    for name, watts in sorted(parts.items(), key=lambda item: -item[1]):
        total += watts / amps
        print(f"  {name:24s} {watts / amps * 1e3:7.2f} mV")
    print(f"  {'total':24s} {total * 1e3:7.2f} mV")


if __name__ == "__main__":
    main()
