#!/usr/bin/env python3
"""Writes the bad inputs of the spare check from a good spare layout.

Usage: spare_cases.py DEF NETLIST OUT_DIR

Each case is a DEF and netlist pair in OUT_DIR/CASE/: a full cluster removed
(removed_full), a channel cluster removed (removed_channel), a spare input
left untied (untied_input), a spare flop swapped to RVT (rvt_flop) and a spare
flop joined to the clock (clocked_flop). The first cluster of each kind is
the one changed.
"""
import os
import re
import sys


def drop_cluster(def_text, verilog, label):
    prefix = 'spare_%s_' % label
    def_text = re.sub(r'^\s*- %s\S* .*?;\n' % prefix, '', def_text, flags=re.M)
    def_text = re.sub(r'^\s*- spare_%s_tie\b.*?;\n' % label, '', def_text, flags=re.M | re.S)
    verilog = re.sub(r'^\s*\w+ %s\w+ \(.*?\);\n' % prefix, '', verilog, flags=re.M | re.S)
    return def_text, verilog


def main():
    def_path, netlist_path, out_dir = sys.argv[1:4]
    def_text = open(def_path).read()
    verilog = open(netlist_path).read()
    full = sorted(set(re.findall(r'spare_(f\d+)_', def_text)))[0]
    channel = sorted(set(re.findall(r'spare_(c\d+)_', def_text)))[0]
    cases = {}
    cases['removed_full'] = drop_cluster(def_text, verilog, full)
    cases['removed_channel'] = drop_cluster(def_text, verilog, channel)
    gate = 'spare_%s_nand0' % full
    pattern = r'(%s \(.*?\.A\()spare_%s_tie(\))' % (gate, full)
    untied, count = re.subn(pattern, r'\1\2', verilog, count=1, flags=re.S)
    assert count == 1, 'no tied input A on %s' % gate
    cases['untied_input'] = (def_text, untied)
    flop = 'spare_%s_flop0' % full
    cases['rvt_flop'] = (def_text.replace('- %s SDFHx1_ASAP7_75t_L ' % flop, '- %s SDFHx1_ASAP7_75t_R ' % flop),
                         verilog.replace('SDFHx1_ASAP7_75t_L %s ' % flop, 'SDFHx1_ASAP7_75t_R %s ' % flop))
    assert cases['rvt_flop'][0] != def_text and cases['rvt_flop'][1] != verilog, 'no LVT flop %s' % flop
    clocked, count = re.subn(r'(%s \(.*?\.CLK\()spare_%s_tie(\))' % (flop, full), r'\1clk\2', verilog, count=1, flags=re.S)
    assert count == 1, 'no tied clock on %s' % flop
    cases['clocked_flop'] = (def_text, clocked)
    for name, (case_def, case_verilog) in cases.items():
        os.makedirs(os.path.join(out_dir, name), exist_ok=True)
        open(os.path.join(out_dir, name, 'final.def'), 'w').write(case_def)
        open(os.path.join(out_dir, name, 'final.v'), 'w').write(case_verilog)
    print('spare cases: %s written to %s (clusters %s and %s)' % (' '.join(cases), out_dir, full, channel))


if __name__ == '__main__':
    main()
