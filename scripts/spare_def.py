#!/usr/bin/env python3
"""Writes a copy of a DEF for a picture of the spares: the spare cells, their ties and the macros, each spare
marked by a placement blockage around it so that it shows at the scale of the die, a used spare by a
larger one."""
import argparse
import re
import sys

from spare_list import used_spares

KEEP = re.compile(r"spare_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--mark", type=float, default=1.5, help="half width of each spare's mark, um")
    parser.add_argument("--used-mark", type=float, default=7.0, help="half width of a used spare's mark, um")
    parser.add_argument("--macros", default=r"^(fakeram|fakeregfile|agg_slice)",
                        help="masters kept beside the spares (regular expression)")
    arguments = parser.parse_args()
    macros = re.compile(arguments.macros)

    kept = []
    spares = 0
    section = None
    component = []
    marks = []
    units = 1000
    used = used_spares(arguments.source)
    with open(arguments.source) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["BLOCKAGES"] or section == "BLOCKAGES":
                section = None if words[:2] == ["END", "BLOCKAGES"] else "BLOCKAGES"
                continue
            if section is None and words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"], ["SCANCHAINS"], ["GROUPS"]):
                section = words[0]
                component = []
                body = []
                continue
            if section is not None:
                if words[:2] == ["END", section]:
                    if section == "COMPONENTS":
                        kept.append(f"COMPONENTS {len(body)} ;\n")
                        kept.extend(line for entry in body for line in entry)
                        kept.append("END COMPONENTS\n")
                    elif section == "NETS":
                        kept.append("NETS 0 ;\nEND NETS\n")
                        kept.append(f"BLOCKAGES {len(marks)} ;\n")
                        for x, y, in_use in marks:
                            half = round((arguments.used_mark if in_use else arguments.mark) * units)
                            kept.append(f"- PLACEMENT RECT ( {x - half} {y - half} ) ( {x + half} {y + half} ) ;\n")
                        kept.append("END BLOCKAGES\n")
                    section = None
                    continue
                if section != "COMPONENTS":
                    continue
                if words[:1] == ["-"]:
                    component = [line]
                else:
                    component.append(line)
                if line.rstrip().endswith(";"):
                    name, master = component[0].split()[1:3]
                    if KEEP.match(name) or macros.search(master):
                        body.append(component)
                    if KEEP.match(name):
                        spares += 1
                        place = re.search(r"\( (-?\d+) (-?\d+) \)", "".join(component))
                        if place:
                            marks.append((int(place.group(1)), int(place.group(2)), name in used))
                continue
            kept.append(line)
    if spares == 0:
        sys.exit(f"{arguments.source}: no spare cell found")
    with open(arguments.target, "w") as target:
        target.writelines(kept)
    print(f"{arguments.target}: {spares} spare cells and ties kept, {len(used)} of them used")


if __name__ == "__main__":
    main()
