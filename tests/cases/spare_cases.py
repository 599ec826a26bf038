#!/usr/bin/env python3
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
    if len(sys.argv) not in (4, 5):
        sys.exit('usage: spare_cases.py DEF NETLIST OUT_DIR [USED_LIST]')
    def_path, netlist_path, out_dir = sys.argv[1:4]
    # A layout changed by a fix keeps its own used spares listed in every case.
    used_rows = ''
    if len(sys.argv) == 5:
        used_rows = ''.join(line for line in open(sys.argv[4]) if not line.startswith('#'))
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

    # Used by a fix, with input A listed on a design net but still tied.
    used_gate = 'spare_%s_nand1' % full
    master = re.search(r'^\s*(\S+) %s \(' % used_gate, verilog, re.M).group(1)
    design_net = next(net for net in re.findall(r'\.A\((\w+)\)', verilog) if not net.startswith('spare_'))
    output_net = '%s_y' % used_gate
    used_verilog, count = re.subn(r'(%s \(.*?)\);' % used_gate, r'\1,\n    .Y(%s));' % output_net, verilog,
                                  count=1, flags=re.S)
    assert count == 1, 'no %s in the netlist' % used_gate
    used_def, count = re.subn(r'^(NETS \d+ ;\n)', r'\1    - %s ( %s Y ) + USE SIGNAL ;\n' % (output_net, used_gate),
                              def_text, count=1, flags=re.M)
    assert count == 1, 'no NETS section in the DEF'
    cases['used_tied_input'] = (used_def, used_verilog)
    used_list = '# spare\tcluster\tmaster\tpin\tnet\n' + used_rows + ''.join(
        '%s\t%s\t%s\t%s\t%s\n' % (used_gate, full, master, pin, net) for pin, net in (('A', design_net), ('Y', output_net)))
    for name, (case_def, case_verilog) in cases.items():
        os.makedirs(os.path.join(out_dir, name), exist_ok=True)
        open(os.path.join(out_dir, name, 'final.def'), 'w').write(case_def)
        open(os.path.join(out_dir, name, 'final.v'), 'w').write(case_verilog)
    open(os.path.join(out_dir, 'used_tied_input', 'used.tsv'), 'w').write(used_list)
    if used_rows:
        for name in cases:
            if name != 'used_tied_input':
                open(os.path.join(out_dir, name, 'used.tsv'), 'w').write('# spare\tcluster\tmaster\tpin\tnet\n' + used_rows)
    print('spare cases: %s written to %s (clusters %s and %s)' % (' '.join(cases), out_dir, full, channel))


if __name__ == '__main__':
    main()
