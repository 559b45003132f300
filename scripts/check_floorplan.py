#!/usr/bin/env python3
"""Holds a placed or routed DEF and the layout flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
import tomllib

DBU = 1000
SLICE_UTILIZATION = {"placed": (40.0, 56.0), "routed": (50.0, 56.0)}
SLICE_ASPECT = 1.5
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


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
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
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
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
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text_line)
    return design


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
    def __init__(self):
        self.failures = []

    def expect(self, condition, passed, failed):
        if condition:
            print(f"ok    {passed}")
        else:
            print(f"FAIL  {failed}")
            self.failures.append(failed)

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
    scan = [name for name, (master, *_) in design["components"].items() if master.startswith("SDF")]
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
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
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


def check_slice(check, design, sizes, stage):
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom

    # Outline and utilization
    aspect = width / height
    check.expect(abs(aspect - SLICE_ASPECT) <= 0.015 * SLICE_ASPECT, f"aspect {aspect:.3f}:1",
                 f"aspect {aspect:.3f}:1, expected {SLICE_ASPECT}:1")
    area = 0.0
    for name, (master, *_) in design["components"].items():
        if not NOT_COUNTED.match(master):
            cell_width, cell_height = sizes[master]
            area += cell_width * cell_height
    utilization = 100.0 * area / (width * height)
    low, high = SLICE_UTILIZATION[stage]
    check.expect(low <= utilization <= high, f"utilization {utilization:.1f}% ({stage}, bounds {low}-{high}%)",
                 f"utilization {utilization:.1f}% outside {low}-{high}% ({stage})")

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
        return
    for name, row in (("u_slice0", "north"), ("u_slice1", "north"), ("u_slice2", "south"), ("u_slice3", "south")):
        slice_box, orient = slices[name]
        wanted = "N" if row == "north" else "FS"
        check.expect(orient == wanted, f"{name} in the {row} row turned {orient}",
                     f"{name} turned {orient}, expected {wanted}")
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        channel = slices[east][0][0] - slices[west][0][2]
        check.expect(0 < channel <= TOP_CHANNEL_MAX_UM, f"channel {west}-{east} {channel:.3f} um",
                     f"channel {west}-{east} {channel:.3f} um, at most {TOP_CHANNEL_MAX_UM}")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=["agg_slice", "aqaba_agg"], required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views, such as a block's abstract")
    arguments = parser.parse_args()
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

    check = Checker()
    try:
        sizes = read_lef_sizes([os.path.join(platform, "lef", name) for name in CELL_LEFS] + arguments.lef)
        design = read_def(arguments.def_file)
        check_common(check, design, sizes, arguments.level, repository)
        if arguments.level == "agg_slice":
            check_slice(check, design, sizes, arguments.stage)
        else:
            check_top(check, design, sizes)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL  check could not run: {error}")
        return 1
    if check.failures:
        print(f"floorplan check failed: {len(check.failures)} item(s)")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
