#!/usr/bin/env python3
"""Turns the bump map into feed points on the M9 straps under each bump, for the sign-off's [power]
table or as voltage source files for OpenROAD's IR analysis."""
import argparse
import os
import re
import sys

# M9 straps under a bump column, as offsets from its centre: the power rail at -1.56 and +4.69 um,
# VSS at +1.565 and -4.685 um (flow/aqaba_agg/power_grid.tcl). Each strap takes a point every 2 um
# along the 16 um pad, since the pad lands on the whole length of the strap under it.
STRAP_OFFSETS = {"power": (-1.56, 4.69), "ground": (1.565, -4.685)}
POINT_OFFSETS = (-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0)
LAYER = "M9"
RAILS = ("VDD", "VDD_AGG", "VSS")
DBU = 1000


def read_map(path):
    bumps = []
    with open(path) as reader:
        lines = [line.strip() for line in reader if line.strip() and not line.startswith("#")]
    header = lines[0].split(",")
    for line in lines[1:]:
        bump = dict(zip(header, line.split(",")))
        if bump["rail"] not in RAILS:
            sys.exit(f"power_sources: bump {bump['name']} has an unknown rail {bump['rail']}")
        bumps.append(bump)
    return bumps


def points(bump):
    x = float(bump["x_um"])
    y = float(bump["y_um"])
    half = float(bump["pad_um"]) / 2
    kind = "ground" if bump["rail"] == "VSS" else "power"
    found = []
    for strap in STRAP_OFFSETS[kind]:
        for along in POINT_OFFSETS:
            if abs(strap) < half and abs(along) < half:
                found.append((round(x + strap, 3), round(y + along, 3)))
    return found


def feed_points(bumps):
    by_rail = {rail: [] for rail in RAILS}
    for bump in bumps:
        by_rail[bump["rail"]].extend(points(bump))
    return by_rail


# M9 wires of each supply net in a DEF, as rectangles in um
def read_straps(path):
    straps = {rail: [] for rail in RAILS}
    text = open(path).read()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"power_sources: {path} has no special nets")
    for block in section.group(1).split("\n    - ")[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            width, x0, y0, x1, y1 = match.groups()
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            straps[net].append(tuple(value / DBU for value in box))
    return straps


def check(by_rail, straps):
    missing = []
    for rail, found in by_rail.items():
        for x, y in found:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in straps[rail]):
                missing.append(f"{rail} ({x}, {y})")
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", default="power/bumps.csv")
    parser.add_argument("--check", metavar="DEF", help="fail unless every point lies on an M9 wire of its net there")
    parser.add_argument("--vsrc", metavar="DIR", help="write NET.vsrc files there instead of TOML")
    parser.add_argument("--volts", type=float, default=0.7, help="source voltage in the .vsrc files")
    args = parser.parse_args()

    by_rail = feed_points(read_map(args.map))
    if args.check:
        missing = check(by_rail, read_straps(args.check))
        if missing:
            sys.exit(f"power_sources: {len(missing)} points lie on no M9 wire of their net, such as "
                     + ", ".join(missing[:4]))
        print(f"power_sources: {sum(len(found) for found in by_rail.values())} points on M9 wires of their nets")
        return
    if args.vsrc:
        os.makedirs(args.vsrc, exist_ok=True)
        for rail, found in by_rail.items():
            volts = 0.0 if rail == "VSS" else args.volts
            with open(os.path.join(args.vsrc, f"{rail}.vsrc"), "w") as out:
                for x, y in found:
                    out.write(f"{x:.3f}, {y:.3f}, 1.6, {volts}\n")
        return
    print("[power]")
    for rail, found in by_rail.items():
        listed = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in found)
        print(f"sources.{rail} = [{listed}]")


if __name__ == "__main__":
    main()
