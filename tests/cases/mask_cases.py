#!/usr/bin/env python3
import argparse
import os
import re
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def gds_layer(lyt, name):
    mapping = ElementTree.parse(lyt).getroot().findtext('reader-options/lefdef/layer-map') or ''
    for layer_name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping):
        if layer_name.strip() == name:
            return int(layer), int(datatype)
    raise SystemExit('mask cases: no GDS layer for %s in %s' % (name, lyt))


# MOVED SPARE
def move_spare(def_text, layout, units, site):
    name = sorted(set(re.findall(r'^\s*- (spare_f\d+_nand0) ', def_text, re.M)))[0]
    pattern = r'^(\s*- %s \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))' % name
    moved, count = re.subn(pattern, lambda m: '%s%d%s' % (m.group(1), int(m.group(2)) + site, m.group(3)),
                           def_text, count=1, flags=re.M)
    assert count == 1, 'no placed %s in the DEF' % name
    top = layout.top_cell()
    instances = [inst for inst in top.each_inst() if inst.property(1) == name]
    assert len(instances) == 1, '%d GDS instances named %s' % (len(instances), name)
    instances[0].dcplx_trans = db.DCplxTrans(site / units, 0) * instances[0].dcplx_trans
    return '%s moved %.3f um in x' % (name, site / units), moved


# REMOVED STRAP
def remove_strap(def_text, layout, units, layer):
    start = re.search(r'^SPECIALNETS \d+ ;', def_text, re.M).end()
    end = re.search(r'^END SPECIALNETS', def_text, re.M).start()
    strap = re.compile(r'^\s*NEW M8 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\n', re.M)
    match = strap.search(def_text, start, end)
    assert match, 'no M8 strap in the special nets'
    width, x0, y0 = (int(v) for v in match.group(1, 2, 3))
    x1 = x0 if match.group(4) == '*' else int(match.group(4))
    y1 = y0 if match.group(5) == '*' else int(match.group(5))
    centre = db.DBox(min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units)
    across = width / units
    top = layout.top_cell()
    index = layout.find_layer(*layer)
    matches = []
    for shape in top.shapes(index).each():
        box = shape.dbbox()
        size = box.height() if centre.height() == 0 else box.width()
        if box.contains(centre.p1) and box.contains(centre.p2) and abs(size - across) < 1e-6:
            matches.append(shape)
    assert len(matches) == 1, '%d GDS shapes match the strap at %s' % (len(matches), centre)
    top.shapes(index).erase(matches[0])
    return 'M8 strap %s' % centre, def_text[:match.start()] + def_text[match.end():]


def main():
    parser = argparse.ArgumentParser(description='Bad inputs of the mask check, written from a good layout.')
    parser.add_argument('def_path')
    parser.add_argument('gds_path')
    parser.add_argument('lyt')
    parser.add_argument('out_dir')
    args = parser.parse_args()
    def_text = open(args.def_path).read()
    units = float(re.search(r'^UNITS DISTANCE MICRONS (\d+)', def_text, re.M).group(1))
    site = int(re.search(r'^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) 0', def_text, re.M).group(1))
    cases = {}
    for name, change in (('moved_spare', lambda text, layout: move_spare(text, layout, units, site)),
                         ('strap_removed', lambda text, layout: remove_strap(text, layout, units,
                                                                             gds_layer(args.lyt, 'M8')))):
        layout = db.Layout()
        layout.read(args.gds_path)
        what, case_def = change(def_text, layout)
        folder = os.path.join(args.out_dir, name)
        os.makedirs(folder, exist_ok=True)
        open(os.path.join(folder, 'final.def'), 'w').write(case_def)
        layout.write(os.path.join(folder, 'final.gds'))
        cases[name] = what
    print('mask cases: %s written to %s' % (
        ', '.join('%s (%s)' % item for item in cases.items()), args.out_dir))


if __name__ == '__main__':
    main()
