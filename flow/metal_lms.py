#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco import Netlist, cone, database_name, leaf, order_nets, patterns, read_liberty, simulate  # noqa: E402

STATE_BITS = ('u_lms.state[0]', 'u_lms.state[1]')
STATE_HIGH = 'u_lms.state[2]'
CONFIG_BITS = [('u_regs.lms_win[%d]' % i, 'u_apb.hs_wdata[%d]' % i) for i in range(4)] + \
              [('u_regs.lms_mu[%d]' % i, 'u_apb.hs_wdata[%d]' % (8 + i)) for i in range(4)]
CORE_RESET = 'u_core_rst.stage2_n'
CONFIG_ADDRESS = 0x050                     # LMS_CFG


def fail(message):
    sys.exit('metal-lms: FAIL, ' + message)


def flop(netlist, register):
    if register not in netlist.registers:
        fail('no register %s in the netlist' % register)
    return netlist.registers[register]


# WRITE ENABLE OF LMS_CFG
# The net that loads every LMS_CFG flop: with the core out of reset, each
# flop's next state is its write data where the net is high and its own value
# where it is low, on every combination of its cone's inputs.
def write_enable(netlist, exhaustive_limit):
    cones = {}
    for register, data in CONFIG_BITS:
        instance = flop(netlist, register)
        d_net = netlist.instances[instance][1]['D']
        cones[register] = (d_net, data) + cone(netlist, d_net)
    common = None
    for register, (d_net, data, order, entries) in cones.items():
        nets = set(order_nets(netlist, order))
        common = nets if common is None else common & nets
    if not common:
        fail('the LMS_CFG flops share no net in their cones')
    found = []
    for candidate in sorted(common):
        if all(loads_enable(netlist, register, cones[register], candidate, exhaustive_limit) for register in cones):
            found.append(candidate)
    if not found:
        fail('no net of the LMS_CFG cones is their write enable')
    return found


def loads_enable(netlist, register, entry, candidate, exhaustive_limit):
    d_net, data, order, entries = entry
    names = set()
    for net in entries:
        kind = leaf(netlist, net)
        if kind[0] == 'var':
            names.add(kind[1])
    if CORE_RESET not in names or data not in names or register not in names:
        return False
    variables, mask, exhaustive = patterns(names, exhaustive_limit, 1)
    if not exhaustive:
        fail('the cone of %s has %d inputs, too many to compare in full' % (register, len(names)))
    values = simulate(netlist, order, entries, variables, mask)
    enable = values[candidate]
    wanted = (enable & variables[data]) | (~enable & mask & variables[register])
    return not ((values[d_net] ^ wanted) & variables[CORE_RESET])


# CHECK AGAINST THE REFERENCE
# Random patterns over the inputs of both cones, half of them aimed at a write
# of LMS_CFG, since its address decode is rarely hit at random.
def check(netlist, reference, enable, high_net, seed):
    state_d = {}
    for register in STATE_BITS + (STATE_HIGH,):
        state_d[register] = netlist.instances[flop(netlist, register)][1]['D']
    reference_d = {register: reference.instances[flop(reference, register)][1]['D'] for register in state_d}
    cones = {register: cone(netlist, net) for register, net in state_d.items()}
    cones['enable'] = cone(netlist, enable)
    reference_cones = {register: cone(reference, net) for register, net in reference_d.items()}
    names = set()
    for netlist_of, cone_set in ((netlist, cones), (reference, reference_cones)):
        for order, entries in cone_set.values():
            for net in entries:
                kind = leaf(netlist_of, net)
                if kind[0] == 'var':
                    names.add(kind[1])
    generator = random.Random(seed)
    width = 1 << 16
    mask = (1 << width) - 1
    total = 0
    for attempt in range(64):
        variables = {name: generator.getrandbits(width) for name in sorted(names)}
        aimed = generator.getrandbits(width)
        for bit in range(2, 12):
            name = 'u_apb.hs_addr[%d]' % bit
            if name in variables:
                level = aimed if (CONFIG_ADDRESS >> bit) & 1 else 0
                variables[name] = (variables[name] & (mask ^ aimed)) | level
        if 'u_apb.hs_write' in variables:
            variables['u_apb.hs_write'] |= aimed
        order, entries = cones['enable']
        enable_value = simulate(netlist, order, entries, variables, mask)[enable]
        kill = enable_value & variable_value(netlist, high_net, variables, mask)
        for register in STATE_BITS + (STATE_HIGH,):
            order, entries = cones[register]
            old = simulate(netlist, order, entries, variables, mask)[state_d[register]]
            new = old & (mask ^ kill) if register in STATE_BITS else old
            order, entries = reference_cones[register]
            wanted = simulate(reference, order, entries, variables, mask)[reference_d[register]]
            if (new ^ wanted) & mask:
                fail('the rewritten %s differs from the reference on %d of %d random patterns' % (
                    register, bin((new ^ wanted) & mask).count('1'), width))
        total += bin(kill).count('1')
        if total >= 4096:
            break
    return total


def variable_value(netlist, net, variables, mask):
    kind = leaf(netlist, net)
    value = variables[kind[1]]
    return value ^ mask if kind[2] else value


def main():
    parser = argparse.ArgumentParser(description='Spare-gate plan that makes a write of LMS_CFG discard the LMS window.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--exhaustive-limit', type=int, default=22)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, cells)
    reference = Netlist(args.reference, cells)

    enables = write_enable(netlist, args.exhaustive_limit)
    enable = enables[0]
    print('metal-lms: LMS_CFG write enable %s (%d nets qualify: %s)' % (enable, len(enables), ' '.join(enables)))

    high = flop(netlist, STATE_HIGH)
    master, pins = netlist.instances[high]
    if 'QN' not in pins:
        fail('%s has no inverting output' % STATE_HIGH)
    high_net = pins['QN']
    kills = check(netlist, reference, enable, high_net, args.seed)
    print('metal-lms: the rewritten state bits equal the reference on random patterns (%d with the window discarded)' % kills)

    # The next state of state[0] and state[1] is ANDed with the inverse of the
    # discard term (write enable and not state[2]); state[2] keeps its logic,
    # since its next state is low in every state that the write discards.
    keep = 'metal_lms_keep'
    with open(args.out, 'w') as out:
        out.write('# row\tname\tgate or pin\tfirst\tsecond\tnear\n')
        near = database_name(flop(netlist, STATE_BITS[0]))
        out.write('\t'.join(['gate', keep, 'nand', database_name(enable), database_name(high_net), near]) + '\n')
        for index, register in enumerate(STATE_BITS):
            instance = flop(netlist, register)
            d_net = netlist.instances[instance][1]['D']
            low = 'metal_lms_next%d_n' % index
            new = 'metal_lms_next%d' % index
            out.write('\t'.join(['gate', low, 'nand', database_name(d_net), keep, database_name(instance)]) + '\n')
            out.write('\t'.join(['gate', new, 'inv', low, '-', database_name(instance)]) + '\n')
            out.write('\t'.join(['cut', database_name(instance), 'D', database_name(d_net), new, '-']) + '\n')
    print('metal-lms: plan written to %s' % args.out)


if __name__ == '__main__':
    main()
