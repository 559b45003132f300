#!/usr/bin/env python3
"""Redraw a block abstract around its signal pins from the block's own metal."""

import argparse
import os
import re
import sys
from collections import defaultdict


def read_spacing(path):
    """The widest spacing that each layer's SPACING and SPACINGTABLE statements ask for."""
    spacing = {}
    layer = None
    statement = []
    in_quote = False
    with open(path) as lef:
        for line in lef:
            words = []
            for part_number, part in enumerate(line.split("#")[0].split('"')):
                if part_number > 0:
                    in_quote = not in_quote
                if not in_quote:
                    words += part.split()
            for word in words:
                in_layer = layer not in (None, "PROPERTYDEFINITIONS")
                if statement or (in_layer and word in ("SPACING", "SPACINGTABLE")):
                    statement.append(word)
                    if word == ";":
                        spacing[layer] = max(spacing_values(statement, path) + [spacing.get(layer, 0.0)])
                        statement = []
            if not words or statement:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                layer = words[0]
            elif words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return spacing


def read_keepout(path):
    """The farthest reach of each layer's end-of-line keep-out (LEF58_EOLKEEPOUT), in microns."""
    reach = {}
    pattern = re.compile(r"EOLKEEPOUT\s+[\d.]+\s+EXTENSION\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)")
    with open(path) as lef:
        text = lef.read()
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = block.group(1)
        rules = block.group(2).count("EOLKEEPOUT") - block.group(2).count("LEF58_EOLKEEPOUT")
        matches = list(pattern.finditer(block.group(2)))
        if len(matches) != rules:
            sys.exit(f"{path}: layer {layer} has {rules} EOLKEEPOUT rules, of which {len(matches)} could be read")
        for match in matches:
            reach[layer] = max([float(value) for value in match.groups()] + [reach.get(layer, 0.0)])
    return reach


def spacing_values(statement, path):
    if statement[0] == "SPACING":
        return [float(statement[1])]
    if statement[1] != "PARALLELRUNLENGTH":
        sys.exit(f"{path}: reads only SPACINGTABLE PARALLELRUNLENGTH, not {' '.join(statement[:2])}")
    rows = " ".join(statement[2:-1]).split("WIDTH")[1:]
    return [float(value) for row in rows for value in row.split()[1:]]


class EdgeMetal:
    """The block's signal ports and its drawn shapes along the outline, as views.tcl writes them."""

    def __init__(self, path):
        self.outline = self.band = None
        self.ports = []  # (port, net, layer, rect)
        self.metal = defaultdict(list)  # layer: (net, rect)
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if words[:1] == ["outline"] and len(words) == 5:
                    self.outline = tuple(int(value) for value in words[1:])
                elif words[:1] == ["band"] and len(words) == 2:
                    self.band = int(words[1])
                elif words[:1] == ["port"] and len(words) == 8:
                    self.ports.append((words[1], words[2], words[3], tuple(int(value) for value in words[4:])))
                elif words[:1] == ["metal"] and len(words) == 7:
                    self.metal[words[1]].append((words[2], tuple(int(value) for value in words[3:])))
                else:
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
        if self.outline is None or self.band is None:
            sys.exit(f"{path}: no outline or band")


class Abstract:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).readlines()
        self.units = None
        self.pins = defaultdict(list)  # (pin, layer): (line index, rect)
        self.obstructions = defaultdict(list)  # layer: (line index, rect)
        pin = layer = None
        in_obs = False
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.units = int(float(words[2]))
            elif words[0] == "PIN" and len(words) == 2:
                pin, layer = words[1], None
            elif words[0] == "OBS":
                in_obs, layer = True, None
            elif words[0] == "LAYER" and (pin is not None or in_obs):
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                self.pins[pin, layer].append((index, self.rect(words, index)))
            elif words[0] == "RECT" and in_obs:
                self.obstructions[layer].append((index, self.rect(words, index)))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words == ["END"] and in_obs:
                in_obs = False
        if self.units is None:
            sys.exit(f"{path}: no DATABASE MICRONS")

    def rect(self, words, index):
        if len(words) != 6 or words[5] != ";":
            sys.exit(f"{self.path}:{index + 1}: only plain RECT statements are read")
        return tuple(round(float(value) * self.units) for value in words[1:5])

    def microns(self, value):
        text = f"{value / self.units:.6f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text

    def format(self, rect):
        return " ".join(self.microns(value) for value in rect)

    def rect_lines(self, index, rects):
        line = self.lines[index]
        indent = line[:len(line) - len(line.lstrip())]
        return "".join(f"{indent}RECT  {self.format(rect)} ;\n" for rect in rects)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(rect, cuts):
    """The rectangle less the cuts, as horizontal slabs merged where they match."""
    cuts = [cut for cut in cuts if overlaps(rect, cut)]
    if not cuts:
        return [rect]
    x0, y0, x1, y1 = rect
    levels = sorted({y0, y1} | {min(max(y, y0), y1) for cut in cuts for y in (cut[1], cut[3])})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        spans = [(x0, x1)]
        for cut in cuts:
            if cut[1] <= low and cut[3] >= high:
                spans = [piece for start, end in spans
                         for piece in ((start, min(end, cut[0])), (max(start, cut[2]), end))
                         if piece[0] < piece[1]]
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(start, low, end, high) for low, high, spans in slabs for start, end in spans]


def subtract_all(rects, cuts):
    return [piece for rect in rects for piece in subtract(rect, cuts)]


def union(rects):
    pieces = []
    for rect in rects:
        pieces += subtract(rect, pieces)
    return pieces


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


class Halo:
    """A signal port grown by its layer's widest spacing and end-of-line keep-out, and the block's metal
    within it.

    A wire that the top ends inside a pin keeps other shapes out of the corners beyond its end, so the
    halo reaches that far as well. Grown by the spacing alone, it left a coarse obstruction of the
    written abstract, with no metal under it, in the keep-out of such a wire end.

    The pin's own wires that reach into the halo join the pin out to the inner edge of the band, not
    only within the halo. Cut at the halo, the rest of such a wire stayed obstruction that abutted the
    pin's end, and the end-of-line keep-out of a wire that the top ends on the pin reached it.
    """

    def __init__(self, port, net, layer, rect, grow, metal, inner):
        self.port, self.net, self.layer, self.rect = port, net, layer, rect
        self.pin_box = (rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow)
        reach = rect
        while True:
            # Within the band only, since the edge metal holds nothing deeper.
            self.box = (reach[0] - grow, reach[1] - grow, reach[2] + grow, reach[3] + grow)
            x0, y0, x1, y1 = self.box
            if rect[2] <= inner[0]:
                x1 = min(x1, inner[0])
            if rect[0] >= inner[2]:
                x0 = max(x0, inner[2])
            if rect[3] <= inner[1]:
                y1 = min(y1, inner[1])
            if rect[1] >= inner[3]:
                y0 = max(y0, inner[3])
            self.box = (x0, y0, x1, y1)
            near = [(owner, intersection(shape, self.box)) for owner, shape in metal if overlaps(shape, self.box)]
            self.own = union([shape for owner, shape in near if owner == net])
            self.other = union([shape for owner, shape in near if owner != net])
            self.empty = subtract(self.box, self.own + self.other)
            wires = [shape for owner, shape in metal if owner == net and overlaps(shape, self.box)]
            self.own_wires = union(self.own + subtract_all(wires, [inner]))
            # The halo is grown from the pin as the own wires extend it, since the top's wire can end at
            # the extended pin's end.
            joined = [shape for shape in self.own_wires if distance(shape, rect) == 0] + [rect]
            extended = (min(shape[0] for shape in joined), min(shape[1] for shape in joined),
                        max(shape[2] for shape in joined), max(shape[3] for shape in joined))
            if extended == reach:
                break
            reach = extended


def halos(abstract, spacing, keepout, edge):
    outline, band = edge.outline, edge.band
    inner = (outline[0] + band, outline[1] + band, outline[2] - band, outline[3] - band)
    result = []
    owners = defaultdict(set)
    for port, net, _, _ in edge.ports:
        owners[net].add(port)
    shared = sorted(net for net, ports in owners.items() if len(ports) > 1)
    if shared:
        sys.exit(f"ports share the nets {', '.join(shared)}, whose metal would join each of their pins")
    for port, net, layer, rect in edge.ports:
        if layer not in spacing:
            sys.exit(f"the technology LEF gives no spacing for {layer}")
        if rect not in [shape for _, shape in abstract.pins[port, layer]]:
            sys.exit(f"{abstract.path}: pin {port} has no shape {abstract.format(rect)} on {layer}, "
                     f"so the edge metal is of another layout")
        grow = round((spacing[layer] + keepout.get(layer, 0.0)) * abstract.units)
        halo = Halo(port, net, layer, rect, grow, edge.metal[layer], inner)
        if overlaps(halo.pin_box, inner):
            sys.exit(f"pin {port} on {layer} lies deeper than the edge metal's band")
        result.append(halo)
    return result


def check(abstract, pin_halos):
    """What differs from the drawn metal within each halo."""
    faults = []
    pin_shapes = defaultdict(list)
    for (pin, layer), shapes in abstract.pins.items():
        pin_shapes[layer] += [(pin, rect) for _, rect in shapes]
    for halo in pin_halos:
        blocks = [intersection(rect, halo.box) for _, rect in abstract.obstructions[halo.layer]
                  if overlaps(rect, halo.box)]
        own_pin = [rect for pin, rect in pin_shapes[halo.layer] if pin == halo.port]
        other_pins = [rect for pin, rect in pin_shapes[halo.layer] if pin != halo.port]
        kinds = (
            ("obstruction where nothing is drawn", subtract_all(blocks, halo.own + halo.other)),
            ("obstruction over the pin's own metal", [intersection(block, shape) for block in blocks
                                                      for shape in halo.own if overlaps(block, shape)]),
            ("the pin's own metal outside the pin", subtract_all(halo.own_wires, own_pin)),
            ("other metal neither obstruction nor pin", subtract_all(halo.other, blocks + other_pins)),
        )
        for what, pieces in kinds:
            if pieces:
                box = (min(piece[0] for piece in pieces), min(piece[1] for piece in pieces),
                       max(piece[2] for piece in pieces), max(piece[3] for piece in pieces))
                nearest = min(distance(piece, halo.rect) for piece in pieces)
                count = f"{len(pieces)} rectangle{'s' if len(pieces) > 1 else ''}"
                faults.append((halo.port, f"{halo.layer} {halo.port} at {abstract.format(halo.rect)}: {what}, "
                                          f"{count} within {abstract.format(box)}, the nearest "
                                          f"{abstract.microns(nearest)} um from the pin"))
    return faults


def clear(abstract, pin_halos):
    """Obstruction off each halo but for other nets' metal, and the pin's own metal there added to the pin."""
    cuts = defaultdict(list)
    for halo in pin_halos:
        cuts[halo.layer] += halo.empty + halo.own_wires
    replaced = {}
    for layer, blocks in abstract.obstructions.items():
        for index, block in blocks:
            pieces = subtract(block, cuts[layer])
            if pieces != [block]:
                replaced[index] = abstract.rect_lines(index, pieces)
    added = 0
    for halo in pin_halos:
        shapes = abstract.pins[halo.port, halo.layer]
        extension = subtract_all(halo.own_wires, [rect for _, rect in shapes])
        if extension:
            index = next(index for index, rect in shapes if rect == halo.rect)
            replaced[index] = replaced.get(index, abstract.lines[index]) + abstract.rect_lines(index, extension)
            added += len(extension)
    lines = [replaced.get(index, line) for index, line in enumerate(abstract.lines)]
    lines.insert(1, "# Redrawn around the signal pins from the block's metal by scripts/abstract_clearance.py\n")
    return lines, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract as the writer made it")
    parser.add_argument("--tech", required=True, help="technology LEF, for each layer's spacing")
    parser.add_argument("--edge-metal", required=True, help="ports and drawn shapes along the outline, from views.tcl")
    parser.add_argument("--out", help="redrawn abstract; without it the abstract is only checked")
    args = parser.parse_args()

    abstract = Abstract(args.lef)
    pin_halos = halos(abstract, read_spacing(args.tech), read_keepout(args.tech), EdgeMetal(args.edge_metal))
    if args.out:
        lines, added = clear(abstract, pin_halos)
        redrawn = args.out + ".tmp"
        with open(redrawn, "w") as lef:
            lef.writelines(lines)
        abstract = Abstract(redrawn)
        print(f"{args.out}: obstruction cleared around {len(pin_halos)} signal pins, "
              f"{added} rectangles of their own metal added to them")

    faults = check(abstract, pin_halos)
    for _, fault in faults:
        print(fault)
    name = args.out or args.lef
    if faults:
        print(f"{name}: faults at {len({port for port, _ in faults})} of {len(pin_halos)} signal pins")
        sys.exit(1)
    print(f"{name}: drawn as the block at all {len(pin_halos)} signal pins")
    if args.out:
        os.replace(redrawn, args.out)


if __name__ == "__main__":
    main()
