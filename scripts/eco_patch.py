#!/usr/bin/env python3
"""Writes the functional ECO patch of the top: the fan-in cones that differ between two synthesized netlists."""
import argparse
import fnmatch
import glob
import os
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|fake)')
CONSTANTS = {"1'b0": '0', "1'b1": '1', "1'h0": '0', "1'h1": '1'}


# NETLIST READING
def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def tokens(text):
    pattern = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{};:,.=]')
    for match in pattern.finditer(text):
        yield match.group(0)


def net_name(parts):
    name = ''.join(parts)
    return name[1:] if name.startswith('\\') else name


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}
        self.buses_of_pin = {}


def expand(inside, buses, path):
    """The bits of a connection, most significant first: a net, a bit, a part select or a concatenation."""
    items = []
    current = []
    for tok in inside:
        if tok in ('{', '}'):
            continue
        if tok == ',':
            items.append(current)
            current = []
        else:
            current.append(tok)
    if current:
        items.append(current)
    bits = []
    for item in items:
        if item[0] in CONSTANTS:
            bits.append(item[0])
            continue
        name = net_name([item[0]])
        if len(item) == 1:
            if name in buses:
                high, low = buses[name]
                step = -1 if high >= low else 1
                bits.extend('%s[%d]' % (name, bit) for bit in range(high, low + step, step))
            else:
                bits.append(name)
        elif len(item) == 4 and item[1] == '[' and item[3] == ']':
            bits.append('%s[%s]' % (name, item[2]))
        elif len(item) == 6 and item[1] == '[' and item[3] == ':' and item[5] == ']':
            high, low = int(item[2]), int(item[4])
            step = -1 if high >= low else 1
            bits.extend('%s[%d]' % (name, bit) for bit in range(high, low + step, step))
        else:
            raise SystemExit('%s: unparsed connection %s' % (path, ' '.join(item)))
    return bits


def read_netlist(path):
    """Reads structural Verilog: port declarations and cell instances with named pins, one bit a pin."""
    modules = {}
    toks = list(tokens(strip_comments(open(path).read())))
    position = 0
    module = None
    while position < len(toks):
        tok = toks[position]
        if tok == 'module':
            module = Module(toks[position + 1])
            modules[module.name] = module
            position = toks.index(';', position) + 1
        elif tok == 'endmodule':
            module = None
            position += 1
        elif tok in ('input', 'output', 'wire', 'inout'):
            end = toks.index(';', position)
            body = toks[position + 1:end]
            low = high = None
            if body and body[0] == '[':
                high, low = int(body[1]), int(body[3])
                body = body[5:]
            for name in [net_name([part]) for part in body if part != ',']:
                if high is not None:
                    module.buses[name] = (high, low)
                bits = [name] if high is None else ['%s[%d]' % (name, bit) for bit in range(min(low, high), max(low, high) + 1)]
                if tok == 'input':
                    module.inputs.extend(bits)
                elif tok == 'output':
                    module.outputs.extend(bits)
                elif tok == 'inout':
                    raise SystemExit('%s: inout port %s is not handled' % (path, name))
            position = end + 1
        elif tok == 'assign':
            raise SystemExit('%s: assign statements are not handled' % path)
        elif module is not None:
            master = tok
            name = net_name([toks[position + 1]])
            if toks[position + 2] != '(':
                raise SystemExit('%s: unparsed statement at %s %s' % (path, master, name))
            position += 3
            pins = {}
            while toks[position] != ')':
                if toks[position] == ',':
                    position += 1
                    continue
                if toks[position] != '.':
                    raise SystemExit('%s: positional connection on %s' % (path, name))
                pin = toks[position + 1]
                close = position + 3
                depth = 1
                while depth:
                    close += 1
                    depth += {'(': 1, ')': -1}.get(toks[close], 0)
                bits = expand(toks[position + 3:close], module.buses, path)
                if len(bits) == 1 and pin not in module.buses_of_pin.get(master, ()):
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins['%s[%d]' % (pin, index)] = bit
                position = close + 1
            if toks[position + 1] != ';':
                raise SystemExit('%s: missing ; after %s' % (path, name))
            position += 2
            module.instances[name] = (master, pins)
        else:
            raise SystemExit('%s: unparsed token %s' % (path, tok))
    return modules


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# CONES
class Design:
    def __init__(self, path, top, directions):
        modules = read_netlist(path)
        self.top = modules[top]
        self.drivers = {}
        self.endpoints = {}
        self.instances = self.top.instances
        self.inputs = {}
        for port in self.top.inputs:
            self.drivers[port] = ('port', port)
        for name, (master, pins) in self.instances.items():
            if master in modules:
                outputs = set(modules[master].outputs)
                pin_dirs = {pin: 'OUTPUT' if pin in outputs else 'INPUT' for pin in pins}
            elif master in directions:
                pin_dirs = directions[master]
            else:
                raise SystemExit('%s: no pin directions for %s' % (path, master))
            boundary = master in modules or SEQUENTIAL.match(master) or master not in directions or \
                self.is_block(master, directions)
            for pin in [pin for pin in pins if pin not in pin_dirs and pin + '[0]' in pin_dirs]:
                pins[pin + '[0]'] = pins.pop(pin)
            self.inputs[name] = {pin for pin in pins if pin_dirs.get(pin) == 'INPUT'}
            for pin, net in pins.items():
                direction = pin_dirs.get(pin)
                if direction is None:
                    raise SystemExit('%s: %s has no pin %s' % (path, master, pin))
                if direction == 'OUTPUT':
                    if net in self.drivers:
                        raise SystemExit('%s: net %s has two drivers' % (path, net))
                    self.drivers[net] = ('out', name, pin) if boundary else ('gate', name, pin)
                elif boundary:
                    self.endpoints[(name, pin)] = net
        for port in self.top.outputs:
            self.endpoints[('port', port)] = port
        self.memo = {}

    @staticmethod
    def is_block(master, directions):
        return master.startswith('agg_slice')

    def signature(self, net):
        if net in CONSTANTS:
            return ('const', CONSTANTS[net])
        if net in self.memo:
            return self.memo[net]
        driver = self.drivers.get(net)
        if driver is None:
            raise SystemExit('net %s has no driver' % net)
        if driver[0] == 'port':
            result = driver
        elif driver[0] == 'out':
            result = ('out', register_name(driver[1]), driver[2])
        else:
            master, pins = self.instances[driver[1]]
            self.memo[net] = ('loop', net)
            inputs = tuple((pin, self.signature(pin_net)) for pin, pin_net in sorted(pins.items())
                           if pin in self.inputs[driver[1]])
            result = ('gate', master, driver[2], inputs)
        self.memo[net] = result
        return result

    def cone(self, net, gates):
        """Adds the gates of the cone behind net, each after the gates that drive its inputs."""
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            driver = self.drivers.get(current)
            if current in CONSTANTS or driver is None or driver[0] != 'gate':
                continue
            gate = driver[1]
            if expanded:
                visiting.discard(gate)
                gates[gate] = True
                continue
            if gate in gates:
                continue
            if gate in visiting:
                raise SystemExit('combinational loop through %s' % gate)
            visiting.add(gate)
            stack.append((current, True))
            master, pins = self.instances[gate]
            for pin, pin_net in sorted(pins.items(), reverse=True):
                if pin in self.inputs[gate]:
                    stack.append((pin_net, False))


def register_name(instance):
    """A register's name without the suffix that synthesis gives its kind of flop."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', instance)


def endpoint_key(endpoint):
    name, pin = endpoint
    return (register_name(name), pin)


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='synthesized netlist of the start layout')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--top', default='aqaba_agg')
    parser.add_argument('--lef', action='append', default=[], help='LEF files or globs for pin directions')
    parser.add_argument('--prefix', default='eco11')
    parser.add_argument('--registers', action='append', default=[],
                        help='pattern of the registers whose RTL changed; their cones are taken whole')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    if not lefs:
        raise SystemExit('no LEF files found for pin directions')
    directions = read_lef_directions(lefs)
    start = Design(args.start, args.top, directions)
    new = Design(args.new, args.top, directions)

    start_endpoints = {endpoint_key(endpoint): endpoint for endpoint in start.endpoints}
    new_endpoints = {endpoint_key(endpoint): endpoint for endpoint in new.endpoints}
    added = sorted(set(new_endpoints) - set(start_endpoints))
    removed = sorted(set(start_endpoints) - set(new_endpoints))
    if added or removed:
        for key in added:
            print('endpoint only in the new netlist: %s/%s' % key, file=sys.stderr)
        for key in removed:
            print('endpoint only in the start netlist: %s/%s' % key, file=sys.stderr)
        raise SystemExit('registers, macros or ports differ: this patch handles changed cones only')

    differing = []
    for key in sorted(new_endpoints):
        new_net = new.endpoints[new_endpoints[key]]
        start_net = start.endpoints[start_endpoints[key]]
        if new.signature(new_net) != start.signature(start_net):
            differing.append(key)
    changed = [key for key in differing if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in args.registers)]
    if not changed:
        raise SystemExit('no register matches %s' % ' '.join(args.registers))

    # GATES OF THE CHANGED CONES
    gates = {}
    for key in changed:
        new.cone(new.endpoints[new_endpoints[key]], gates)
    local = {}

    def local_net(net):
        if net not in local:
            local[net] = 'n%d' % len(local)
        return local[net]

    leaves = []
    for key in changed:
        net = new.endpoints[new_endpoints[key]]
        if net not in gates and (net in CONSTANTS or new.drivers[net][0] != 'gate'):
            leaves.append(net)
    for gate in gates:
        master, pins = new.instances[gate]
        for pin, net in sorted(pins.items()):
            driver = new.drivers.get(net)
            if pin in new.inputs[gate] and (net in CONSTANTS or driver is None or driver[0] != 'gate'):
                leaves.append(net)

    lines = ['# Generated by scripts/eco_patch.py from the synthesized netlists of the start layout and of the',
             '# current RTL (make eco-patch); do not edit.',
             '# registers: %s' % ' '.join(args.registers),
             '# %d endpoints; %d changed register pins; %d cells in their cones; %d endpoints differ in' %
             (len(new_endpoints), len(changed), len(gates), len(differing)),
             '# structure between the two syntheses']
    lines.append('')
    lines.append('# LEAVES')
    for net in dict.fromkeys(leaves):
        if net in CONSTANTS:
            lines.append('eco_constant %s %s' % (local_net(net), CONSTANTS[net]))
            continue
        driver = new.drivers[net]
        if driver is None:
            raise SystemExit('leaf %s has no driver' % net)
        if driver[0] == 'port':
            lines.append('eco_port %s {%s}' % (local_net(net), driver[1]))
        else:
            start_name = start_instance(start, driver[1])
            lines.append('eco_leaf %s {%s} %s' % (local_net(net), start_name, driver[2]))
    lines.append('')
    lines.append('# CELLS')
    for index, gate in enumerate(gates):
        master, pins = new.instances[gate]
        connections = ' '.join('%s %s' % (pin, local_net(net)) for pin, net in sorted(pins.items()))
        lines.append('eco_cell %s_%d %s {%s}' % (args.prefix, index, master, connections))
    lines.append('')
    lines.append('# ENDPOINTS')
    for key in changed:
        name, pin = start_endpoints[key]
        net = new.endpoints[new_endpoints[key]]
        target = '{%s}' % name if name != 'port' else 'port'
        if name == 'port':
            raise SystemExit('output port %s changed: not handled' % pin)
        lines.append('eco_endpoint %s %s %s' % (target, pin, local_net(net)))
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('eco patch: %d of %d endpoints changed, %d cells -> %s' % (len(changed), len(new_endpoints), len(gates), args.out))


def start_instance(start, new_name):
    base = register_name(new_name)
    matches = [name for name in start.instances if register_name(name) == base]
    if len(matches) != 1:
        raise SystemExit('register %s: %d matches in the start netlist' % (new_name, len(matches)))
    return matches[0]


if __name__ == '__main__':
    main()
