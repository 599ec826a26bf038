#!/usr/bin/env python3
import argparse
import gzip
import itertools
import random
import re
import sys


# LIBERTY FUNCTIONS
def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            name = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]', body))
            inputs, outputs = [], {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                rest = body[pin.end():]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest).group(1)
                function = re.match(r'(?:(?!\bpin\s*\().)*?function\s*:\s*"([^"]*)"', rest, re.S)
                if direction == 'input':
                    inputs.append(pin.group(1))
                elif direction == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = {'inputs': inputs, 'outputs': outputs, 'sequential': sequential}
    return cells


def compile_function(text):
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!()*&+|^\']', text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expression()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def term():
        node = primary()
        while peek() in ('*', '&') or (peek() not in (None, ')', '+', '|', '^')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == '^':
            take()
            node = ('xor', node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    tree = expression()
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.instances = {}
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
            master, name, body = match.groups()
            if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                continue
            if master not in cells:
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
            self.instances[name] = (master, pins)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = cells[master]['outputs']
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if cells[master]['sequential']:
                self.registers[register_name(name)] = name

    def master(self, name):
        return self.instances[name][0]

    def sequential(self, name):
        return self.cells[self.master(name)]['sequential']


def database_name(name):
    """An escaped Verilog name as the layout database spells it."""
    if not name.startswith('\\'):
        return name
    return name[1:].replace('[', '\\[').replace(']', '\\]')


def register_name(instance):
    return re.sub(r'\$_.*$', '', instance.lstrip('\\')).strip()


# CONES
def leaf(netlist, net):
    """Variable and polarity of a net that enters a cone, or a constant."""
    if net in ("1'b0", "1'h0"):
        return ('const', 0)
    if net in ("1'b1", "1'h1"):
        return ('const', 1)
    if net not in netlist.driver:
        return ('var', net, 0)
    name, pin = netlist.driver[net]
    master = netlist.master(name)
    function = netlist.cells[master]['outputs'][pin]
    if netlist.sequential(name):
        inverted = 1 if pin in ('QN', 'SN') else 0
        return ('var', register_name(name), inverted)
    if function in ('0', '1'):
        return ('const', int(function))
    return None


def cone(netlist, net):
    """Combinational cells behind a net, in evaluation order, and the nets that enter it."""
    order, seen, entries = [], set(), set()

    def visit(current):
        if leaf(netlist, current) is not None:
            entries.add(current)
            return
        name, _ = netlist.driver[current]
        if name in seen:
            return
        seen.add(name)
        master, pins = netlist.instances[name]
        for pin in netlist.cells[master]['inputs']:
            if pin in pins:
                visit(pins[pin])
        order.append(name)

    sys.setrecursionlimit(20000)
    visit(net)
    return order, entries


def simulate(netlist, order, entries, variables, mask, override=None):
    values = {}
    for net in entries:
        kind = leaf(netlist, net)
        if kind[0] == 'const':
            values[net] = mask if kind[1] else 0
        else:
            value = variables[kind[1]]
            values[net] = value ^ mask if kind[2] else value
    trees = {}
    for name in order:
        master, pins = netlist.instances[name]
        inputs = {}
        for pin in netlist.cells[master]['inputs']:
            if override and (name, pin) in override:
                inputs[pin] = override[(name, pin)]
            else:
                inputs[pin] = values[pins[pin]]
        for pin, function in netlist.cells[master]['outputs'].items():
            if pin in pins and pins[pin]:
                key = (master, pin)
                if key not in trees:
                    trees[key] = compile_function(function)
                values[pins[pin]] = evaluate(trees[key], inputs, mask)
    return values


def patterns(names, exhaustive_limit, seed):
    names = sorted(names)
    if len(names) <= exhaustive_limit:
        width = 1 << len(names)
        mask = (1 << width) - 1
        variables = {}
        for i, name in enumerate(names):
            block = 1 << i
            value = ((1 << block) - 1) << block
            length = block * 2
            while length < width:
                value |= value << length
                length *= 2
            variables[name] = value & mask
        return variables, mask, True
    generator = random.Random(seed)
    width = 1 << 16
    mask = (1 << width) - 1
    return {name: generator.getrandbits(width) for name in names}, mask, False


# CANDIDATES
def literal_nets(netlist, variables_wanted, depth):
    """Nets that carry a single variable or its complement through buffers and inverters."""
    found = {}
    frontier = []
    for net in netlist.driver:
        kind = leaf(netlist, net)
        if kind and kind[0] == 'var' and kind[1] in variables_wanted:
            found[net] = (kind[1], kind[2])
            frontier.append(net)
    for net in list(netlist.loads):
        if net not in netlist.driver and net in variables_wanted:
            found[net] = (net, 0)
            frontier.append(net)
    for _ in range(depth):
        following = []
        for net in frontier:
            for name, pin in netlist.loads.get(net, []):
                master, pins = netlist.instances[name]
                outputs = netlist.cells[master]['outputs']
                if netlist.sequential(name) or len(netlist.cells[master]['inputs']) != 1:
                    continue
                for out_pin, function in outputs.items():
                    out = pins.get(out_pin)
                    if not out or out in found:
                        continue
                    inverted = function.strip().startswith('!')
                    variable, polarity = found[net]
                    found[out] = (variable, polarity ^ inverted)
                    following.append(out)
        frontier = following
    return found


def downstream(netlist, order, start_cell):
    nets = set()
    reached = {start_cell}
    for name in order:
        master, pins = netlist.instances[name]
        if name in reached or any(pins[p] in nets for p in netlist.cells[master]['inputs'] if p in pins):
            reached.add(name)
            for p in netlist.cells[master]['outputs']:
                if pins.get(p):
                    nets.add(pins[p])
    return nets


def plan_target(metal, reference, target, args, out):
    if target not in metal.registers:
        sys.exit('metal-eco: FAIL, no register %s in %s' % (target, args.netlist))
    if target not in reference.registers:
        sys.exit('metal-eco: FAIL, no register %s in %s' % (target, args.reference))
    flop = metal.registers[target]
    d_net = metal.instances[flop][1]['D']
    reference_d = reference.instances[reference.registers[target]][1]['D']
    order, entries = cone(metal, d_net)
    reference_order, reference_entries = cone(reference, reference_d)

    def names_of(netlist, entry_nets):
        names = set()
        for net in entry_nets:
            kind = leaf(netlist, net)
            if kind[0] == 'var':
                names.add(kind[1])
        return names

    reference_names = names_of(reference, reference_entries)
    metal_names = names_of(metal, entries)
    literals = literal_nets(metal, reference_names | metal_names, args.literal_depth)
    names = reference_names | metal_names
    variables, mask, exhaustive = patterns(names, args.exhaustive_limit, args.seed)
    wanted = simulate(reference, reference_order, reference_entries, variables, mask)[reference_d]
    base = simulate(metal, order, entries, variables, mask)
    literal_values = {}
    for net, (variable, polarity) in literals.items():
        literal_values[net] = variables[variable] ^ mask if polarity else variables[variable]
    print('metal-eco: %s, cone of %d cells over %d inputs (%s), reference cone of %d cells, %s' % (
        target, len(order), len(names), ' '.join(sorted(names)), len(reference_order),
        'already equal' if base[d_net] == wanted else 'differs'))
    if base[d_net] == wanted:
        equal_targets.add(target)
        return []

    # Pins that may be cut: the register's D pin and the inputs of cells that feed
    # nothing else.
    loads_out = {}
    for name in order:
        master, pins = metal.instances[name]
        for p in metal.cells[master]['outputs']:
            if pins.get(p):
                loads_out[name] = metal.loads.get(pins[p], [])
    exclusive = set()
    for name in reversed(order):
        if all(load == (flop, 'D') or load[0] in exclusive for load in loads_out[name]):
            exclusive.add(name)
    cut_pins = [(flop, 'D', d_net, None)]
    for name in order:
        if name not in exclusive:
            continue
        master, pins = metal.instances[name]
        for pin in metal.cells[master]['inputs']:
            cut_pins.append((name, pin, pins[pin], name))

    # Nets that may feed the new connection: literals of the inputs, and the
    # cone's own nets.
    sources = dict(literal_values)
    for net in order_nets(metal, order):
        sources.setdefault(net, base[net])
    source_names = sorted(sources)
    part = (1 << 4096) - 1
    parts = {net: value & part for net, value in sources.items()}

    # A pin's value matters only where the register's next state differs with it,
    # so each pin is simulated twice and every source is compared on that care set.
    candidates = []
    for name, pin, old_net, cell in cut_pins:
        blocked = downstream(metal, order, cell) if cell else {d_net}
        usable = [net for net in source_names if net not in blocked and net != old_net]
        if cell is None:
            care, required = mask, wanted
        else:
            low = simulate(metal, order, entries, variables, mask, override={(name, pin): 0})[d_net]
            high = simulate(metal, order, entries, variables, mask, override={(name, pin): mask})[d_net]
            care = low ^ high
            if (low ^ wanted) & (care ^ mask):
                continue
            required = (high ^ wanted) ^ mask

        care_part, required_part = care & part, required & part

        def fits(value, value_part):
            if (value_part ^ required_part) & care_part:
                return False
            return not ((value ^ required) & care)

        for net in usable:
            if fits(sources[net], parts[net]):
                candidates.append((name, pin, old_net, 'wire', net, ''))
            if fits(sources[net] ^ mask, parts[net] ^ part):
                candidates.append((name, pin, old_net, 'inv', net, ''))
        for first, second in itertools.combinations(usable, 2):
            if fits((sources[first] & sources[second]) ^ mask, (parts[first] & parts[second]) ^ part):
                candidates.append((name, pin, old_net, 'nand', first, second))
            if fits((sources[first] | sources[second]) ^ mask, (parts[first] | parts[second]) ^ part):
                candidates.append((name, pin, old_net, 'nor', first, second))
    print('metal-eco: %s, %d pins that may be cut, %d source nets, %d rewrites found (%s)' % (
        target, len(cut_pins), len(source_names), len(candidates),
        'every input combination' if exhaustive else '65,536 random patterns'))
    if not exhaustive:
        sys.exit('metal-eco: FAIL, the cone of %s has too many inputs to be compared in full' % target)
    for candidate in candidates:
        out.write('\t'.join([target] + [database_name(field) for field in candidate]) + '\n')
    return candidates


def order_nets(netlist, order):
    nets = []
    for name in order:
        master, pins = netlist.instances[name]
        for p in netlist.cells[master]['outputs']:
            if pins.get(p):
                nets.append(pins[p])
    return nets


equal_targets = set()


def main():
    parser = argparse.ArgumentParser(description='Rewrites of register cones that a spare gate or a wire can make.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--target', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--exhaustive-limit', type=int, default=22)
    parser.add_argument('--literal-depth', type=int, default=3)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--allow-equal', action='store_true',
                        help='leave a register that already equals the reference as it is')
    args = parser.parse_args()
    cells = read_liberty(args.liberty)
    metal = Netlist(args.netlist, cells)
    reference = Netlist(args.reference, cells)
    with open(args.out, 'w') as out:
        out.write('# target\tinstance\tpin\told_net\tgate\tfirst\tsecond\n')
        changed = 0
        for target in args.target:
            if plan_target(metal, reference, target, args, out):
                changed += 1
            elif args.allow_equal and target in equal_targets:
                print('metal-eco: %s already equals the reference and is left as it is' % target)
            else:
                sys.exit('metal-eco: FAIL, no rewrite of %s makes it equal to the reference' % target)
        if not changed:
            sys.exit('metal-eco: FAIL, nothing to change')
    print('metal-eco: rewrites written to %s' % args.out)


if __name__ == '__main__':
    main()
