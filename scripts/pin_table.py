#!/usr/bin/env python3
"""Tabulate a block's pins by edge and layer from its LEF abstract."""

import argparse
import re
import sys
from collections import defaultdict


def read_pins(path):
    size = None
    pins = {}
    name = None
    use = "SIGNAL"
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                name, use, layer = words[1], "SIGNAL", None
                pins[name] = {"use": use, "shapes": []}
            elif name is None:
                continue
            elif words[0] == "USE":
                pins[name]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    sys.exit(f"{path}:{number}: RECT before LAYER in pin {name}")
                box = tuple(float(value) for value in words[1:5])
                pins[name]["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    if size is None:
        sys.exit(f"{path}: no SIZE")
    if not pins:
        sys.exit(f"{path}: no PIN")
    return size, pins


def edge_of(box, size, tolerance):
    width, height = size
    x1, y1, x2, y2 = box
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= tolerance else "inside"


def bus_name(pin):
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    return match.group(1) if match else pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="largest distance in um from a signal pin to its edge")
    args = parser.parse_args()
    size, pins = read_pins(args.lef)

    signals = defaultdict(lambda: defaultdict(int))
    supplies = defaultdict(int)
    for pin, data in pins.items():
        if not data["shapes"]:
            sys.exit(f"{args.lef}: pin {pin} has no shape")
        if data["use"] in ("POWER", "GROUND"):
            for layer, box in data["shapes"]:
                supplies[(pin, layer)] += 1
            continue
        layer, box = data["shapes"][0]
        signals[(edge_of(box, size, args.tolerance), layer)][bus_name(pin)] += 1

    print(f"outline {size[0]} x {size[1]} um")
    print(f"{'edge':6} {'layer':5} {'pins':>5}  ports")
    for edge in ("north", "south", "west", "east", "inside"):
        for (where, layer) in sorted(key for key in signals if key[0] == edge):
            buses = signals[(where, layer)]
            listed = ", ".join(f"{bus} ({count})" if count > 1 else bus for bus, count in sorted(buses.items()))
            print(f"{edge:6} {layer:5} {sum(buses.values()):5}  {listed}")
    for (net, layer), count in sorted(supplies.items()):
        print(f"supply {layer:5} {count:5}  {net}")
    if any(key[0] == "inside" for key in signals):
        sys.exit("signal pins away from every edge")


if __name__ == "__main__":
    main()
