#!/usr/bin/env python3
import glob
import os
import re
import sys

SCALE = 4.0
BIN = 2.0


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: spare_map.py DEF LEF_DIR OUT_SVG')
    def_path, lef_dir, out_path = sys.argv[1:4]
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, 'asap7sc7p5t_28_*_1x_*.lef')) + glob.glob(os.path.join(lef_dir, 'fakeram*.lef')):
        for match in re.finditer(r'^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)', open(path).read(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    text = open(def_path).read()
    die = [int(v) / 1000.0 for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    width, height = die[2], die[3]
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    macros, bins, clusters = [], {}, {}
    for match in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)', components):
        name, master, x, y = match.groups()
        x, y = int(x) / 1000.0, int(y) / 1000.0
        w, h = sizes.get(master, (0.0, 0.27))
        if master.startswith('fakeram'):
            macros.append((x, y, w, h))
            continue
        if master.startswith(('FILLER', 'DECAP', 'TAPCELL')):
            continue
        spare = re.match(r'spare_([fc]\d+)_([a-z]+)\d+$', name)
        if spare:
            entry = clusters.setdefault(spare.group(1), [0.0, 0.0, 0, 'R'])
            entry[0] += x + w / 2
            entry[1] += y + h / 2
            entry[2] += 1
            if spare.group(2) != 'flop' and master.endswith('_L'):
                entry[3] = 'L'
            continue
        key = (int((x + w / 2) / BIN), int((y + h / 2) / BIN))
        bins[key] = bins.get(key, 0.0) + w * h

    def px(x, y):
        return x * SCALE, (height - y) * SCALE

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (width * SCALE, height * SCALE),
           '<rect width="100%" height="100%" fill="white"/>']
    for (bx, by), area in bins.items():
        share = min(1.0, area / (BIN * BIN))
        x, y = px(bx * BIN, (by + 1) * BIN)
        shade = int(255 - 160 * share)
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="rgb(%d,%d,%d)"/>' % (
            x, y, BIN * SCALE, BIN * SCALE, shade, 255, shade))
    for x, y, w, h in macros:
        left, top = px(x, y + h)
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#b0b0b0" stroke="black"/>' % (
            left, top, w * SCALE, h * SCALE))
    for label, (sx, sy, count, vt) in sorted(clusters.items()):
        cx, cy = px(sx / count, sy / count)
        colour = '#d00000' if vt == 'L' else '#0030d0'
        if label.startswith('f'):
            r = 20.0 * SCALE
            out.append('<polygon points="%.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f" fill="none" stroke="%s" '
                       'stroke-opacity="0.15"/>' % (cx - r, cy, cx, cy - r, cx + r, cy, cx, cy + r, colour))
        else:
            out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="none" stroke="%s" '
                       'stroke-dasharray="4,3"/>' % (cx - 6 * SCALE, cy - 4 * SCALE, 12 * SCALE, 8 * SCALE, colour))
        out.append('<circle cx="%.1f" cy="%.1f" r="5" fill="%s"/>' % (cx, cy, colour))
        out.append('<text x="%.1f" y="%.1f" font-size="11" font-family="DejaVu Sans">%s</text>' % (cx + 6, cy - 4, label))
    out.append('<rect width="100%" height="100%" fill="none" stroke="black"/>')
    out.append('</svg>')
    open(out_path, 'w').write('\n'.join(out))
    print('spare-map: %d clusters, %d macros drawn into %s' % (len(clusters), len(macros), out_path))


if __name__ == '__main__':
    main()
