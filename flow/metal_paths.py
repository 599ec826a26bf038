#!/usr/bin/env python3
import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser(description='Before and after of the paths through the changed nets')
    parser.add_argument('folder')
    parser.add_argument('grade')
    args = parser.parse_args()
    rows = {}
    files = sorted(glob.glob(os.path.join(args.folder, '*.tsv')))
    if len(files) != 8:
        sys.exit('metal-paths: FAIL, %d of 8 path tables in %s' % (len(files), args.folder))
    for path in files:
        log = path[:-len('.tsv')] + '.log'
        finished = os.path.exists(log) and any('points of the change written' in line for line in open(log))
        if not finished:
            sys.exit('metal-paths: FAIL, the session of %s did not finish, see %s' % (path, log))
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('metal-paths: FAIL, %s:%d: unparsed row' % (path, number))
            label, point, delay, slack, start, end = fields
            run, mode, corner = label.split()
            rows.setdefault((point, mode, corner), {})[run] = (slack, start, end)
    print('metal-paths: %s MHz, worst path through each changed net or cut pin (ps)' % args.grade)
    print('metal-paths: point\tmode\tcheck\tbefore\tafter\tchange\tstartpoint\tendpoint')
    for (point, mode, corner), runs in sorted(rows.items()):
        check = 'setup SS' if corner == 'SS' else 'hold FF'
        before = runs.get('before', ('absent', '-', '-'))
        after = runs.get('after', ('absent', '-', '-'))
        try:
            change = '%+.1f' % (float(after[0]) - float(before[0]))
        except ValueError:
            change = '-'
        start, end = after[1:] if after[0] != 'absent' else before[1:]
        print('metal-paths: %s\t%s\t%s\t%s\t%s\t%s\t%s\t%s' % (point, mode, check, before[0], after[0], change, start, end))


if __name__ == '__main__':
    main()
