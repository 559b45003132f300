#!/usr/bin/env python3
"""Derives a metal-only change of the routed top that holds table-address bits of chosen lanes.

The held registers (skid_main bits) take in_data only with an accepted contribution. Input pins of
their own gates move onto new nets that spares of one cluster per lane make, and the edits are
written as Tcl for the change stage. Each changed register's logic is simulated against the
intended function, and the script stops on a mismatch.
"""
import argparse
import gzip
import itertools
import random
import re
import sys
from pathlib import Path

OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L")
ADDRESS_BITS = range(40, 48)
LANES = range(4)
VECTOR_BITS = 1 << 13
UPPER_LAYERS = {"M5", "M6", "M7", "M8", "M9", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}


def fail(message):
    sys.exit(f"address_hold_patch: {message}")


# LIBERTY
def read_functions(lib_dir):
    functions = {}
    files = sorted(Path(lib_dir).glob("asap7sc7p5t_*_RVT_SS_*.lib*"))
    if not files:
        fail(f"no RVT SS Liberty in {lib_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth, index = 1, match.end()
            while depth and index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[match.end():index]
            cell = re.sub(r"_ASAP7_75t_R$", "", match.group(1))
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin.group(1)] = compile(expression, cell, "eval")
    return functions


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+aqaba_agg\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"no module aqaba_agg in {path}")
    instances = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", module.group(1), re.S):
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = net.lstrip("\\")
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


# DEF
def read_def(path):
    places, layers = {}, {}
    section, current = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    continue
                for word in re.findall(r"\b(M\d|VIA\d\d)\b", line):
                    layers.setdefault(current, set()).add(word)
    if not places:
        fail(f"no components in {path}")
    return places, layers


class Logic:
    """Bit-parallel simulation of the netlist's gates from random register and port values."""

    def __init__(self, instances, drivers, functions):
        self.instances, self.drivers, self.functions = instances, drivers, functions
        self.random = random.Random(1)
        self.mask = (1 << VECTOR_BITS) - 1
        self.leaves, self.memo = {}, {}

    def is_leaf(self, cell):
        return cell.startswith(("SDF", "DFF", "fake", "agg_slice", "TIE"))

    def value(self, net, override=None, substitute=None):
        if substitute and net in substitute:
            return substitute[net]
        if not override and not substitute and net in self.memo:
            return self.memo[net]
        driver = self.drivers.get(net)
        if driver is None or self.is_leaf(self.instances[driver[0]][0]):
            cell = self.instances[driver[0]][0] if driver else ""
            if cell.startswith("TIELO"):
                result = 0
            elif cell.startswith("TIEHI"):
                result = self.mask
            else:
                result = self.leaves.setdefault(net, self.random.getrandbits(VECTOR_BITS))
        else:
            name, pin = driver
            cell, pins = self.instances[name]
            inputs = {}
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUT_PINS:
                    continue
                if override and (name, input_pin) in override:
                    inputs[input_pin] = override[(name, input_pin)]
                else:
                    inputs[input_pin] = self.value(input_net.lstrip("\\"), override, substitute)
            function = self.functions.get(base_name(cell), {}).get(pin)
            if function is None:
                fail(f"no function for {cell}/{pin}")
            result = eval(function, {}, inputs) & self.mask
        if not override and not substitute:
            self.memo[net] = result
        return result


def fan_in_gates(logic, net, found):
    driver = logic.drivers.get(net)
    if driver is None or driver[0] in found or logic.is_leaf(logic.instances[driver[0]][0]):
        return
    found.add(driver[0])
    for pin, input_net in logic.instances[driver[0]][1].items():
        if pin not in OUTPUT_PINS:
            fan_in_gates(logic, input_net.lstrip("\\"), found)


def exclusive_gates(logic, loads, data_net, register):
    """Gates of the data pin's fan-in whose outputs reach nothing but that data pin."""
    cone = set()
    fan_in_gates(logic, data_net, cone)
    output = {gate: next(net for pin, net in logic.instances[gate][1].items() if pin in OUTPUT_PINS)
              for gate in cone}
    exclusive, changed = set(), True
    while changed:
        changed = False
        for gate in cone - exclusive:
            if all((name == register and pin == "D") or name in exclusive
                   for name, pin in loads.get(output[gate].lstrip("\\"), [])):
                exclusive.add(gate)
                changed = True
    return exclusive


def buffer_chain(logic, loads, net, inverting_ok):
    """The net and every net that repeats it through buffers (and inverters pairs, not followed)."""
    chain = [net]
    for name, pin in loads.get(net, []):
        cell = logic.instances[name][0]
        if re.match(r"(BUF|HB)", base_name(cell)):
            output = logic.instances[name][1]["Y"].lstrip("\\")
            chain += buffer_chain(logic, loads, output, inverting_ok)
    return chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bits", default="40:47", help="the registers' bits that hold, FIRST:LAST of skid_main")
    parser.add_argument("--lanes", default="0,1,2,3", help="the lanes that change")
    args = parser.parse_args()
    global ADDRESS_BITS, LANES
    first, last = (int(value) for value in args.bits.split(":"))
    ADDRESS_BITS = range(first, last + 1)
    LANES = [int(value) for value in args.lanes.split(",")]

    functions = read_functions(args.lib_dir)
    instances, drivers, loads = read_netlist(args.netlist)
    places, layers = read_def(args.def_file)
    logic = Logic(instances, drivers, functions)
    mask = logic.mask

    def place(name):
        if name not in places:
            fail(f"{name} is not placed in {args.def_file}")
        return places[name]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def lower_only(net):
        if net not in layers:
            fail(f"net {net} has no wiring in {args.def_file}")
        return not (layers[net] & UPPER_LAYERS)

    # SPARE CLUSTERS
    # A cluster serves when its NAND2, AO21 and inverter still hang on their tie.
    clusters = {}
    for name, (cell, pins) in instances.items():
        match = re.match(r"spare_(\d+)_(ao21|inv|mux|xnor2|nand2|buf)$", name)
        if match and all(net.lstrip("\\").startswith(f"spare_{match.group(1)}_tielo")
                         for pin, net in pins.items() if pin not in OUTPUT_PINS):
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
    clusters = {index: kinds for index, kinds in clusters.items()
                if {"ao21", "inv", "mux", "buf", "xnor2", "nand2"} <= set(kinds)}
    if len(clusters) < len(LANES):
        fail(f"only {len(clusters)} spare clusters have the free cells a lane needs")

    lanes = {}
    for lane in LANES:
        prefix = f"g_lane[{lane}].u_ingress."
        valid_port, ready_port = f"in{lane}_valid", f"in{lane}_ready"
        extra_valid = instances.get(prefix + "skid_extra_valid$_DFF_P_")
        if extra_valid is None:
            fail(f"no {prefix}skid_extra_valid register")
        extra_valid_low = extra_valid[1]["QN"].lstrip("\\")
        valid = logic.value(valid_port)
        ready = logic.value(ready_port)
        push = valid & ready
        extra = mask ^ logic.value(extra_valid_low)

        # INTENDED FUNCTION
        # The changed register takes in_data only with push, so its data function is release 1.4's
        # with the in_data bit replaced by (push ? in_data : Q). Where release 1.4's function keeps Q
        # whatever in_data and the extra entry hold, the lane holds (h).
        bits, hold = {}, None
        for bit in ADDRESS_BITS:
            register = f"{prefix}skid_main[{bit}]$_DFFE_PP_"
            if register not in instances:
                fail(f"no register {register}")
            pins = instances[register][1]
            data = pins["D"].lstrip("\\")
            q = mask ^ logic.value(pins["QN"].lstrip("\\"))
            port = f"in{lane}_data[{bit}]"
            port_value = logic.value(port)
            extra_low = instances[f"{prefix}skid_extra[{bit}]$_DFFE_PP_"][1]["QN"].lstrip("\\")
            old = logic.value(data)
            flipped_input = logic.value(data, substitute={port: mask ^ port_value})
            flipped_extra = logic.value(data, substitute={extra_low: mask ^ logic.value(extra_low)})
            bit_hold = mask & ~((old ^ q) | (flipped_input ^ q) | (flipped_extra ^ q))
            if hold is not None and bit_hold != hold:
                fail(f"lane {lane} bit {bit}: the hold condition differs from bit 40's")
            hold = bit_hold
            wanted = logic.value(data, substitute={port: (push & port_value) | ((mask ^ push) & q)})
            bits[bit] = dict(register=register, data=data, wanted=wanted)
        if hold in (0, mask):
            fail(f"lane {lane}: no hold condition found")

        # NEW NETS
        # hold_net = h | (~extra_valid & ~push) holds the register, hold_low is its inverse.
        hold_net = hold | ((mask ^ extra) & (mask ^ push))
        menu = {"hold": hold_net, "hold_n": mask ^ hold_net}

        # PIN MOVES
        # Two input pins of gates that feed only this register move to the new nets.
        choices = {}
        for bit, info in bits.items():
            gates = exclusive_gates(logic, loads, info["data"], info["register"])
            candidates = [(gate, pin) for gate in sorted(gates) for pin in logic.instances[gate][1]
                          if pin not in OUTPUT_PINS]
            found = []
            for first, second in itertools.combinations(candidates, 2):
                for first_net, second_net in itertools.product(menu, repeat=2):
                    result = logic.value(info["data"], override={first: menu[first_net], second: menu[second_net]})
                    if result == info["wanted"]:
                        found.append(((first, first_net), (second, second_net)))
            if not found:
                fail(f"lane {lane} bit {bit}: no pair of pin moves gives the held register")

            # A gate whose pins shared a net keeps them together: two pins of one cell on two
            # nets side by side left the router no room (run 102). Its other pins on that net
            # move as well where the function allows.
            closed = []
            for pair in found:
                moves = dict(pair)
                for (gate, pin), new in pair:
                    old = logic.instances[gate][1][pin]
                    for other, net in logic.instances[gate][1].items():
                        if other not in OUTPUT_PINS and net == old and (gate, other) not in moves:
                            moves[(gate, other)] = new
                override = {gate_pin: menu[new] for gate_pin, new in moves.items()}
                if logic.value(info["data"], override=override) == info["wanted"]:
                    closed.append(tuple(sorted(moves.items())))
            if not closed:
                fail(f"lane {lane} bit {bit}: every pair of pin moves splits a gate's pins over two nets")
            choices[bit] = sorted(set(closed))

        # Fewest old nets touched over the lane, then names
        def old_net(move):
            (gate, pin), _ = move
            return logic.instances[gate][1][pin].lstrip("\\")

        best = None
        for combination in itertools.product(*[choices[bit] for bit in ADDRESS_BITS]):
            touched = {old_net(move) for pair in combination for move in pair}
            key = (len(touched), sum(len(pair) for pair in combination), sorted(touched))
            if best is None or key < best[0]:
                best = (key, combination)
        moves = [move for pair in best[1] for move in pair]

        # TAPS
        # Each tap is taken as near its source as the layers allow: a net behind fewer repeaters
        # switches earlier.
        def repeaters(net):
            count = 0
            while net in drivers and re.match(r"(BUF|HB|INV)", base_name(instances[drivers[net][0]][0])):
                count += 1
                net = instances[drivers[net][0]][1]["A"].lstrip("\\")
            return count

        # A tap that keeps all its pins only gains a branch, so its wiring may reach any layer. A net
        # that also loses pins is routed again in full and must keep to M1 to M4.
        losing = {logic.instances[gate][1][pin].lstrip("\\") for (gate, pin), _ in moves}

        def usable(net):
            return net in layers and (net not in losing or lower_only(net))

        def matching(target):
            return sorted((net for net, vector in logic.memo.items() if vector == target and usable(net)),
                          key=lambda net: (repeaters(net), net))

        ready_register = instances[prefix + "in_ready$_DFF_P_"][1]["QN"].lstrip("\\")
        logic.value(ready_register)
        for net in buffer_chain(logic, loads, valid_port, False):
            logic.value(net)
        tap_options = {
            # The port's own net is left out: every port meets a buffer before any logic.
            "valid": [net for net in buffer_chain(logic, loads, valid_port, False)
                      if net != valid_port and usable(net) and logic.value(net) == valid],
            "hold_low": matching(mask ^ hold),
            "extra": matching(extra),
            "extra_low": matching(mask ^ extra),
            "ready": matching(ready),
            "ready_low": matching(mask ^ ready),
        }
        for role in ("valid", "hold_low"):
            if not tap_options[role]:
                fail(f"lane {lane}: no net for {role} on M1 to M4 only")
        if not tap_options["extra"] and not tap_options["extra_low"]:
            fail(f"lane {lane}: no net of skid_extra_valid on M1 to M4 only")
        if not tap_options["ready"] and not tap_options["ready_low"]:
            fail(f"lane {lane}: no net of in_ready on M1 to M4 only")
        lanes[lane] = dict(moves=moves, taps=tap_options, menu=menu, bits=bits, push=push, extra=extra,
                           hold=hold)

    # CLUSTERS FOR LANES
    def net_places(net):
        ends = [place(name) for name, pin in loads.get(net, []) if name in places]
        if net in drivers and drivers[net][0] in places:
            ends.append(place(drivers[net][0]))
        return ends

    # Which spare takes each tap, and which drives each new net
    TAP_CELL = {"valid": "mux", "hold_low": "mux", "extra": "mux", "extra_low": "nand2", "ready": "ao21",
                "ready_low": "xnor2"}
    DRIVER = {"hold": "inv", "hold_n": "buf"}

    def lane_cost(lane, index):
        kinds = clusters[index]
        info = lanes[lane]
        cost = 0
        choice = {}
        for role in ("valid", "hold_low", "extra", "ready"):
            options = info["taps"][role]
            if not options:
                role = role + "_low"
                options = info["taps"][role]
            cell = kinds[TAP_CELL[role]]
            # The nearest of the earliest nets
            first = [net for net in options if repeaters(net) == repeaters(options[0])]
            scored = sorted((min(distance(place(cell), end) for end in net_places(net)), net) for net in first)
            choice[role] = scored[0][1]
            cost += scored[0][0]
        for (gate, pin), new_net in info["moves"]:
            cost += distance(place(kinds[DRIVER[new_net]]), place(gate))
        return cost, choice

    nearest = {}
    for lane in LANES:
        scored = sorted((lane_cost(lane, index)[0], index) for index in clusters)
        nearest[lane] = [index for _, index in scored[:6]]
    best = None
    for assignment in itertools.product(*[nearest[lane] for lane in LANES]):
        if len(set(assignment)) < len(LANES):
            continue
        total = sum(lane_cost(lane, index)[0] for lane, index in zip(LANES, assignment))
        if best is None or (total, assignment) < best:
            best = (total, assignment)
    if best is None:
        fail("no assignment of distinct clusters to the lanes")

    # CHECK AND OUTPUT
    lines = ["# Generated by scripts/address_hold_patch.py from release 1.4's routed top; do not edit.",
             "# spare_cell CELL {PIN NET ...} connects a spare's pins, move_pin GATE PIN NEW_NET OLD_NET",
             "# moves one input pin, and each comment gives the um from the spare to the cell it meets."]
    for lane, index in zip(LANES, best[1]):
        info = lanes[lane]
        kinds = clusters[index]
        _, taps_chosen = lane_cost(lane, index)
        hold_net = f"lane{lane}_address_hold"
        hold_low = f"lane{lane}_address_hold_n"
        names = {"hold": hold_net, "hold_n": hold_low}

        # SPARE NETWORK
        # hold_n = ~h & (extra_valid | in_valid & in_ready), as an AO22 of ~h and extra_valid, and of
        # in_valid and (~h & in_ready). in_valid and ~h reach it through that one gate, which a BUFx4
        # follows for the load; the inverter gives hold.
        ready_net = taps_chosen.get("ready", f"lane{lane}_ready")
        extra_net = taps_chosen.get("extra", f"lane{lane}_extra_valid")
        open_net = f"lane{lane}_hold_open"
        root_net = f"lane{lane}_address_hold_root"
        h_low = logic.value(taps_chosen["hold_low"])
        ready_value = (logic.value(ready_net) if "ready" in taps_chosen
                       else logic.mask ^ logic.value(taps_chosen["ready_low"]))
        extra_value = (logic.value(extra_net) if "extra" in taps_chosen
                       else logic.mask ^ logic.value(taps_chosen["extra_low"]))
        open_value = h_low & ready_value
        hold_low_value = (h_low & extra_value) | (open_value & logic.value(taps_chosen["valid"]))
        hold_value = logic.mask ^ hold_low_value
        if hold_value != info["menu"]["hold"]:
            fail(f"lane {lane}: the spares do not give the hold net")
        override = {gate_pin: (hold_value if new == "hold" else hold_low_value) for gate_pin, new in info["moves"]}
        for bit, bit_info in info["bits"].items():
            if logic.value(bit_info["data"], override=override) != bit_info["wanted"]:
                fail(f"lane {lane} bit {bit}: the edits miss the intended function")

        def um(a, b):
            return distance(place(a), place(b)) / 1000.0

        def tap_um(cell, net):
            return min(distance(place(cell), end) for end in net_places(net)) / 1000.0

        lines.append("")
        lines.append(f"# LANE {lane}: cluster spare_{index}")
        ao21, inv, mux, buf = kinds["ao21"], kinds["inv"], kinds["mux"], kinds["buf"]
        if "ready" in taps_chosen:
            ready_um = tap_um(ao21, ready_net)
        else:
            xnor = kinds["xnor2"]
            lines.append(f"spare_cell {xnor} {{A {taps_chosen['ready_low']} Y {ready_net}}}"
                         f" ;# {tap_um(xnor, taps_chosen['ready_low']):.1f}")
            ready_um = um(ao21, xnor)
        if "extra" in taps_chosen:
            extra_um = tap_um(mux, extra_net)
        else:
            nand = kinds["nand2"]
            lines.append(f"spare_cell {nand} {{A {taps_chosen['extra_low']} B {taps_chosen['extra_low']} Y {extra_net}}}"
                         f" ;# {tap_um(nand, taps_chosen['extra_low']):.1f}")
            extra_um = um(mux, nand)
        lines.append(f"spare_cell {ao21} {{A1 {taps_chosen['hold_low']} A2 {ready_net} Y {open_net}}}"
                     f" ;# {tap_um(ao21, taps_chosen['hold_low']):.1f} {ready_um:.1f}")
        lines.append(f"spare_cell {mux} {{A1 {taps_chosen['hold_low']} A2 {extra_net} B1 {open_net} B2 {taps_chosen['valid']} Y {root_net}}}"
                     f" ;# {tap_um(mux, taps_chosen['hold_low']):.1f} {extra_um:.1f} {um(mux, ao21):.1f} {tap_um(mux, taps_chosen['valid']):.1f}")
        wanted = {new for _, new in info["moves"]}
        if "hold_n" in wanted:
            lines.append(f"spare_cell {buf} {{A {root_net} Y {hold_low}}} ;# {um(buf, mux):.1f}")
        if "hold" in wanted:
            lines.append(f"spare_cell {inv} {{A {root_net} Y {hold_net}}} ;# {um(inv, mux):.1f}")
        names = {"hold": hold_net, "hold_n": hold_low}
        for (gate, pin), new in sorted(info["moves"]):
            source = kinds[DRIVER[new]]
            old = logic.instances[gate][1][pin].lstrip("\\")
            lines.append(f"move_pin {gate} {pin} {names[new]} {old} ;# {um(source, gate):.1f}")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
