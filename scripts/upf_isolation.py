#!/usr/bin/env python3
"""Compare the top UPF's isolation strategies with the clamps that the RTL holds.

For each set_isolation strategy, the isolation signal must be a clamp enable, every element must be a
slice output that reaches a clamp output ANDed with that enable, and the sense and clamp value must
follow from the AND: the output is 0 while the enable is low, so the sense is low and the value 0.
Every slice output must be named by exactly one strategy. Anything that cannot be parsed fails.
"""
import argparse
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_upf(path):
    lines = []
    pending = ""
    for raw in open(path):
        line = raw.rstrip("\n")
        if line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    if pending:
        lines.append(pending)
    strategies = []
    for line in lines:
        words = line.split()
        if not words or words[0] != "set_isolation":
            continue
        options = {}
        rest = line.split(None, 2)[2] if len(words) > 2 else ""
        for match in re.finditer(r"-(\w+)\s+(\{[^}]*\}|\S+)", rest):
            options[match.group(1)] = match.group(2).strip("{}").split()
        strategies.append((words[1], options))
    return strategies


def read_clamp(path):
    text = strip_comments(open(path).read())
    module = re.search(r"module\s+agg_clamp\b(.*?)endmodule", text, flags=re.S)
    if not module:
        sys.exit(f"{path}: module agg_clamp not found")
    body = module.group(1)
    enables = {}
    for match in re.finditer(r"assign\s+(\w+)\s*=\s*([^;]+);", body):
        enables[match.group(1)] = match.group(2).strip()
    gated = {}
    enable_names = set()
    for name, expression in enables.items():
        if not name.endswith("_clamped"):
            continue
        mask = re.fullmatch(r"(\w+)\s*&\s*(?:\{\s*\w+\s*\{\s*(\w+)\s*\}\s*\}|(\w+))", expression)
        if not mask:
            sys.exit(f"{path}: clamp output {name} is not 'input & enable': {expression}")
        enable = mask.group(2) or mask.group(3)
        gated[mask.group(1)] = (name, enable)
        enable_names.add(enable)
    for enable in enable_names:
        if enable not in enables:
            sys.exit(f"{path}: clamp enable {enable} has no assign")
    return gated, enable_names


def read_top(path):
    text = strip_comments(open(path).read())
    slices = {}
    for match in re.finditer(r"agg_slice\s+(u_slice\d+)\s*\((.*?)\);", text, flags=re.S):
        ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", match.group(2)))
        slices[match.group(1)] = ports
    clamp = re.search(r"for\s*\(genvar\s+(\w+)[^)]*\)\s*begin\s*:\s*g_clamp\s+agg_clamp\s+u_clamp\s*\((.*?)\);",
                      text, flags=re.S)
    if not slices or not clamp:
        sys.exit(f"{path}: slice instances or the g_clamp loop not found")
    clamp_ports = dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", clamp.group(2)))
    return slices, clamp.group(1), clamp_ports


def slice_outputs(path):
    text = strip_comments(open(path).read())
    header = re.search(r"module\s+agg_slice\b.*?\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"{path}: module agg_slice not found")
    return re.findall(r"output\s+logic\s*(?:\[[^\]]*\]\s*)*(\w+)", header.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--clamp", default="rtl/agg_clamp.sv")
    parser.add_argument("--top", default="rtl/aqaba_agg.sv")
    parser.add_argument("--slice", default="rtl/agg_slice.sv")
    args = parser.parse_args()

    gated, enable_names = read_clamp(args.clamp)
    slices, genvar, clamp_ports = read_top(args.top)
    outputs = slice_outputs(args.slice)
    strategies = read_upf(args.upf)
    if not strategies:
        sys.exit(f"{args.upf}: no set_isolation strategy found")

    errors = []
    covered = {}
    for name, options in strategies:
        missing = [option for option in ("elements", "isolation_signal", "isolation_sense", "clamp_value",
                                         "applies_to") if option not in options]
        if missing:
            errors.append(f"{name}: no -{' -'.join(missing)}")
            continue
        signal = options["isolation_signal"][0]
        match = re.fullmatch(r"g_clamp\[(\d+)\]\.u_clamp/(\w+)", signal)
        if not match or match.group(2) not in enable_names:
            errors.append(f"{name}: isolation signal {signal} is not a clamp enable")
            continue
        index, enable = match.group(1), match.group(2)
        # Every clamp output is 'input & enable', so it is 0 while the enable is low.
        if options["isolation_sense"] != ["low"]:
            errors.append(f"{name}: {signal} passes the outputs while high and isolates them while low, "
                          f"but the sense is {options['isolation_sense'][0]}")
        if options["clamp_value"] != ["0"]:
            errors.append(f"{name}: the clamp drives 0, but the clamp value is {options['clamp_value'][0]}")
        if options["applies_to"] != ["outputs"]:
            errors.append(f"{name}: applies to {options['applies_to'][0]}, not outputs")
        for element in options["elements"]:
            instance, _, port = element.partition("/")
            if instance not in slices or port not in slices[instance]:
                errors.append(f"{name}: element {element} is not a port of a slice instance")
                continue
            wire = re.sub(r"\[\s*\d+\s*\]$", "", slices[instance][port])
            slice_index = instance[len("u_slice"):]
            if slice_index != index:
                errors.append(f"{name}: element {element} is not behind clamp {index}")
            clamp_input = [p for p, w in clamp_ports.items()
                           if re.sub(rf"\[\s*{genvar}\s*\]$", "", w) == wire]
            if len(clamp_input) != 1 or clamp_input[0] not in gated:
                errors.append(f"{name}: element {element} does not reach one clamp input")
                continue
            clamped, element_enable = gated[clamp_input[0]]
            if element_enable != enable:
                errors.append(f"{name}: element {element} is clamped by {element_enable}, not {enable}")
            covered.setdefault(element, []).append(name)
        print(f"{name}: {signal} sense {options['isolation_sense'][0]}, {len(options['elements'])} elements")

    for instance in sorted(slices):
        for port in outputs:
            element = f"{instance}/{port}"
            if len(covered.get(element, [])) != 1:
                errors.append(f"slice output {element} is named by {len(covered.get(element, []))} strategies")

    for error in errors:
        print("ERROR " + error)
    if errors:
        print(f"FAIL: {len(errors)} isolation errors in {args.upf}")
        return 1
    print(f"PASS: {len(strategies)} strategies agree with the clamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
