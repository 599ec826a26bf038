#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# XOR tiles, in um
TILE = 20.0
WIRING = ('ROUTED', 'FIXED', 'COVER', 'SHIELD')
NET_PROPERTIES = ('USE', 'SOURCE', 'WEIGHT', 'PROPERTY', 'VOLTAGE', 'ORIGINAL', 'PATTERN',
                  'ESTCAP', 'FIXEDBUMP', 'FREQUENCY')

report_lines = []


def say(line):
    print('masks: %s' % line)
    report_lines.append('masks: %s' % line)


def write_report(path):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, 'w') as out:
            out.write('\n'.join(report_lines) + '\n')


def plural(count, word):
    return '%d %s%s' % (count, word, '' if count == 1 else 's')


def cannot_run(reason, report):
    say('FAIL, cannot run: %s' % reason)
    write_report(report)
    sys.exit(1)


def settings(path):
    text = open(path).read().replace('\\\n', ' ')
    values = {}
    for match in re.finditer(r'^export (\w+) = (.*)$', text, re.M):
        values[match.group(1)] = ' '.join(match.group(2).split())
    return values


# LAYERS OF THE KIT
def layer_stack(tech_lef):
    return re.findall(r'^LAYER (\S+)\s*\n\s*TYPE (\w+)', open(tech_lef).read(), re.M)


def technology(lyt):
    root = ElementTree.parse(lyt).getroot()
    mapping = root.findtext('reader-options/lefdef/layer-map') or ''
    numbers = {}
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping):
        numbers[name.strip()] = (int(layer), int(datatype))
    names = {}
    properties = root.findtext('layer-properties_file')
    if properties:
        lyp = os.path.join(os.path.dirname(os.path.abspath(lyt)), properties)
        for entry in ElementTree.parse(lyp).getroot().iter('properties'):
            source = re.match(r'(\d+)/(\d+)', entry.findtext('source') or '')
            label = re.sub(r'^\s*\d+\s*/\s*\d+\s+', '', entry.findtext('name') or '')
            if source and label:
                names[(int(source.group(1)), int(source.group(2)))] = label
    return numbers, names


def classify(stack, numbers, top_signal):
    ordered = [name for name, kind in stack]
    first_metal = next(i for i, (name, kind) in enumerate(stack) if kind == 'ROUTING')
    if top_signal not in ordered:
        raise ValueError('the top signal layer %s is not in the technology LEF' % top_signal)
    classes = {}
    for position, name in enumerate(ordered[first_metal:], first_metal):
        if name not in numbers:
            continue
        if position == first_metal:
            kind = 'first metal'
        elif position <= ordered.index(top_signal):
            kind = 'signal'
        else:
            kind = 'grid'
        classes[numbers[name][0]] = (name, kind, position)
    return ordered[first_metal], classes


# GDS XOR
def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError('%s has %d top cells' % (path, len(tops)))
    return layout


# Texts are left out, since a label is no mask.
def xor_layers(metal, spare, threads):
    keys = sorted({(info.layer, info.datatype) for layout in (metal, spare)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    processor = db.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    processor.dbu = metal.dbu
    results = {}
    script = []
    for key in keys:
        label = '%d_%d' % key
        for prefix, layout in (('m', metal), ('s', spare)):
            index = layout.find_layer(*key)
            if index is None:
                index = layout.layer(*key)
            processor.input(prefix + label, layout, layout.top_cell().cell_index(), index)
        results[key] = db.Region()
        processor.output('x' + label, results[key])
        script.append('_output(x%s, m%s ^ s%s)' % (label, label, label))
    processor.queue('; '.join(script))
    processor.execute('mask xor')
    differences = {}
    for key, region in results.items():
        if not region.is_empty():
            merged = region.merged()
            first = next(merged.each()).bbox().center()
            differences[key] = (merged.count(), merged.area() * metal.dbu ** 2,
                                (first.x * metal.dbu, first.y * metal.dbu))
    return keys, differences


# SPECIAL NETS
def def_section(text, name, path):
    start = re.search(r'^%s \d+ ;' % name, text, re.M)
    end = re.search(r'^END %s\b' % name, text, re.M)
    if not start or not end:
        raise ValueError('no %s section in %s' % (name, path))
    return text[start.end():end.start()]


# Only order is normalized: the order of the nets, of the connections in a
# net and of the wiring statements in a net. A statement keeps its tokens in
# their order, points and vias included.
def special_nets(path):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    vias = {}
    if re.search(r'^VIAS \d+ ;', text, re.M):
        for match in re.finditer(r'^\s*- (\S+)(.*?);', def_section(text, 'VIAS', path), re.M | re.S):
            vias[match.group(1)] = ' '.join(match.group(2).split())
    nets = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);', def_section(text, 'SPECIALNETS', path), re.M | re.S):
        name, tokens = match.group(1), match.group(2).split()
        connections = collections.Counter()
        properties = collections.Counter()
        wiring = collections.Counter()
        i = 0
        while i < len(tokens) and tokens[i] == '(':
            close = tokens.index(')', i)
            connections[' '.join(tokens[i + 1:close])] += 1
            i = close + 1
        group = None
        statement = []
        while i < len(tokens):
            token = tokens[i]
            after = tokens[i + 1] if i + 1 < len(tokens) else ''
            if token == '+' and after in WIRING + NET_PROPERTIES:
                if statement:
                    wiring[(group, ' '.join(statement))] += 1
                    statement = []
                if after in WIRING:
                    group = after
                    i += 2
                    continue
                group = None
                end = i + 2
                while end < len(tokens) and tokens[end] != '+':
                    end += 1
                properties[' '.join(tokens[i + 1:end])] += 1
                i = end
                continue
            if group is None:
                raise ValueError('special net %s in %s: unparsed token %s' % (name, path, token))
            if token == 'NEW':
                if statement:
                    wiring[(group, ' '.join(statement))] += 1
                statement = []
            else:
                statement.append(token)
            i += 1
        if statement:
            wiring[(group, ' '.join(statement))] += 1
        if name in nets:
            raise ValueError('special net %s is given twice in %s' % (name, path))
        nets[name] = (connections, properties, wiring)
    if not nets:
        raise ValueError('no special nets in %s' % path)
    return units.group(1) if units else None, nets, vias


def compare_special_nets(metal_path, spare_path):
    metal_units, metal, metal_vias = special_nets(metal_path)
    spare_units, spare, spare_vias = special_nets(spare_path)
    faults = []
    if metal_units != spare_units:
        faults.append('DEF units differ (%s in the metal layout, %s in the spare layout)' % (metal_units, spare_units))
    for name in sorted(set(metal) ^ set(spare)):
        faults.append('special net %s is in the %s layout only' % (name, 'metal' if name in metal else 'spare'))
    used_vias = set()
    statements = 0
    for name in sorted(set(metal) & set(spare)):
        for part, label in ((0, 'connections'), (1, 'properties')):
            if metal[name][part] != spare[name][part]:
                faults.append('special net %s differs in its %s' % (name, label))
        statements += sum(spare[name][2].values())
        for wiring in (metal[name][2], spare[name][2]):
            for group, statement in wiring:
                used_vias.update(token for token in statement.split() if token in metal_vias or token in spare_vias)
        only_metal = metal[name][2] - spare[name][2]
        only_spare = spare[name][2] - metal[name][2]
        if only_metal or only_spare:
            layers = collections.Counter(statement.split()[0] for _, statement in only_metal + only_spare)
            faults.append('special net %s differs: %s in the metal layout only, %d in the spare layout only (%s)' % (
                name, plural(sum(only_metal.values()), 'wiring statement'), sum(only_spare.values()),
                ', '.join('%s %d' % item for item in sorted(layers.items()))))
            for side, extra in (('metal', only_metal), ('spare', only_spare)):
                for group, statement in sorted(extra)[:3]:
                    faults.append('  %s only: %s %s' % (side, group, statement))
    for via in sorted(used_vias):
        if metal_vias.get(via) != spare_vias.get(via):
            faults.append('via %s of the special nets is defined differently' % via)
    summary = '%d special nets (%s), %d wiring statements, %d vias' % (
        len(spare), ' '.join(sorted(spare)), statements, len(used_vias))
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description='Masks that a metal layout changes against its spare layout.')
    parser.add_argument('--metal-def', required=True)
    parser.add_argument('--metal-gds', required=True)
    parser.add_argument('--spare-def', required=True)
    parser.add_argument('--spare-gds', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--layer-map', required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument('--flow-config', default='flow/config.mk')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--fail-on-m1', action='store_true', help='fail where the first metal differs too')
    parser.add_argument('--report')
    args = parser.parse_args()
    started = time.time()

    for path in (args.metal_def, args.metal_gds, args.spare_def, args.spare_gds, args.tech_lef,
                 args.layer_map, args.flow_config):
        if not os.path.isfile(path):
            cannot_run('%s is missing' % path, args.report)
    try:
        top_signal = settings(args.flow_config)['MAX_ROUTING_LAYER']
        numbers, names = technology(args.layer_map)
        first_metal, classes = classify(layer_stack(args.tech_lef), numbers, top_signal)
    except (KeyError, ValueError, StopIteration, ElementTree.ParseError) as error:
        cannot_run('layers of the kit unread: %s' % error, args.report)

    # GDS
    try:
        metal = read_gds(args.metal_gds)
        spare = read_gds(args.spare_gds)
    except (RuntimeError, ValueError) as error:
        cannot_run(str(error).splitlines()[0], args.report)
    if abs(metal.dbu - spare.dbu) > 1e-12 or metal.top_cell().name != spare.top_cell().name:
        cannot_run('the GDS files differ in database unit or top cell (%s %g, %s %g)' % (
            metal.top_cell().name, metal.dbu, spare.top_cell().name, spare.dbu), args.report)
    keys, differences = xor_layers(metal, spare, args.threads)
    xor_seconds = time.time() - started

    faults = []
    masks = []
    base = []
    if differences:
        say('%-8s %-8s %-12s %9s %12s  %s' % ('layer', 'gds', 'class', 'polygons', 'area_um2', 'one at (um)'))
    for key in sorted(differences, key=lambda k: (classes.get(k[0], (None, 'base', -1))[2], k)):
        count, area, (x, y) = differences[key]
        lef_name, kind, _ = classes.get(key[0], (None, 'base', -1))
        name = names.get(key) or lef_name or 'not in the layer map'
        layer = lef_name or (name.split()[0] if key in names else '%d/%d' % key)
        say('%-8s %-8s %-12s %9d %12.4f  (%.3f, %.3f)  %s' % (layer, '%d/%d' % key, kind, count, area, x, y, name))
        if kind == 'base':
            base.append(key)
            described = '%s %d/%d' % (name, key[0], key[1]) if key in names else '%d/%d (not in the layer map)' % key
            faults.append('layer %s below %s differs (%s, %.4f um2)' % (
                described, first_metal, plural(count, 'polygon'), area))
        elif kind == 'grid':
            faults.append('layer %s differs above the top signal layer %s, where only the grid is' % (
                lef_name, top_signal))
        elif kind == 'first metal' and args.fail_on_m1:
            faults.append('layer %s differs' % lef_name)
        if layer not in masks:
            masks.append(layer)
    if not differences:
        say('no layer differs')
    if first_metal in masks and not base:
        say('%s differs where no layer below it does, so a V1 pad left its cell pin' % first_metal)

    # SPECIAL NETS
    try:
        net_faults, net_summary = compare_special_nets(args.metal_def, args.spare_def)
    except (ValueError, OSError) as error:
        cannot_run(str(error), args.report)
    for fault in net_faults:
        say(fault)

    listed = ' '.join(masks) or 'none'
    summary = '%d of %d GDS layers differ, masks to remake: %s; special nets %s, %s; %.0f s' % (
        len(differences), len(keys), listed, 'differ' if net_faults else 'identical', net_summary,
        time.time() - started)
    say('XOR of merged shapes in %.0f um tiles on %d threads took %.0f s' % (TILE, args.threads, xor_seconds))
    if faults or net_faults:
        for fault in faults:
            say(fault)
        count = len(faults) + (1 if net_faults else 0)
        say('FAIL, %s, %s' % (plural(count, 'fault'), summary))
        write_report(args.report)
        sys.exit(1)
    say('PASS, %s' % summary)
    write_report(args.report)


if __name__ == '__main__':
    main()
