"""Writes the routed wire segments of the named nets of a DEF, one per line as
'layer x1 y1 x2 y2' in microns, for scripts/routed_picture.py to draw over
the layout. Vias and single points are left out.

Run as: python3 scripts/def_net_paths.py DEF 'PATTERN' [...] >FILE
(fnmatch patterns on the net name). A DEF without NETS, or patterns that
match no routed net, stop it with exit status 1.
"""
import fnmatch
import re
import sys


def main(path, patterns):
    units = None
    segments = []
    matched = set()
    in_nets = False
    current = None
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                found = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
                if found:
                    units = float(found.group(1))
            if line.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            found = re.match(r'\s*- (\S+)', line)
            if found:
                name = found.group(1)
                current = name if any(fnmatch.fnmatchcase(name, p) for p in patterns) else None
            if current is None:
                continue
            found = re.search(r'(?:ROUTED|NEW) (M\d)(?: TAPER)? (\(.*)$', line)
            if not found:
                continue
            layer, rest = found.groups()
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
            previous = None
            for x, y in points:
                if previous is None:
                    point = (float(x), float(y))
                else:
                    point = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
                    segments.append((layer, previous, point))
                    matched.add(current)
                previous = point
    if units is None or not in_nets:
        sys.exit(f'def_net_paths: {path} has no UNITS or no NETS section')
    if not matched:
        sys.exit(f'def_net_paths: no routed net of {path} matches {patterns}')
    for layer, (x1, y1), (x2, y2) in segments:
        print(f'{layer} {x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f}')
    print(f'{len(segments)} segments of {len(matched)} nets', file=sys.stderr)


if __name__ == '__main__':
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
