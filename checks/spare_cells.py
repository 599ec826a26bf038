#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SPARE_NAME = re.compile(r'^spare_([fc])(\d+)_([a-z]+)(\d+)$')


def settings(path):
    text = open(path).read().replace('\\\n', ' ')
    values = {}
    for match in re.finditer(r'^export (\w+) = (.*)$', text, re.M):
        values[match.group(1)] = ' '.join(match.group(2).split())
    return values


def lef_cells(paths):
    """Master -> (width, height, {pin: direction})."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.M | re.S):
            body = match.group(2)
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            pins = {}
            for pin in re.finditer(r'^\s*PIN (\S+)(.*?)^\s*END \1', body, re.M | re.S):
                direction = re.search(r'DIRECTION (\w+)', pin.group(2))
                use = re.search(r'USE (\w+)', pin.group(2))
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else 'INPUT'
            cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def section(text, name):
    start = re.search(r'^%s \d+ ;' % name, text, re.M)
    end = re.search(r'^END %s' % name, text, re.M)
    if not start or not end:
        raise SystemExit('spare-check: FAIL, cannot run: no %s section in the DEF' % name)
    return text[start.end():end.start()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', section(text, 'COMPONENTS'), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', rest)
        if not place:
            raise SystemExit('spare-check: FAIL, cannot run: component %s is not placed' % name)
        components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units)
    nets = {}
    routed = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);', section(text, 'NETS'), re.M | re.S):
        name, body = match.groups()
        head = body.split('+')[0]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', head)
        routed[name] = 'ROUTED' in body
    return components, nets, routed


def read_netlist(path):
    """Instance -> (master, {pin: net}) of the spares, and net -> [(inst, pin)]."""
    text = open(path).read()
    instances = {}
    loads = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        name = name.strip().lstrip('\\')
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


def plain(name):
    return name.replace('\\', '')


def read_used(path):
    """Spare -> {cluster, master, pins: {pin: net}} of the fix's list of used spares."""
    header = ['# spare', 'cluster', 'master', 'pin', 'net']
    lines = open(path).read().splitlines()
    if not lines or lines[0].split('\t') != header:
        raise SystemExit('spare-check: FAIL, cannot run: %s does not begin with the header %s' % (path, '\\t'.join(header)))
    used = {}
    faults = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split('\t')
        if len(fields) != 5 or not all(field.strip() for field in fields):
            raise SystemExit('spare-check: FAIL, cannot run: %s line %d is not spare, cluster, master, pin and net' % (path, number))
        spare, cluster, master, pin, net = (field.strip() for field in fields)
        entry = used.setdefault(spare, {'cluster': cluster, 'master': master, 'pins': {}})
        if (cluster, master) != (entry['cluster'], entry['master']):
            faults.append('used list line %d gives %s another cluster or master' % (number, spare))
        if pin in entry['pins']:
            faults.append('used list line %d lists %s/%s again' % (number, spare, pin))
        entry['pins'][pin] = net
    if not used:
        raise SystemExit('spare-check: FAIL, cannot run: %s lists no spare' % path)
    return used, faults


def channels_of(macros, channel_max):
    gaps = []
    for ax0, ay0, ax1, ay1 in macros:
        for bx0, by0, bx1, by1 in macros:
            gap = bx0 - ax1
            y0, y1 = max(ay0, by0), min(ay1, by1)
            if 1.0 < gap <= channel_max and y1 > y0:
                gaps.append([ax1, y0, bx0, y1])
    gaps.sort()
    channels = []
    for gap in gaps:
        for channel in channels:
            if abs(channel[0] - gap[0]) < 1e-6 and abs(channel[2] - gap[2]) < 1e-6 \
                    and gap[1] <= channel[3] + 1.0 and gap[3] >= channel[1] - 1.0:
                channel[1] = min(channel[1], gap[1])
                channel[3] = max(channel[3], gap[3])
                break
        else:
            channels.append(gap)
    return sorted(channels)


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef-dir', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--flow-config', default='flow/config.mk')
    parser.add_argument('--placed', action='store_true',
                        help='a placed design before routing: tie nets need no wiring yet')
    parser.add_argument('--counts', nargs=2, type=int, metavar=('FULL', 'CHANNEL'),
                        help='clusters the layout must hold; without it only gaps in the numbering count')
    parser.add_argument('--used', help="a fix's list of used spares, one row a connected pin: spare, cluster, master, pin, net")
    args = parser.parse_args()

    for path in (args.def_path, args.netlist, args.settings, args.flow_config) + ((args.used,) if args.used else ()):
        if not os.path.isfile(path):
            raise SystemExit('spare-check: FAIL, cannot run: %s is missing' % path)
    spare = settings(args.settings)
    flow = settings(args.flow_config)
    try:
        reach = float(spare['SPARE_REACH'])
        channel_max = float(spare['SPARE_CHANNEL_MAX'])
        pitch = float(spare['SPARE_CHANNEL_PITCH'])
        margin = float(spare['SPARE_SITE_MARGIN'])
        half_height = float(spare['SPARE_SITE_HALF_HEIGHT'])
        content = {'f': [e.split(':') for e in spare['SPARE_FULL'].split()],
                   'c': [e.split(':') for e in spare['SPARE_CHANNEL'].split()]}
        halo_x, halo_y = (float(v) for v in flow['MACRO_PLACE_HALO'].split())
    except (KeyError, ValueError) as error:
        raise SystemExit('spare-check: FAIL, cannot run: setting %s is missing or unread' % error)

    lefs = glob.glob(os.path.join(args.lef_dir, 'asap7sc7p5t_28_*_1x_*.lef')) + \
        glob.glob(os.path.join(args.lef_dir, 'fakeram*.lef'))
    cells = lef_cells(lefs)
    components, def_nets, routed = read_def(args.def_path)
    instances, loads = read_netlist(args.netlist)
    faults = []
    used = {}
    if args.used:
        used, faults = read_used(args.used)
    def_pins = {plain(net): set(pins) for net, pins in def_nets.items()}

    # Macros, halos, channels and their sites.
    macros = []
    for name, (master, x, y) in components.items():
        if master.startswith('fakeram'):
            if master not in cells:
                raise SystemExit('spare-check: FAIL, cannot run: no LEF for %s' % master)
            width, height, _ = cells[master]
            macros.append((x, y, x + width, y + height))
    if not macros:
        raise SystemExit('spare-check: FAIL, cannot run: no macros in the DEF')
    halos = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for x0, y0, x1, y1 in macros]
    channels = channels_of(macros, channel_max)
    sites = []
    for index, (x0, y0, x1, y1) in enumerate(channels):
        count = max(1, int(round((y1 - y0) / pitch)))
        for i in range(count):
            yc = y0 + (i + 0.5) * (y1 - y0) / count
            sites.append((index, (x0 + margin, yc - half_height, x1 - margin, yc + half_height)))

    def channel_of(x, y):
        for index, box in enumerate(channels):
            if inside(x, y, box):
                return index
        return -1

    # Spares by cluster.
    clusters = {}
    for name, (master, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if name.startswith('spare_') and not match:
            faults.append('%s does not follow spare_<cluster>_<kind><n>' % name)
            continue
        if match:
            kind, number, role, _ = match.groups()
            clusters.setdefault((kind, int(number)), []).append((name, master, x, y, role))
    spare_names = {c[0] for members in clusters.values() for c in members}
    netlist_spares = {n for n in instances if SPARE_NAME.match(n)}
    for name in sorted(spare_names ^ netlist_spares):
        faults.append('%s is in the %s only' % (name, 'DEF' if name in spare_names else 'netlist'))
    for name, entry in sorted(used.items()):
        match = SPARE_NAME.match(name)
        if name not in netlist_spares or not match:
            faults.append('used spare %s is not a spare of the netlist' % name)
            continue
        kind, number = match.group(1), int(match.group(2))
        label = '%s%s' % (kind, ('%02d' if kind == 'f' else '%d') % number)
        if entry['cluster'] != label:
            faults.append('used spare %s is listed in cluster %s, not %s' % (name, entry['cluster'], label))
        if entry['master'] != instances[name][0]:
            faults.append('used spare %s is listed as %s, the netlist has %s' % (name, entry['master'], instances[name][0]))
        if match.group(3) == 'tie':
            faults.append('tie cell %s is listed as a used spare' % name)

    for kind in 'fc':
        numbers = sorted(n for k, n in clusters if k == kind)
        wanted = None
        if args.counts:
            wanted = args.counts[0] if kind == 'f' else args.counts[1]
        top = max(numbers + [wanted or 0])
        for n in range(1, top + 1):
            if n not in numbers:
                faults.append('cluster %s%s is missing' % (kind, ('%02d' if kind == 'f' else '%d') % n))
        if wanted is not None and len(numbers) > wanted:
            faults.append('%d %s clusters, %d expected' % (len(numbers), 'full' if kind == 'f' else 'channel', wanted))

    centres = {'f': [], 'c': []}
    for (kind, number), members in sorted(clusters.items()):
        label = '%s%s' % (kind, ('%02d' if kind == 'f' else '%d') % number)
        expected = sorted((base, role) for base, role in content[kind])
        found = sorted((master.split('_ASAP7')[0], role) for _, master, _, _, role in members)
        if found != expected:
            faults.append('cluster %s holds %s, not %s' % (label, ' '.join(b for b, _ in found),
                                                            ' '.join(b for b, _ in expected)))
        tie_net = 'spare_%s_tie' % label
        xs = ys = 0.0
        for name, master, x, y, role in members:
            if master not in cells:
                faults.append('%s: no LEF for %s' % (name, master))
                continue
            width, height, pins = cells[master]
            xs += x + width / 2
            ys += y + height / 2
            vt = master.rsplit('_', 1)[-1]
            if vt == 'SL':
                faults.append('%s is SLVT (%s)' % (name, master))
            if role == 'flop' and vt != 'L':
                faults.append('spare flop %s is not LVT (%s)' % (name, master))
            for box in halos:
                if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                    faults.append('%s stands in a macro halo at (%.3f, %.3f)' % (name, x, y))
                    break
            # Connections, from the netlist.
            if name not in instances:
                continue
            _, connections = instances[name]
            listed = used.get(name, {}).get('pins', {})
            for pin in sorted(set(listed) - set(pins)):
                faults.append('used spare %s has no pin %s' % (name, pin))
            for pin, direction in sorted(pins.items()):
                net = connections.get(pin, '')
                if pin in listed:
                    # A used pin, from the netlist and from the DEF's nets.
                    if plain(net) != plain(listed[pin]):
                        faults.append('used spare %s/%s is on %s, not on %s as listed' % (
                            name, pin, net or 'nothing', listed[pin]))
                    elif plain(listed[pin]) == tie_net:
                        faults.append('used spare %s/%s is listed on its tie net' % (name, pin))
                    if (name, pin) not in def_pins.get(plain(listed[pin]), ()):
                        faults.append('used spare %s/%s is not on %s in the DEF' % (name, pin, listed[pin]))
                    if plain(listed[pin]) != tie_net and (name, pin) in def_pins.get(tie_net, ()):
                        faults.append('used spare %s/%s is still on %s in the DEF' % (name, pin, tie_net))
                elif role == 'tie' and direction == 'OUTPUT':
                    if net != tie_net:
                        faults.append('tie cell %s drives %s, not %s' % (name, net or 'nothing', tie_net))
                elif direction == 'INPUT':
                    if net != tie_net:
                        what = 'clocked by' if role == 'flop' and pin == 'CLK' else 'not tied, on'
                        faults.append('spare input %s/%s is %s %s' % (name, pin, what, net or 'nothing'))
                elif net and [load for load in loads.get(net, []) if load != (name, pin)]:
                    faults.append('spare output %s/%s drives %s' % (name, pin, net))
        n = len(members)
        centre = (xs / n, ys / n)
        if kind == 'f':
            if channel_of(*centre) >= 0:
                faults.append('full cluster %s stands in a channel' % label)
            centres['f'].append(centre)
        else:
            home = [i for i, (index, box) in enumerate(sites)
                    if all(inside(x + cells[m][0] / 2, y + cells[m][1] / 2, box)
                           for _, m, x, y, _ in members if m in cells)]
            if not home:
                faults.append('channel cluster %s is not within one named site' % label)
            centres['c'].append((centre, channel_of(*centre), home))
        # The tie net, from the DEF: driven by the tie cell and routed.
        if tie_net not in def_nets:
            faults.append('tie net %s is not in the DEF' % tie_net)
        elif not routed[tie_net] and not args.placed:
            faults.append('tie net %s has no wiring in the DEF' % tie_net)
        for inst, pin in def_nets.get(tie_net, []):
            if not inst.startswith('spare_%s_' % label):
                faults.append('tie net %s reaches %s/%s outside its cluster' % (tie_net, inst, pin))
    for (kind, number), members in clusters.items():
        for name, master, x, y, role in members:
            if master in cells and channel_of(x + cells[master][0] / 2, y + cells[master][1] / 2) >= 0 \
                    and kind == 'f':
                faults.append('%s of a full cluster stands in a channel' % name)
    for i, (index, box) in enumerate(sites):
        if not any(i in home for _, _, home in centres['c']):
            faults.append('channel site %d (channel %d, y %.1f to %.1f) holds no cluster' % (i + 1, index, box[1], box[3]))

    # Reach.
    worst = {'open': (0.0, ''), 'channel': (0.0, '')}
    logic = 0
    for name, (master, x, y) in components.items():
        if name in spare_names or master.startswith(('FILLER', 'DECAP', 'TAPCELL', 'fakeram')):
            continue
        if master not in cells:
            faults.append('%s: no LEF for %s' % (name, master))
            continue
        logic += 1
        width, height, _ = cells[master]
        cx, cy = x + width / 2, y + height / 2
        channel = channel_of(cx, cy)
        if channel < 0:
            options = centres['f']
            key = 'open'
        else:
            options = [c for c, home, _ in centres['c'] if home == channel]
            key = 'channel'
        if not options:
            faults.append('%s in %s has no cluster to reach' % (name, key))
            continue
        distance = min(abs(cx - px) + abs(cy - py) for px, py in options)
        if distance > worst[key][0]:
            worst[key] = (distance, name)
        if distance > reach:
            faults.append('%s at (%.2f, %.2f) is %.2f um from the nearest %s cluster' % (
                name, cx, cy, distance, 'full' if key == 'open' else 'channel'))
    if logic == 0:
        faults.append('no logic cells in the DEF')

    # Spares left in each cluster drawn on.
    drawn = sorted({(SPARE_NAME.match(name).group(1), int(SPARE_NAME.match(name).group(2)))
                    for name in used if SPARE_NAME.match(name)})
    for kind, number in drawn:
        members = clusters.get((kind, number), [])
        label = '%s%s' % (kind, ('%02d' if kind == 'f' else '%d') % number)
        taken = ['%s (%s)' % (name.split('_', 2)[2], ' '.join(sorted(used[name]['pins'])))
                 for name, _, _, _, _ in sorted(members) if name in used]
        left = [name.split('_', 2)[2] for name, _, _, _, role in sorted(members) if name not in used and role != 'tie']
        print('spare-check: cluster %s: used %s; left %s' % (label, ', '.join(taken), ' '.join(left) or 'none'))

    spares = len(spare_names)
    summary = '%d clusters (%d full, %d channel), %d spare cells, %d logic cells; farthest open logic cell %.2f um ' \
              'from a full cluster, channel logic %.2f um from a channel cluster (limit %.1f um); %d channel sites' % (
                  len(clusters), len(centres['f']), len(centres['c']), spares, logic,
                  worst['open'][0], worst['channel'][0], reach, len(sites))
    if args.used:
        summary += '; used spares: %d in %d clusters' % (len(used), len(drawn))
    if faults:
        for fault in faults[:12]:
            print('spare-check: %s' % fault)
        if len(faults) > 12:
            print('spare-check: %d more faults' % (len(faults) - 12))
        print('spare-check: FAIL, %d faults, %s' % (len(faults), summary))
        sys.exit(1)
    print('spare-check: PASS, %s' % summary)


if __name__ == '__main__':
    main()
