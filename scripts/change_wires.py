#!/usr/bin/env python3
"""Wiring edits of the metal-only change stage, on routed DEF files.

layers   prints the metal layers of the named nets' wiring.
prune    cuts the branches that led to pins which left their nets, and keeps every other wire as
         drawn. A net whose kept M2 wiring would cover a dropped pin is named for routing in full. The pins file holds 'NET KEEP|DROP PIN LAYER X0 Y0 X1 Y1' for every pin shape of
         each net to cut. It fails where a cut net would come apart, where kept metal would still
         touch a dropped pin, or on a statement that it cannot read.
freeze   writes every other net's wiring as rectangles and vias, for the routing session that holds
         all wiring but the changed nets' in place.
extract  writes the named nets' wiring from that session's DEF.

The Tcl output is one 'wire_path NET {STATEMENT ...}' or 'freeze_net NET {SHAPE ...}' line a net.
"""
import argparse
import re
import sys
from collections import defaultdict

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def fail(message):
    sys.exit(f"change_wires: {message}")


def read_pins(path):
    pins = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 8 or words[1] not in ("KEEP", "DROP"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            pins[words[0]].append((words[1], words[3], *map(int, words[4:]), words[2]))
    return pins


def read_routes(path, names):
    """The routing text of each named regular net."""
    routes, current, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                if current in names:
                    routes[current] = [line]
                continue
            if current in routes:
                routes[current].append(line)
    return {name: "".join(lines) for name, lines in routes.items()}


def parse_statements(net, text, allow_rule=False):
    if "NONDEFAULTRULE" in text and not allow_rule:
        fail(f"{net} has a non-default rule")
    start = text.find("+ ROUTED")
    if start < 0:
        fail(f"{net} has no routing")
    body = text[start + len("+ ROUTED"):]
    body = re.split(r"\s\+\s(?!ROUTED)|;", body)[0]
    statements = []
    for chunk in re.split(r"\bNEW\b", body):
        chunk = chunk.strip()
        if not chunk:
            continue
        match = re.match(r"(M\d)\s+(TAPER\s+)?" + POINT + r"\s*(.*)$", chunk, re.S)
        if not match or match.group(3) == "*" or match.group(4) == "*" or match.group(5):
            fail(f"{net}: cannot read '{chunk}'")
        layer, taper = match.group(1), bool(match.group(2))
        x, y = int(match.group(3)), int(match.group(4))
        rest = match.group(6).strip()
        end = re.fullmatch(POINT, rest)
        via = re.fullmatch(r"(VIA\d\d)", rest)
        rect = re.fullmatch(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if end and not end.group(3):
            x2 = x if end.group(1) == "*" else int(end.group(1))
            y2 = y if end.group(2) == "*" else int(end.group(2))
            if x2 != x and y2 != y:
                fail(f"{net}: diagonal segment '{chunk}'")
            statements.append(dict(kind="segment", layer=layer, taper=taper, start=(x, y), end=(x2, y2), text=chunk))
        elif via:
            statements.append(dict(kind="via", layer=layer, taper=taper, start=(x, y), via=via.group(1), text=chunk))
        elif rect:
            statements.append(dict(kind="rect", layer=layer, taper=taper, start=(x, y),
                                   rect=tuple(int(rect.group(i)) for i in range(1, 5)), text=chunk))
        else:
            fail(f"{net}: cannot read '{chunk}'")
    return statements


def via_layers(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    return f"M{match.group(1)}", f"M{match.group(2)}"


def on_segment(point, start, end):
    (x, y), (x0, y0), (x1, y1) = point, start, end
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1)


def prune(net, statements, pins):
    # NODES
    nodes_by_layer = defaultdict(set)
    for statement in statements:
        nodes_by_layer[statement["layer"]].add(statement["start"])
        if statement["kind"] == "segment":
            nodes_by_layer[statement["layer"]].add(statement["end"])
        elif statement["kind"] == "via":
            nodes_by_layer[via_layers(statement["via"])[1]].add(statement["start"])

    # EDGES
    # A segment splits at every node of its layer that lies on it.
    edges = []
    for index, statement in enumerate(statements):
        layer = statement["layer"]
        if statement["kind"] == "segment":
            start, end = statement["start"], statement["end"]
            axis = 0 if start[1] == end[1] else 1
            points = sorted((p for p in nodes_by_layer[layer] if on_segment(p, start, end)), key=lambda p: p[axis])
            for a, b in zip(points, points[1:]):
                edges.append(((layer, a), (layer, b), index))
            if len(points) == 1:
                edges.append(((layer, start), (layer, start), index))
        elif statement["kind"] == "via":
            bottom, top = via_layers(statement["via"])
            if bottom != layer:
                fail(f"{net}: {statement['via']} drawn from {layer}")
            edges.append(((bottom, statement["start"]), (top, statement["start"]), index))
        else:
            edges.append(((layer, statement["start"]), (layer, statement["start"]), index))

    # TERMINALS
    def inside(node, box):
        layer, (x, y) = node
        return layer == box[1] and box[2] <= x <= box[4] and box[3] <= y <= box[5]

    all_nodes = {a for a, b, i in edges} | {b for a, b, i in edges}
    kept_pins = [pin for pin in pins if pin[0] == "KEEP"]
    dropped_pins = [pin for pin in pins if pin[0] == "DROP"]
    terminals = {node for node in all_nodes if any(inside(node, pin) for pin in kept_pins)}

    # PRUNING
    # Ends that reach no kept pin go, and so do the edges behind them, back to a branch point.
    alive = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        degree = defaultdict(int)
        for e in alive:
            a, b, _ = edges[e]
            if a != b:
                degree[a] += 1
                degree[b] += 1
        for e in list(alive):
            a, b, _ = edges[e]
            if a == b:
                if degree[a] == 0 and a not in terminals:
                    alive.discard(e)
                    changed = True
                continue
            for end in (a, b):
                if degree[end] == 1 and end not in terminals:
                    alive.discard(e)
                    changed = True
                    break

    # CHECKS
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for e in alive:
        a, b, _ = edges[e]
        parent[root(a)] = root(b)
    groups = {root(node) for node in terminals}
    covered = {pin[6] for pin in kept_pins if any(inside(node, pin) for node in terminals)}
    missing = sorted({pin[6] for pin in kept_pins} - covered)
    if missing:
        fail(f"{net}: no wire lands on {missing}")
    if len(groups) > 1:
        fail(f"{net}: the kept wiring falls into {len(groups)} parts")
    live_nodes = {a for e in alive for a in edges[e][:2]}
    for node in live_nodes:
        for pin in dropped_pins:
            if inside(node, pin):
                fail(f"{net}: kept wiring still lands on {pin[6]}")

    # A kept M2 wire over a dropped pin leaves that pin no way in.
    kept_statements = {edges[e][2] for e in alive}
    covered_pins = set()
    for index in kept_statements:
        statement = statements[index]
        if statement["layer"] != "M2" or statement["kind"] != "segment":
            continue
        half = WIDTHS["M2"] // 2
        (x0, y0), (x1, y1) = statement["start"], statement["end"]
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        for pin in dropped_pins:
            if box[0] <= pin[4] and pin[2] <= box[2] and box[1] <= pin[5] and pin[3] <= box[3]:
                covered_pins.add(pin[6])

    # OUTPUT
    # Statements whose pieces all stay are written as they were, others as their kept runs.
    kept_by_statement = defaultdict(list)
    for e in sorted(alive):
        kept_by_statement[edges[e][2]].append(edges[e])
    total_by_statement = defaultdict(int)
    for a, b, index in edges:
        total_by_statement[index] += 1
    output = []
    for index, statement in enumerate(statements):
        kept = kept_by_statement.get(index, [])
        if not kept:
            continue
        if len(kept) == total_by_statement[index] or statement["kind"] != "segment":
            output.append(statement["text"])
            continue
        runs = []
        for a, b, _ in kept:
            if runs and runs[-1][1] == a[1]:
                runs[-1][1] = b[1]
            else:
                runs.append([a[1], b[1]])
        prefix = statement["layer"] + (" TAPER" if statement["taper"] else "")
        for start, end in runs:
            output.append(f"{prefix} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
    removed = len(statements) - sum(1 for i in range(len(statements)) if kept_by_statement.get(i))
    # A cut keeps every wire and via above M4: the change may touch M1 to M4 and their vias only.
    for index, statement in enumerate(statements):
        if len(kept_by_statement.get(index, [])) == total_by_statement[index]:
            continue
        layers = {statement["layer"]} | (set(via_layers(statement["via"])) if statement["kind"] == "via" else set())
        if layers & UPPER:
            fail(f"{net}: the cut would remove '{statement['text']}' above M4")
    return output, removed, sorted(covered_pins)


UPPER = {"M5", "M6", "M7", "M8", "M9"}
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def read_all_routes(path):
    """Every regular net's routing text."""
    routes, current, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1)
                routes[current] = [line]
            elif current is not None:
                routes[current].append(line)
    return {name: "".join(lines) for name, lines in routes.items()}


def shapes(net, statements):
    """Rectangles and vias of a net's regular wiring, ends extended by half the wire's width."""
    found = []
    for statement in statements:
        layer, (x, y) = statement["layer"], statement["start"]
        if layer not in WIDTHS:
            fail(f"{net}: no width for {layer}")
        half = WIDTHS[layer] // 2
        if statement["kind"] == "segment":
            (x2, y2) = statement["end"]
            found.append(f"{{{layer} {min(x, x2) - half} {min(y, y2) - half} {max(x, x2) + half} {max(y, y2) + half}}}")
        elif statement["kind"] == "via":
            found.append(f"{{VIA {statement['via']} {x} {y}}}")
        else:
            x0, y0, x1, y1 = statement["rect"]
            found.append(f"{{{layer} {x + x0} {y + y0} {x + x1} {y + y1}}}")
    return found


def read_names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=("layers", "prune", "freeze", "extract"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", help="prune: the pins of each net to cut")
    parser.add_argument("--nets", help="freeze: nets to leave out; extract: nets to write")
    parser.add_argument("--branches", help="freeze, extract: nets that gain a branch, a line each")
    parser.add_argument("--start", help="extract: the DEF that holds the branch nets' old wiring")
    parser.add_argument("--out")
    parser.add_argument("names", nargs="*", help="layers: the nets")
    args = parser.parse_intermixed_args()

    if args.mode == "layers":
        routes = read_routes(args.def_file, set(args.names))
        for net in args.names:
            if net not in routes:
                fail(f"no net {net} in {args.def_file}")
            used = sorted(set(re.findall(r"\b(M\d)\b", routes[net])) |
                          {layer for via in re.findall(r"\bVIA\d\d\b", routes[net]) for layer in via_layers(via)})
            print(net, *used)
        return
    if not args.out:
        fail("--out is needed")
    lines = []
    if args.mode == "prune":
        if not args.pins:
            fail("--pins is needed")
        pins = read_pins(args.pins)
        routes = read_routes(args.def_file, set(pins))
        for net in sorted(pins):
            if net not in routes:
                fail(f"no net {net} in {args.def_file}")
            statements = parse_statements(net, routes[net])
            kept, removed, covered = prune(net, statements, pins[net])
            if covered:
                # Such a net is routed again in full instead.
                print(f"change_wires: {net}: kept M2 wire over {' '.join(covered)}")
                lines.append(f"reroute_net {{{net}}}")
                continue
            print(f"change_wires: {net}: {removed} of {len(statements)} statements cut")
            lines.append(f"wire_path {{{net}}} {{" + " ".join("{" + statement + "}" for statement in kept) + "}")
    elif args.mode == "freeze":
        left_out = set(read_names(args.nets)) if args.nets else set()
        branches = read_names(args.branches) if args.branches else []
        anchors = {}
        if args.branches:
            with open(args.branches) as handle:
                for line in handle:
                    words = line.split()
                    if words:
                        anchors[words[0]] = tuple(int(word) for word in words[2:6])
        for name, text in read_all_routes(args.def_file).items():
            net = name.replace("\\", "")
            if net in left_out or "+ ROUTED" not in text:
                continue
            statements = parse_statements(net, text, allow_rule=True)
            if net in branches:
                # The via onto the pin where the branch ends goes, so that the router can reach it.
                x0, y0, x1, y1 = anchors[net]
                statements = [s for s in statements if not (s["kind"] == "via" and s["layer"] == "M1"
                              and x0 <= s["start"][0] <= x1 and y0 <= s["start"][1] <= y1)]
                lines.append(f"freeze_branch {branches.index(net)} {{{net}}} {{" + " ".join(shapes(net, statements)) + "}")
            else:
                lines.append(f"freeze_net {{{net}}} {{" + " ".join(shapes(net, statements)) + "}")
        print(f"change_wires: {len(lines)} nets held, {len(branches)} of them with a branch")
    else:
        names = read_names(args.nets)
        branches = read_names(args.branches) if args.branches else []
        scratch = {f"change_branch_{index}": net for index, net in enumerate(branches)}
        routes = read_routes(args.def_file, set(names) | set(scratch))
        old_routes = read_routes(args.start, set(branches)) if branches else {}
        for net in names:
            if net not in routes or "+ ROUTED" not in routes[net]:
                fail(f"no wiring for {net} in {args.def_file}")
            statements = parse_statements(net, routes[net])
            lines.append(f"wire_path {{{net}}} {{" + " ".join("{" + s["text"] + "}" for s in statements) + "}")
        for branch, net in scratch.items():
            if branch not in routes or "+ ROUTED" not in routes[branch]:
                fail(f"no wiring for {branch} ({net}) in {args.def_file}")
            if net not in old_routes:
                fail(f"no wiring for {net} in {args.start}")
            statements = (parse_statements(net, old_routes[net]) + parse_statements(branch, routes[branch]))
            lines.append(f"wire_path {{{net}}} {{" + " ".join("{" + s["text"] + "}" for s in statements) + "}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
