#!/usr/bin/env python3
import argparse
import fnmatch
import re
import statistics
import sys
from collections import defaultdict

THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
DIRECTIONS = {"I", "O", "B"}
SECTIONS_AHEAD = ("header", "map", "ports", "power_nets", "ground_nets")
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class Failure(Exception):
    pass


def plain(name, divider="/"):
    """Net name without SPEF or Verilog escapes, with / as the hierarchy divider."""
    if divider != "/":
        name = name.replace(divider, "/")
    return name.replace("\\", "")


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


# SPEF
def read_spef(path, wanted):
    """Return {net: (total fF, coupling fF)} for the nets that wanted() accepts. Every line must parse."""
    names = {}
    found = {}
    scale = None
    divider = "/"
    section = "header"
    net = None
    total = ground = coupling = 0.0

    def fail(number, line, why):
        raise Failure(f"{path}:{number}: {why}: {line.strip()[:120]}")

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]

            if section == "header" and key in HEADER:
                if key == "*C_UNIT":
                    if len(words) != 3 or not is_number(words[1]) or words[2].upper() not in CAP_UNITS:
                        fail(number, line, "unknown capacitance unit")
                    scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif key == "*DIVIDER" and len(words) == 2:
                    divider = words[1]
            elif section == "header" and key == "*NAME_MAP":
                section = "map"
            elif section in SECTIONS_AHEAD and key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = key[1:].lower()
            elif key == "*D_NET":
                if section not in SECTIONS_AHEAD + ("between",):
                    fail(number, line, "net starts inside another net")
                if len(words) not in (3, 5) or not is_number(words[2]):
                    fail(number, line, "bad *D_NET line")
                if scale is None:
                    fail(number, line, "no *C_UNIT ahead of the first net")
                name = names.get(words[1], words[1]) if words[1].startswith("*") else words[1]
                net = plain(name, divider)
                total = float(words[2]) * scale
                ground = coupling = 0.0
                section = "net"
            elif section == "map":
                if len(words) != 2 or not re.fullmatch(r"\*\d+", key):
                    fail(number, line, "bad name map entry")
                names[key] = words[1]
            elif section == "ports":
                if len(words) < 2 or words[1] not in DIRECTIONS:
                    fail(number, line, "bad port line")
            elif section in ("power_nets", "ground_nets"):
                pass
            elif section == "net" and key == "*CONN":
                section = "conn"
            elif section == "conn" and key in ("*P", "*I"):
                if len(words) < 3 or words[2] not in DIRECTIONS:
                    fail(number, line, "bad connection")
            elif section == "conn" and key == "*N":
                if len(words) < 2:
                    fail(number, line, "bad internal node")
            elif section in ("net", "conn") and key == "*CAP":
                section = "cap"
            elif section == "cap" and key.isdigit():
                if len(words) == 3 and is_number(words[2]):
                    ground += float(words[2]) * scale
                elif len(words) == 4 and is_number(words[3]):
                    coupling += float(words[3]) * scale
                else:
                    fail(number, line, "bad capacitance")
            elif section in ("net", "conn", "cap") and key == "*RES":
                section = "res"
            elif section == "res" and key.isdigit():
                if len(words) != 4 or not is_number(words[3]):
                    fail(number, line, "bad resistance")
            elif section in ("net", "conn", "cap", "res") and key == "*END":
                if wanted(net):
                    # A block cut short or misread shows up as a sum that misses the net's total.
                    if abs(ground + coupling - total) > 0.01 * max(total, 1e-6):
                        fail(number, line, f"{net}: *CAP sums to {ground + coupling:.4f} fF against "
                             f"{total:.4f} fF on *D_NET")
                    found[net] = (total, coupling)
                section = "between"
            elif key == "*R_NET":
                fail(number, line, "reduced nets are not read")
            else:
                fail(number, line, f"unexpected line in section {section}")

    if section not in SECTIONS_AHEAD + ("between",):
        raise Failure(f"{path}: ends inside net {net}")
    return found


# NETLIST
def read_netlist(path):
    """Return (ports {name: direction}, masters {instance: cell}, pins {instance: {pin: net}},
    loads {net: [(instance, pin)]}) of a flat Verilog netlist with named connections."""
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
    ports = {}
    masters = {}
    pins = {}
    loads = defaultdict(list)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}', found '{token}' near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def net_reference():
        name = identifier(take())
        if peek() == "[":
            take("[")
            high = take()
            if peek() == ":":
                raise Failure(f"{path}: part-select of {name} in a connection is not read")
            take("]")
            name = f"{name}[{high}]"
        return name

    def expression():
        if peek() == ")":
            return []
        if peek() == "{":
            take("{")
            nets = [net_reference() if not re.match(r"\d", peek()) else take()]
            while peek() == ",":
                take(",")
                nets.append(net_reference() if not re.match(r"\d", peek()) else take())
            take("}")
            return nets
        if re.match(r"\d", peek()):
            take()
            return []
        return [net_reference()]

    while position < len(tokens):
        if take() != "module":
            continue
        take()
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in DECLARATIONS:
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (min(high, low), max(high, low))
                while True:
                    name = identifier(take())
                    if word in ("input", "output", "inout"):
                        if width:
                            for bit in range(width[0], width[1] + 1):
                                ports[f"{name}[{bit}]"] = word
                        else:
                            ports[name] = word
                    separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise Failure(f"{path}: declaration of {name} is not read ('{separator}')")
            elif word == "assign":
                target = net_reference()
                take("=")
                source = net_reference()
                take(";")
                loads[source].append(("=assign", target))
            else:
                master = word
                if peek() == "#":
                    raise Failure(f"{path}: parameters of {master} are not read")
                name = identifier(take())
                take("(")
                connections = {}
                while peek() != ")":
                    if take() != ".":
                        raise Failure(f"{path}: {name} has a connection by position")
                    pin = take()
                    take("(")
                    nets = expression()
                    take(")")
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                    for index, net in enumerate(nets if len(nets) > 1 else []):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                masters[name] = master
                pins[name] = connections
                for pin, net in connections.items():
                    loads[net].append((name, pin))
        take("endmodule")
    return ports, masters, pins, loads


def leaf_nets(netlist, start, clock_pins):
    """Trace a clock from a port or an instance pin through buffers and inverters. Return
    ({leaf net: register clock pins}, [other tree nets])."""
    ports, masters, pins, loads = netlist
    if "/" in start:
        instance, pin = start.rsplit("/", 1)
        if instance not in pins or pin not in pins[instance]:
            raise Failure(f"start pin {start} not in the netlist")
        first = pins[instance][pin]
    elif start in ports:
        first = start
    else:
        raise Failure(f"start port {start} not in the netlist")

    leaves = {}
    others = []
    todo = [first]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        for instance, pin in loads.get(net, []):
            if instance == "=assign":
                todo.append(pin)
                continue
            master = masters[instance]
            if THROUGH.match(master) and pin == "A":
                output = pins[instance].get("Y")
                if output is None:
                    raise Failure(f"{instance} ({master}) has no Y connection")
                todo.append(output)
            # A clock gate starts a tree of its own (cfg_clk behind the divider's gate), so the
            # trace stops there and the gate's clock pin is no sink.
            elif pin in clock_pins and not CLOCK_GATE.match(master):
                sinks += 1
        if sinks:
            leaves[net] = sinks
        else:
            others.append(net)
    return leaves, others


def spread(values):
    return f"min {min(values):.3f} median {statistics.median(values):.3f} max {max(values):.3f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(
        description="Capacitance of a clock tree's leaf nets in the router's and the sign-off's extraction.")
    parser.add_argument("--router", required=True, help="the router's SPEF (6_final_ss.spef)")
    parser.add_argument("--signoff", required=True, help="the sign-off's SPEF of the same layout")
    parser.add_argument("--netlist", help="routed Verilog netlist (6_final.v) to trace the tree in")
    parser.add_argument("--from", dest="start", help="clock port, or instance/pin such as a gate's GCLK")
    parser.add_argument("--nets", action="append", default=[],
                        help="net name or glob pattern, in place of a trace (repeatable)")
    parser.add_argument("--clock-pin", action="append",
                        help="register clock pin name (default CLK, repeatable)")
    args = parser.parse_args()
    if bool(args.netlist and args.start) == bool(args.nets):
        parser.error("give --netlist with --from, or --nets")
    clock_pins = set(args.clock_pin or ["CLK"])

    try:
        sinks = {}
        if args.nets:
            def wanted(net):
                return any(fnmatch.fnmatchcase(net, pattern) for pattern in args.nets)
            named = {n for n in args.nets if not any(c in n for c in "*?[")}
        else:
            sinks, others = leaf_nets(read_netlist(args.netlist), args.start, clock_pins)
            if not sinks:
                raise Failure(f"no net behind {args.start} reaches a register clock pin")
            print(f"tree from {args.start}: {len(sinks)} leaf nets, {sum(sinks.values())} register clock "
                  f"pins; {len(others)} other tree nets left out ({', '.join(sorted(others, key=natural)[:4])})")
            wanted = sinks.__contains__
            named = set(sinks)

        router = read_spef(args.router, wanted)
        signoff = read_spef(args.signoff, wanted)
        nets = sorted(set(router) | set(signoff) | named, key=natural)
        if not nets:
            raise Failure(f"no net matches {' '.join(args.nets)}")
        missing = [f"{net} not in {path}" for net in nets
                   for path, found in ((args.router, router), (args.signoff, signoff)) if net not in found]
        if missing:
            raise Failure("; ".join(missing[:6]) + (f" and {len(missing) - 6} more" if len(missing) > 6 else ""))
    except (Failure, OSError) as error:
        sys.exit(f"FAIL clock net caps: {error}")

    width = max(len(net) for net in nets)
    print(f"{'net':{width}} {'sinks':>5} {'router_fF':>10} {'signoff_fF':>10} {'ratio':>6} "
          f"{'router_cc_fF':>12} {'signoff_cc_fF':>13}")
    ratios = []
    for net in nets:
        (router_total, router_cc), (signoff_total, signoff_cc) = router[net], signoff[net]
        ratio = router_total / signoff_total if signoff_total > 0 else float("inf")
        ratios.append(ratio)
        print(f"{net:{width}} {sinks.get(net, '-'):>5} {router_total:10.3f} {signoff_total:10.3f} {ratio:6.3f} "
              f"{router_cc:12.3f} {signoff_cc:13.3f}")
    print(f"count {len(nets)}")
    print(f"router fF   {spread([router[n][0] for n in nets])}")
    print(f"signoff fF  {spread([signoff[n][0] for n in nets])}")
    print(f"ratio       {spread(ratios)}")


if __name__ == "__main__":
    main()
