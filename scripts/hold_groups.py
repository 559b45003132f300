#!/usr/bin/env python3
"""Split a routed top's hold buffers into groups by the ends that they serve.

Reads the top's routed Verilog netlist and the LEF files that give the pin directions of the
hardened slice and the macros. Each hold buffer (an instance named holdN) is traced backward through
buffers and delay cells to its source (a port or a cell's output) and forward to its ends (register,
macro or slice pins, or output ports). The group follows from the source and the ends:

- bus inputs: from a bus_in port;
- contributions: from an inN_valid or inN_data port, or to a lane's ingress registers;
- AXI inputs: from an s_axi_ port;
- scan hops: to a scan-in pin (SI) or a slice's scan_in, or from a scan_in port;
- completion data: from a slice's cpl_ output, or to the completion merge's registers;
- table access: to a group table register or macro (u_group_table);
- outputs: to an output port;
- others: the rest.

A hold buffer that the trace cannot place (no source or no end) makes the script fail, and so does
a netlist with no hold buffer at all.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB)\w*_ASAP7")
HOLD_NAME = re.compile(r"^hold\d+$")


def lef_outputs(paths):
    """Return {macro: set of output pin names} from LEF files."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


def parse_netlist(path, top):
    """Return (ports {name: direction}, instances {name: (master, [(pin, net)])})."""
    text = open(path).read()
    start = text.find(f"module {top} ")
    if start < 0:
        sys.exit(f"FAIL hold groups: no module {top} in {path}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
            if nets.startswith("{"):
                bits = [n.strip() for n in nets[1:-1].split(",")]
                width = len(bits)
                for index, net in enumerate(bits):
                    pins.append((f"{pin}[{width - 1 - index}]", net))
            elif nets:
                pins.append((pin, nets))
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="aqaba_agg")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    ports, instances = parse_netlist(args.netlist, args.top)
    driver = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            base = re.sub(r"\[\d+\]$", "", pin)
            is_output = base in outputs[master] if master in outputs else base in CELL_OUTPUTS
            if is_output:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def output_net(name):
        for pin, net in instances[name][1]:
            if pin in CELL_OUTPUTS:
                return net
        return None

    def input_net(name):
        for pin, net in instances[name][1]:
            if pin == "A":
                return net
        return None

    def passes(name):
        return name != "port" and PASS_THROUGH.match(instances[name][0])

    groups = Counter()
    failures = []
    holds = [n for n in instances if HOLD_NAME.match(n)]
    if not holds:
        sys.exit("FAIL hold groups: no hold buffer in the netlist")
    for hold in holds:
        net = input_net(hold)
        source = None
        for _ in range(200):
            if net not in driver:
                break
            inst, pin = driver[net]
            if inst != "port" and passes(inst):
                net = input_net(inst)
                continue
            source = (inst, pin)
            break
        ends = []
        todo = [output_net(hold)]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                if inst != "port" and passes(inst):
                    todo.append(output_net(inst))
                else:
                    ends.append((inst, pin))
        if source is None or not ends:
            failures.append(hold)
            continue
        src_inst, src_pin = source
        if src_inst == "port" and src_pin.startswith("bus_in"):
            group = "bus inputs"
        elif src_inst == "port" and re.match(r"in\d_(valid|data)", src_pin):
            group = "contributions"
        elif src_inst == "port" and src_pin.startswith("s_axi_"):
            group = "AXI inputs"
        elif (src_inst == "port" and src_pin.startswith("scan_in")) or any(
                pin == "SI" or pin.startswith("scan_in") for _, pin in ends):
            group = "scan hops"
        elif (src_inst != "port" and src_pin.startswith("cpl_")) or any(
                inst.startswith("u_completion_merge") for inst, _ in ends):
            group = "completion data"
        elif any(inst.startswith("u_group_table") for inst, _ in ends):
            group = "table access"
        elif any(re.match(r"g_lane\[\d\]\.u_ingress\.", inst) for inst, _ in ends):
            group = "contributions"
        elif any(inst == "port" for inst, _ in ends):
            group = "outputs"
        else:
            group = "others"
        groups[group] += 1
    if failures:
        sys.exit(f"FAIL hold groups: {len(failures)} hold buffers not traced, such as {failures[:5]}")
    print(f"{'group':20} hold_buffers")
    for group, count in groups.most_common():
        print(f"{group:20} {count}")
    print(f"{'total':20} {sum(groups.values())}")


if __name__ == "__main__":
    main()
