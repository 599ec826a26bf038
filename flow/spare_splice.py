#!/usr/bin/env python3
import fnmatch
import re
import sys


def net_entries(lines):
    entries = {}
    start = None
    i = 0
    while i < len(lines):
        if re.match(r'^NETS \d+ ;', lines[i]):
            start = i
            break
        i += 1
    if start is None:
        sys.exit('spare-splice: FAIL, no NETS section')
    i = start + 1
    while not lines[i].startswith('END NETS'):
        match = re.match(r'^\s*- (\S+)', lines[i])
        if not match:
            sys.exit('spare-splice: FAIL, unread line %d in NETS: %s' % (i + 1, lines[i].strip()))
        first = i
        while not lines[i].rstrip().endswith(';'):
            i += 1
        entries[match.group(1)] = (first, i)
        i += 1
    return entries


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: spare_splice.py PATCHED_DEF ROUTED_DEF PATTERN|@NAMES OUT_DEF')
    patched_path, routed_path, pattern, out_path = sys.argv[1:]
    patched = open(patched_path).read().split('\n')
    routed = open(routed_path).read().split('\n')
    patched_nets = net_entries(patched)
    routed_nets = net_entries(routed)
    # A list of names in a file takes the place of the pattern.
    if pattern.startswith('@'):
        listed = [line.strip() for line in open(pattern[1:]) if line.strip()]
        missing = [name for name in listed if name not in patched_nets]
        if missing:
            sys.exit('spare-splice: FAIL, %s not in %s' % (' '.join(missing), patched_path))
        ties = sorted(listed)
    else:
        ties = sorted(n for n in patched_nets if fnmatch.fnmatchcase(n, pattern))
    if not ties:
        sys.exit('spare-splice: FAIL, no net matches %s' % pattern)
    replacement = {}
    for name in ties:
        if name not in routed_nets:
            sys.exit('spare-splice: FAIL, net %s is not in %s' % (name, routed_path))
        first, last = routed_nets[name]
        entry = routed[first:last + 1]
        if not any('ROUTED' in line for line in entry):
            sys.exit('spare-splice: FAIL, net %s has no wiring in %s' % (name, routed_path))
        replacement[patched_nets[name][0]] = (patched_nets[name][1], entry)
    out = []
    i = 0
    while i < len(patched):
        if i in replacement:
            last, entry = replacement[i]
            out.extend(entry)
            i = last + 1
        else:
            out.append(patched[i])
            i += 1
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(out))
    print('spare-splice: %d nets spliced into %s' % (len(ties), out_path))


if __name__ == '__main__':
    main()
