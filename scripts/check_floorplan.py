#!/usr/bin/env python3
"""Holds a placed or routed DEF and the layout flow's settings to the floorplan, scan, spare cell and routing
targets."""
import argparse
import os
import re
import sys
import tomllib

DBU = 1000
# The routed slice is held to the specification's 53% within half a point. The outline moves in
# whole rows, and at 1.5:1 one row more grows the core by 0.7%, or 0.4 points of utilization, so
# a band of one point can always be met by sizing.
SLICE_UTILIZATION = {"placed": (40.0, 56.0), "routed": (52.5, 53.5)}
SLICE_ASPECT = 1.5
# One row is 0.36% of the routed slice's height, so the nearest outline is within 0.2% of 1.5:1.
SLICE_ASPECT_TOLERANCE = {"placed": 0.015, "routed": 0.005}
SLVT_SHARE_MAX = 28.0
BANK_CHANNEL_UM = (3.0, 10.0)
MACRO_HALO_UM = 0.5
TOP_CHANNEL_MAX_UM = 12.0
TABLE_HALO_UM = 1.0
SLICE_CHAINS = 4
TOP_CHAINS = 8
ROUTING_LAYER = {"agg_slice": "M6", "aqaba_agg": "M7"}
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x128.lef"]
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BLOCKS = ("fakeregfile_128x64", "fakeram_256x128", "agg_slice")
TECH_LEF = "asap7_tech_1x_201209.lef"
# Spare cells for metal-only fixes, named spare_<cluster>_<kind>, and the ties that hold their inputs
SPARE_KINDS = {"inv": "INVx2_ASAP7_75t_R", "buf": "BUFx4_ASAP7_75t_R", "nand2": "NAND2xp5_ASAP7_75t_R",
               "nor2": "NOR2xp33_ASAP7_75t_R", "ao21": "AO21x1_ASAP7_75t_R", "xnor2": "XNOR2xp5_ASAP7_75t_R",
               "mux": "AO22x1_ASAP7_75t_R", "flop": "SDFHx1_ASAP7_75t_R"}
SPARE_TIE = "TIELOx1_ASAP7_75t_R"
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
SPARE_SHARE = (1.0, 3.0)
SPARE_REACH_UM = 25.0
SPARE_SAMPLE_UM = 1.0
ROUTING_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "ROUTED", "FIXED", "COVER"}


class Failure(Exception):
    pass


# VIEWS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_supply_pins(paths):
    """Height of the middle of each cell's VDD pin above the cell's origin, as the cell stands in N."""
    centres = {}
    for path in paths:
        name = None
        in_pin = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, in_pin = words[1], False
                elif name and words[:2] == ["PIN", "VDD"]:
                    in_pin = True
                elif in_pin and words[:2] == ["END", "VDD"]:
                    in_pin = False
                elif in_pin and words and words[0] == "RECT" and name not in centres:
                    centres[name] = (float(words[2]) + float(words[4])) / 2
    return centres


def read_via_layers(path, design):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER" and re.match(r"M\d+$", words[1]):
                layers[name].add(int(words[1][1:]))
    for name, text_line in design["vias"].items():
        layers[name] = {int(number) for number in re.findall(r"\bM(\d+)\b", text_line)}
    return layers


def routing_of(text_line):
    """Metal layers and vias named in the routing part of a net statement."""
    layers = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) M(\d+)", text_line)}
    vias = set(re.findall(r"\) ([A-Za-z_][\w\[\]]*)", text_line)) - ROUTING_WORDS
    return layers, vias


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wires": {}, "special": {}, "vias": {},
              "sections": set()}
    text = open(path).read()
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise Failure(f"{path}: no DIEAREA")
    design["die"] = [int(value) / DBU for value in match.groups()]
    section = None
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                section = words[0]
            elif words[0] == "ROW" and len(words) >= 13:
                x, y, columns, rows, step = (int(words[index]) for index in (3, 4, 7, 9, 11))
                design["rows"].append((x / DBU, y / DBU, (x + columns * step) / DBU, rows))
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            design["sections"].add(section)
            section = None
            continue
        statement += " " + " ".join(words)
        if not statement.endswith(";"):
            continue
        statement, text_line = "", statement.strip()
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text_line)
            if not found:
                raise Failure(f"{path}: unplaced or unread component: {text_line[:80]}")
            name, master, x, y, orient = found.groups()
            design["components"][name] = (master, int(x) / DBU, int(y) / DBU, orient)
        elif section == "PINS":
            if "+ SPECIAL" in text_line or "+ USE POWER" in text_line or "+ USE GROUND" in text_line:
                continue
            found = re.match(r"- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text_line)
            if not found:
                raise Failure(f"{path}: unplaced pin: {text_line[:80]}")
            design["pins"][found.group(1)] = (int(found.group(2)) / DBU, int(found.group(3)) / DBU)
        elif section == "NETS":
            name = text_line.split(" ")[1]
            head, _, routing = text_line.partition(" + ")
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
            if re.search(r"\+ (?:ROUTED|FIXED|COVER) ", text_line):
                design["wires"][name] = routing_of(routing)
        elif section == "SPECIALNETS":
            name = text_line.split(" ")[1]
            head, _, routing = text_line.partition(" + ")
            use = re.search(r"\+ USE (\w+)", text_line)
            rails = []
            for width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) M1 (\d+) \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                    text_line):
                x2 = x1 if x2 == "*" else x2
                rails.append((int(y1) / DBU, int(width) / DBU, min(int(x1), int(x2)) / DBU, max(int(x1), int(x2)) / DBU))
            design["special"][name] = {
                "use": use.group(1) if use else None,
                "connections": re.findall(r"\( (\S+) (\S+) \)", head),
                "routing": routing_of(routing),
                "rails": rails,
            }
        elif section == "VIAS":
            design["vias"][text_line.split(" ")[1]] = text_line
    if section:
        raise Failure(f"{path}: section {section} has no end")
    return design


def core_of(design):
    """The rows' bounding box, which is the core."""
    rows = design["rows"]
    heights = sorted({y for _, y, _, _ in rows})
    if len(heights) < 2 or any(count != 1 for *_, count in rows):
        raise Failure("rows missing or stacked in one ROW statement: no core area")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, *_ in rows), heights[0], max(right for _, _, right, _ in rows), heights[-1] + pitch)


def box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def plain_name(name):
    return name.replace("\\", "")


# CHECKS
class Checker:
    def __init__(self, key):
        self.failures = []
        self.key = key

    def expect(self, condition, passed, failed, key=None):
        if condition:
            print(f"ok    {passed}")
        else:
            print(f"FAIL  {failed}")
            self.failures.append((key or self.key, failed))

    def write_pending(self, path):
        reasons = {}
        for key, reason in self.failures:
            reasons.setdefault(key, []).append(reason)
        with open(path, "a") as pending:
            for key, found in reasons.items():
                more = f" and {len(found) - 1} more" if len(found) > 1 else ""
                pending.write(f"{key}  {found[0]}{more}\n")

    def note(self, text):
        print(f"note  {text}")


def check_common(check, design, sizes, level, repository):
    left, bottom, right, top = design["die"]

    # Every cell placed and known
    unknown = {master for master, *_ in design["components"].values() if master not in sizes}
    check.expect(not unknown, "every component has a view",
                 f"components of unknown masters: {sorted(unknown)[:5]}")

    # Scan flops in place of plain flops
    plain = [name for name, (master, *_) in design["components"].items() if master.startswith("DFF")]
    # Spare flops stay off the chains.
    scan = [name for name, (master, *_) in design["components"].items()
            if master.startswith("SDF") and not SPARE_NAME.match(name)]
    check.expect(not plain and scan, f"{len(scan)} scan flops and no plain flop",
                 f"{len(plain)} plain flops left, {len(scan)} scan flops")

    # Chains, once stitched
    # Each chain is traced from its scan_in port through repeaters, scan flops (SI to QN), lockup
    # latches (D to Q) and, at the top, through a slice and its clamp gate, to a scan_out port.
    nets_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            nets_of[(instance, pin)] = net
    masters = {name: master for name, (master, *_) in design["components"].items()}
    scan_set = set(scan)

    def elements(net, after_block):
        found = []
        passes = []
        for instance, pin in design["nets"].get(net, []):
            master = masters.get(instance, "")
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(("end", pin, None))
            elif pin == "SI" and instance in scan_set:
                found.append(("flop", instance, nets_of.get((instance, "QN"))))
            elif pin == "D" and master.startswith("DLL"):
                found.append(("lockup", instance, nets_of.get((instance, "Q"))))
            elif pin.startswith("scan_in") and instance.startswith("u_slice"):
                found.append(("block", instance, nets_of.get((instance, pin.replace("scan_in", "scan_out")))))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                passes.append(nets_of.get((instance, "Y")))
            elif after_block and (instance, "Y") in nets_of:
                # the clamp gate on a slice's scan output, which synthesis may merge into a complex gate
                passes.append(nets_of.get((instance, "Y")))
        return found, passes

    # A QN net also feeds the flop's own logic, so the next scan element is searched breadth first
    # through repeaters, and the nearest one is taken.
    def next_element(net, after_block):
        frontier = [net]
        visited = {net}
        for _ in range(12):
            following = []
            for current in frontier:
                found, passes = elements(current, after_block)
                if found:
                    return found[0]
                for item in passes:
                    if item and item not in visited:
                        visited.add(item)
                        following.append(item)
            if not following:
                return None
            frontier = following
        return None

    def trace(port):
        net = nets_of.get(("PIN", port))
        flops = 0
        after_block = False
        seen = set()
        while net and net not in seen:
            seen.add(net)
            step = next_element(net, after_block)
            if step is None:
                return None, flops
            kind, name, following = step
            if kind == "end":
                return name, flops
            if kind == "flop":
                flops += 1
            after_block = kind == "block"
            net = following
        return None, flops

    chain_ports = sorted((pin for pin in design["pins"] if pin.startswith("scan_in")),
                         key=lambda name: int(re.search(r"(\d+)", name).group(1)))
    results = {port: trace(port) for port in chain_ports}
    own = SLICE_CHAINS if level == "agg_slice" else TOP_CHAINS
    if all(end is None and flops == 0 for end, flops in results.values()):
        check.note("scan chains are not stitched yet (no scan_in port reaches a flop): chain count not checked")
    else:
        complete = [port for port, (end, flops) in results.items()
                    if end == port.replace("scan_in", "scan_out")]
        own_ports = [f"scan_in[{index}]" for index in range(own)]
        on_chains = sum(results[port][1] for port in own_ports if port in results)
        check.expect(len(complete) == len(chain_ports) and on_chains == len(scan),
                     f"{len(complete)} chains from scan_in to scan_out, {own} of them through all "
                     f"{len(scan)} scan flops",
                     f"{len(complete)} of {len(chain_ports)} chains reach their scan_out, "
                     f"{on_chains} of {len(scan)} scan flops on the level's own {own} chains")

    # Routing layers of the flow against the specification's
    limits = tomllib.load(open(os.path.join(repository, "signoff", f"{level}.limits.toml"), "rb"))
    wanted = limits["routing"]["top_layer"]
    check.expect(wanted == ROUTING_LAYER[level], f"specification's top routing layer is {wanted}",
                 f"specification's top routing layer is {wanted}, expected {ROUTING_LAYER[level]}")
    for script in ("place.tcl", "floorplan.tcl"):
        path = os.path.join(repository, "flow", level, script)
        settings = re.findall(r"set_routing_layers\s+(.*)", open(path).read())
        if not settings:
            check.expect(False, "", f"{path} sets no routing layers")
            continue
        for setting in settings:
            ranges = re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", setting)
            check.expect(ranges and all(high == wanted for _, _, high in ranges),
                         f"{script} routes up to {wanted}", f"{script} routes with '{setting.strip()}'")


def spread(rows, row_height, spares):
    """Worst Manhattan distance from a row site to the nearest of the spares, and where it lies.

    Each row is sampled every SPARE_SAMPLE_UM and at both ends. Along one row the distance to a
    spare is |x - sx| + |y - sy|, so two sweeps (spares to the left, spares to the right) give the
    nearest one at every sample."""
    by_x = sorted(spares)
    worst = (-1.0, None)
    for left, bottom, right, _ in rows:
        y = bottom + row_height / 2
        steps = int((right - left) / SPARE_SAMPLE_UM)
        samples = [left + step * SPARE_SAMPLE_UM for step in range(steps + 1)]
        if samples[-1] < right:
            samples.append(right)
        nearest = [float("inf")] * len(samples)
        best = float("inf")
        index = 0
        for position, x in enumerate(samples):
            while index < len(by_x) and by_x[index][0] <= x:
                best = min(best, abs(by_x[index][1] - y) - by_x[index][0])
                index += 1
            nearest[position] = x + best
        best = float("inf")
        index = len(by_x) - 1
        for position in range(len(samples) - 1, -1, -1):
            x = samples[position]
            while index >= 0 and by_x[index][0] >= x:
                best = min(best, abs(by_x[index][1] - y) + by_x[index][0])
                index -= 1
            distance = min(nearest[position], best - x)
            if distance > worst[0]:
                worst = (distance, (x, y))
    return worst


def far_stretches(rows, row_height, spares, limit):
    """Stretches of row sites farther than limit from every spare, as (y, x_from, x_to, worst)."""
    stretches = []
    for left, bottom, right, _ in rows:
        y = bottom + row_height / 2
        steps = int((right - left) / SPARE_SAMPLE_UM)
        samples = [left + step * SPARE_SAMPLE_UM for step in range(steps + 1)]
        if samples[-1] < right:
            samples.append(right)
        current = None
        for x in samples:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
            if distance > limit:
                if current is None:
                    current = [y, x, x, distance]
                else:
                    current[2], current[3] = x, max(current[3], distance)
            elif current is not None:
                stretches.append(tuple(current))
                current = None
        if current is not None:
            stretches.append(tuple(current))
    return stretches


def spare_use(design, clusters):
    """Spares whose inputs left their cluster's tie or whose output drives a net."""
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of.setdefault(instance, []).append((pin, net))
    used = set()
    for cluster, members in clusters.items():
        for kind, name in members.items():
            for pin, net in pins_of.get(name, []):
                if pin in ("Y", "QN", "CLK"):
                    if pin != "CLK":
                        used.add(name)
                elif not plain_name(net).startswith(f"spare_{cluster}_tielo"):
                    used.add(name)
    return used


def check_spares(check, design, sizes, level):
    key = "spares_slice" if level == "agg_slice" else "spares_top"

    # Kinds by name and cell
    clusters = {}
    ties = 0
    wrong = []
    for name, (master, *_) in design["components"].items():
        found = SPARE_NAME.match(name)
        if not found:
            continue
        cluster, kind = int(found.group(1)), found.group(2)
        if re.fullmatch(r"tie\d*", kind) and master == SPARE_TIE:
            ties += 1
        elif SPARE_KINDS.get(kind) == master:
            clusters.setdefault(cluster, {})[kind] = name
        else:
            wrong.append(f"{name} ({master})")
    check.expect(not wrong, "every spare_* instance is a known kind on its cell or a tie",
                 f"{len(wrong)} spare_* instances of no kind or on another cell, such as {wrong[0] if wrong else ''}",
                 key=key)
    counts = {kind: sum(1 for members in clusters.values() if kind in members) for kind in SPARE_KINDS}
    print("note  spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in counts.items())
          + f"; {ties} ties in {len(clusters)} clusters")
    incomplete = sorted(cluster for cluster, members in clusters.items() if len(members) != len(SPARE_KINDS))
    check.expect(clusters and not incomplete, f"{len(clusters)} clusters, each with all {len(SPARE_KINDS)} kinds",
                 f"{len(incomplete)} of {len(clusters)} clusters lack a kind, such as cluster "
                 f"{incomplete[0] if incomplete else ''}", key=key)

    # Share of the level's cells
    spares = sum(counts.values())
    cells = sum(1 for master, *_ in design["components"].values()
                if master not in BLOCKS and not PHYSICAL_ONLY.match(master))
    share = 100.0 * spares / cells if cells else 0.0
    low, high = SPARE_SHARE
    check.expect(low <= share <= high, f"spares {share:.2f}% of the cells ({spares} of {cells}, {low}-{high}%)",
                 f"spares {share:.2f}% of the cells ({spares} of {cells}), outside {low}-{high}%", key=key)

    # Clock of the spare flops: the core_clk port, through the tree's repeaters once it stands
    nets_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            nets_of[(instance, pin)] = net
    repeaters = re.compile(r"^(BUF|INV|CKINV|HB)")
    unclocked = []
    buffered = 0
    for members in clusters.values():
        flop = members.get("flop")
        if not flop:
            continue
        net = nets_of.get((flop, "CLK"))
        depth = 0
        while net and ("PIN", "core_clk") not in design["nets"][net] and depth < 32:
            drivers = [instance for instance, pin in design["nets"][net]
                       if pin == "Y" and repeaters.match(design["components"].get(instance, ("",))[0])]
            net = nets_of.get((drivers[0], "A")) if len(drivers) == 1 else None
            depth += 1
        if net and depth < 32:
            buffered += depth > 0
        else:
            unclocked.append(flop)
    flops = counts["flop"]
    check.expect(not unclocked, f"{flops} spare flops clocked from core_clk ({buffered} through tree buffers)",
                 f"{len(unclocked)} spare flops not clocked from core_clk, such as {unclocked[0] if unclocked else ''}",
                 key=key)

    # Spread: every row site within SPARE_REACH_UM of an unused spare of each kind. Before any fix
    # that is a rule. After a metal-only fix the sites that the used spares leave farther away are
    # listed with their distances.
    used = spare_use(design, clusters)
    if used:
        print(f"note  spares used: {len(used)} ({', '.join(sorted(used))})")
    heights = sorted({bottom for _, bottom, _, _ in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    for kind, master in SPARE_KINDS.items():
        centres = []
        for members in clusters.values():
            if kind in members and members[kind] not in used:
                left, bottom, right, top = box(design, sizes, members[kind])
                centres.append(((left + right) / 2, (bottom + top) / 2))
        if not centres:
            check.expect(False, "", f"spare spread: no unused spare {kind} to measure", key=key)
            continue
        distance, (x, y) = spread(design["rows"], row_height, centres)
        if not any(members.get(kind) in used for members in clusters.values()):
            check.expect(distance <= SPARE_REACH_UM,
                         f"spare spread {kind}: worst {distance:.1f} um at ({x:.1f}, {y:.2f}) um, limit {SPARE_REACH_UM} um",
                         f"spare spread {kind}: row site at ({x:.1f}, {y:.2f}) um is {distance:.1f} um from the nearest "
                         f"spare {kind}, limit {SPARE_REACH_UM} um", key=key)
            continue
        stretches = far_stretches(design["rows"], row_height, centres, SPARE_REACH_UM)
        print(f"note  spare spread {kind} over the unused ones: worst {distance:.1f} um at ({x:.1f}, {y:.2f}) um; "
              f"{len(stretches)} row stretches beyond {SPARE_REACH_UM} um")
        for y, x_from, x_to, worst in stretches:
            print(f"note    {kind}: row at y {y:.2f} um, x {x_from:.1f} to {x_to:.1f} um, up to {worst:.1f} um")


def check_slice(check, design, sizes, stage):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom

    # Outline and utilization over the core
    aspect = width / height
    tolerance = SLICE_ASPECT_TOLERANCE[stage]
    check.expect(abs(aspect - SLICE_ASPECT) <= tolerance * SLICE_ASPECT,
                 f"aspect {aspect:.3f}:1 (within {100 * tolerance:.1f}% of {SLICE_ASPECT}:1)",
                 f"aspect {aspect:.3f}:1, expected {SLICE_ASPECT}:1 within {100 * tolerance:.1f}%", key="slice_aspect")
    area = 0.0
    for name, (master, *_) in design["components"].items():
        if not NOT_COUNTED.match(master):
            cell_width, cell_height = sizes[master]
            area += cell_width * cell_height
    core_left, core_bottom, core_right, core_top = core_of(design)
    utilization = 100.0 * area / ((core_right - core_left) * (core_top - core_bottom))
    low, high = SLICE_UTILIZATION[stage]
    check.expect(low <= utilization <= high, f"utilization {utilization:.1f}% ({stage}, bounds {low}-{high}%)",
                 f"utilization {utilization:.1f}% outside {low}-{high}% ({stage})", key="slice_utilization")

    # Bank macros: mirrored pairs along the north edge, pin edges facing a channel
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == "fakeregfile_128x64":
            found = re.search(r"g_bank\[([0-3])\]\.u_ram_(lo|hi)\.", plain_name(name))
            if not found:
                check.expect(False, "", f"bank macro {name} has no bank and half in its name")
                continue
            macros[(int(found.group(1)), found.group(2))] = name
    check.expect(len(macros) == 8, "eight bank macros", f"{len(macros)} bank macros, expected eight")
    for bank in range(4):
        if (bank, "lo") not in macros or (bank, "hi") not in macros:
            continue
        low_half, high_half = macros[(bank, "lo")], macros[(bank, "hi")]
        low_box, high_box = box(design, sizes, low_half), box(design, sizes, high_half)
        low_orient, high_orient = design["components"][low_half][3], design["components"][high_half][3]
        check.expect(low_orient == "FN" and high_orient == "N",
                     f"bank {bank} macros mirrored (FN, N)",
                     f"bank {bank} macros turned {low_orient}, {high_orient}: the pin edges must face each other (FN, N)")
        channel = high_box[0] - low_box[2]
        check.expect(BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1],
                     f"bank {bank} channel {channel:.2f} um",
                     f"bank {bank} channel {channel:.2f} um outside {BANK_CHANNEL_UM} um")
        for name, macro_box in ((low_half, low_box), (high_half, high_box)):
            check.expect(top - macro_box[3] <= 0.05, f"{plain_name(name)} flush with the north edge",
                         f"{plain_name(name)} is {top - macro_box[3]:.3f} um below the north edge")

    # Keep-out around the macros
    macro_boxes = [box(design, sizes, name) for name in macros.values()]
    closest = None
    for name, (master, *_) in design["components"].items():
        if master == "fakeregfile_128x64":
            continue
        cell_box = box(design, sizes, name)
        for macro_box in macro_boxes:
            distance = gap(cell_box, macro_box)
            if closest is None or distance < closest[0]:
                closest = (distance, name)
    if closest:
        check.expect(closest[0] >= MACRO_HALO_UM - 0.001, f"cells keep {closest[0]:.3f} um off the macros",
                     f"{closest[1]} is {closest[0]:.3f} um from a macro, keep-out {MACRO_HALO_UM} um")

    # Pins on the south edge, which faces the spine
    off_edge = [name for name, (x, y) in design["pins"].items() if y > bottom + 0.1]
    check.expect(design["pins"] and not off_edge, f"{len(design['pins'])} pins on the south edge",
                 f"pins off the south edge: {off_edge[:5]}")


def check_top(check, design, sizes):
    left, bottom, right, top = design["die"]

    # Slices: north row R0, south row mirrored, channels of at most 12 um
    slices = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == "agg_slice":
            slices[name] = (box(design, sizes, name), orient)
    check.expect(sorted(slices) == ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "four slices",
                 f"slices found: {sorted(slices)}")
    if len(slices) != 4:
        return None
    for name, row in (("u_slice0", "north"), ("u_slice1", "north"), ("u_slice2", "south"), ("u_slice3", "south")):
        slice_box, orient = slices[name]
        wanted = "N" if row == "north" else "FS"
        check.expect(orient == wanted, f"{name} in the {row} row turned {orient}",
                     f"{name} turned {orient}, expected {wanted}")
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        channel = slices[east][0][0] - slices[west][0][2]
        check.expect(0 < channel <= TOP_CHANNEL_MAX_UM, f"channel {west}-{east} {channel:.3f} um",
                     f"channel {west}-{east} {channel:.3f} um, at most {TOP_CHANNEL_MAX_UM}", key="top_channel")
    spine = (slices["u_slice2"][0][3], slices["u_slice0"][0][1])
    channel_x = (slices["u_slice0"][0][2], slices["u_slice1"][0][0])

    # Tables in the spine with their halo, pin edges facing their lanes
    tables = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == "fakeram_256x128":
            found = re.search(r"g_copy\[([0-3])\]", plain_name(name))
            tables[int(found.group(1)) if found else name] = name
    check.expect(sorted(tables) == [0, 1, 2, 3], "four table copies", f"tables found: {sorted(tables)}")
    for copy, name in tables.items():
        table_box = box(design, sizes, name)
        inside = table_box[1] >= spine[0] + TABLE_HALO_UM and table_box[3] <= spine[1] - TABLE_HALO_UM
        check.expect(inside, f"table {copy} in the spine", f"table {copy} leaves the spine or its halo")
        wanted = "FN" if isinstance(copy, int) and copy < 2 else "N"
        orient = design["components"][name][3]
        check.expect(orient == wanted, f"table {copy} turned {orient}", f"table {copy} turned {orient}, expected {wanted}")

    # Keep-out around the tables and the slices
    blocks = [box(design, sizes, name) for name in tables.values()] + [slice_box for slice_box, _ in slices.values()]
    closest = None
    for name, (master, *_) in design["components"].items():
        if master in ("fakeram_256x128", "agg_slice"):
            continue
        cell_box = box(design, sizes, name)
        for block_box in blocks:
            distance = gap(cell_box, block_box)
            if closest is None or distance < closest[0]:
                closest = (distance, name)
    if closest:
        check.expect(closest[0] >= TABLE_HALO_UM - 0.001, f"cells keep {closest[0]:.3f} um off the tables and slices",
                     f"{closest[1]} is {closest[0]:.3f} um from a table or slice, keep-out {TABLE_HALO_UM} um")

    # Pins by edge
    def edge(x, y):
        if y >= top - 0.1:
            return "north"
        if y <= bottom + 0.1:
            return "south"
        if x <= left + 0.1:
            return "west"
        if x >= right - 0.1:
            return "east"
        return "inside"

    misplaced = []
    for name, (x, y) in design["pins"].items():
        if name.startswith("in"):
            wanted = "north"
        elif name.startswith("out_"):
            wanted = "south"
        elif name.startswith("bus_out"):
            wanted = "east"
        else:
            wanted = "west"
        side = edge(x, y)
        within = channel_x[0] <= x <= channel_x[1] if wanted in ("north", "south") else spine[0] <= y <= spine[1]
        if side != wanted or not within:
            misplaced.append(f"{name} ({side})")
    check.expect(design["pins"] and not misplaced, f"{len(design['pins'])} pins on their edges",
                 f"pins off their edges or spans: {misplaced[:5]}")
    return spine


def check_routed(check, design, sizes, level, repository, via_layers):
    short = "slice" if level == "agg_slice" else "top"
    missing = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"} - design["sections"]
    if missing:
        raise Failure(f"no {', '.join(sorted(missing))} section in the DEF")

    # SLVT share of the level's own cells
    cells = [master for master, *_ in design["components"].values()
             if master not in BLOCKS and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    check.expect(cells and share <= SLVT_SHARE_MAX,
                 f"SLVT share {share:.1f}% ({slvt} of {len(cells)} cells, at most {SLVT_SHARE_MAX}%)",
                 f"SLVT share {share:.1f}% ({slvt} of {len(cells)} cells), at most {SLVT_SHARE_MAX}%",
                 key=f"slvt_share_{short}")

    # Wires by layer
    key = f"routing_layers_{short}"
    limits = tomllib.load(open(os.path.join(repository, "signoff", f"{level}.limits.toml"), "rb"))["routing"]
    signal_top = int(limits["top_layer"][1:])
    supply_top = int(limits["top_supply_layer"][1:])

    def highest(routing, net):
        layers, vias = routing
        unknown = vias - via_layers.keys()
        if unknown:
            raise Failure(f"net {net} uses vias of no known layer: {sorted(unknown)[:3]}")
        return max(layers.union(*(via_layers[via] for via in vias)), default=0)

    above = [(net, top) for net, routing in design["wires"].items() if (top := highest(routing, net)) > signal_top]
    check.expect(design["wires"], f"{len(design['wires'])} routed signal nets",
                 "no routed signal net in the DEF", key=key)
    check.expect(not above, f"no signal wire above M{signal_top}",
                 f"{len(above)} signal nets above M{signal_top}, such as {plain_name(above[0][0]) if above else ''} "
                 f"on M{above[0][1] if above else ''}", key=key)
    unrouted = [net for net, pins in design["nets"].items()
                if len(pins) > 1 and net not in design["wires"]]
    check.expect(not unrouted, "every net of two or more pins has wires",
                 f"{len(unrouted)} nets of two or more pins have no wire, such as {plain_name(unrouted[0]) if unrouted else ''}",
                 key=key)
    for net, special in design["special"].items():
        supply = special["use"] in ("POWER", "GROUND")
        limit = supply_top if supply else signal_top
        top = highest(special["routing"], net)
        check.expect(top <= limit, f"special net {net} up to M{top}",
                     f"special net {net} ({special['use']}) reaches M{top}, at most M{limit}", key=key)


def check_bus_stages(check, design, sizes, supply_pins, spine):
    key = "bus_stages"
    masters = {name: master for name, (master, *_) in design["components"].items()}
    registers = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
    repeaters = re.compile(r"^(BUF|INV|HB|CKINV)")

    # Registers on bus_clk, traced from the port through the tree's buffers and inverters
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    clocked = set()
    frontier = [net for net, pins in design["nets"].items() if ("PIN", "bus_clk") in pins]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, pin in design["nets"][net]:
            master = masters.get(instance, "")
            if registers.match(master) and pin == "CLK":
                clocked.add(instance)
            elif repeaters.match(master) and pin == "A":
                following = pins_of[instance].get("Y")
                if following and following not in seen:
                    seen.add(following)
                    frontier.append(following)
    named = {name for name, master in masters.items()
             if registers.match(master) and plain_name(name).startswith("u_bus_pipe.")}
    width = sum(1 for pin in design["pins"] if re.match(r"bus_in\[\d+\]$", plain_name(pin)))
    check.expect(width and clocked == named and len(clocked) == 2 * width,
                 f"{len(clocked)} registers on bus_clk, two stages of the {width}-bit bus, all in u_bus_pipe",
                 f"{len(clocked)} registers on bus_clk and {len(named)} in u_bus_pipe, expected two stages of "
                 f"{width} bits", key=key)

    # In the spine between the slice rows
    boxes = {name: box(design, sizes, name) for name in clocked}
    outside = [name for name, (_, low, _, high) in boxes.items()
               if low < spine[0] - 0.001 or high > spine[1] + 0.001]
    check.expect(clocked and not outside, f"bus stages between y {spine[0]:.3f} and {spine[1]:.3f} um (the spine)",
                 f"{len(outside)} bus stage registers outside the spine, such as {plain_name(sorted(outside)[0]) if outside else ''}",
                 key=key)

    # On VDD: the supply net that joins the register's VDD pin (by name or by the wildcard), and the
    # followpin rail under that pin
    supply_nets = {net: special for net, special in design["special"].items() if special["use"] in ("POWER", "GROUND")}
    wildcard = [net for net, special in supply_nets.items() if ("*", "VDD") in special["connections"]]
    claimed = {instance: net for net, special in supply_nets.items()
               for instance, pin in special["connections"] if instance != "*" and pin == "VDD"}
    rails = {net: special["rails"] for net, special in supply_nets.items()}
    wrong = []
    for name in sorted(clocked):
        master, x, y, orient = design["components"][name]
        cell_box = boxes[name]
        net = claimed.get(name, wildcard[0] if len(wildcard) == 1 else None)
        if net != "VDD":
            wrong.append(f"{plain_name(name)} (VDD pin joined to {net or 'no single net'})")
            continue
        if master not in supply_pins:
            wrong.append(f"{plain_name(name)} (no VDD pin in the view of {master})")
            continue
        centre = y + supply_pins[master] if orient in ("N", "FN") else cell_box[3] - supply_pins[master]
        under = {net for net, found in rails.items()
                 if any(abs(rail_y - centre) <= rail_width / 2 and low <= cell_box[0] + 0.001 and cell_box[2] - 0.001 <= high
                        for rail_y, rail_width, low, high in found)}
        if under != {"VDD"}:
            wrong.append(f"{plain_name(name)} (rail {', '.join(sorted(under)) or 'missing'} under the VDD pin)")
    check.expect(clocked and not wrong, f"{len(clocked)} bus stage registers joined to VDD, on VDD rails",
                 f"{len(wrong)} bus stage registers off VDD, such as {wrong[0] if wrong else ''}", key=key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=["agg_slice", "aqaba_agg"], required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views, such as a block's abstract")
    parser.add_argument("--pending", help="append each failed item as a line 'KEY  reason' to this file")
    arguments = parser.parse_args()
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

    check = Checker("floorplan_slice" if arguments.level == "agg_slice" else "floorplan_top")
    try:
        cell_lefs = [os.path.join(platform, "lef", name) for name in CELL_LEFS]
        sizes = read_lef_sizes(cell_lefs + arguments.lef)
        design = read_def(arguments.def_file)
        check_common(check, design, sizes, arguments.level, repository)
        check_spares(check, design, sizes, arguments.level)
        if arguments.level == "agg_slice":
            check_slice(check, design, sizes, arguments.stage)
        else:
            spine = check_top(check, design, sizes)
        if arguments.stage == "routed":
            check_routed(check, design, sizes, arguments.level, repository,
                         read_via_layers(os.path.join(platform, "lef", TECH_LEF), design))
            if arguments.level == "aqaba_agg":
                check.expect(spine, "spine found between the slice rows", "no spine: slices not found",
                             key="bus_stages")
                if spine:
                    check_bus_stages(check, design, sizes, read_supply_pins(cell_lefs), spine)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL  check could not run: {error}")
        check.failures.append((f"{check.key}_input", f"check could not run: {error}"))
    if arguments.pending:
        check.write_pending(arguments.pending)
    if check.failures:
        print(f"floorplan check failed: {len(check.failures)} item(s)")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
