"""Probe: M6 wires that cross a vertical line of a routed DEF, and placed registers by x region.

    python3 scripts/probes/def_crossings.py l1d_store.def

prints, for each entry RAM lane's height in the west column, how many M6 wires cross x = 54 um and how
many of them are entry RAM read data; for the nets that cross lane 3, whether their pins lie west of the
columns, east of them or both; and how many byte-mask, line-address and ingest registers stand in each
x region.
The lane spans and region edges are those of layout_sixth's column floorplan.
"""
import collections
import re
import sys

CROSS_X = 54.0
LANES = {'lane 0': (134.0, 162.0), 'lane 1': (105.9, 134.0), 'lane 2': (77.9, 105.9),
         'lane 3': (49.9, 77.9)}
REGIONS = [('west', 49.0), ('columns', 66.5), ('drain gap', 77.0), ('east', 1e9)]
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.S)


def region(x):
    for name, edge in REGIONS:
        if x < edge:
            return name
    return REGIONS[-1][0]


def read(path):
    units = None
    components = {}
    pins = collections.defaultdict(list)
    crossings = collections.defaultdict(list)
    section = None
    net = None
    pending = ''
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END NETS'):
                break
            if section == 'components':
                pending += line
                if line.rstrip().endswith(';'):
                    match = COMPONENT.search(pending)
                    pending = ''
                    if match:
                        components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                      int(match.group(4)) / units)
            elif section == 'nets':
                text = line.strip()
                if text.startswith('- '):
                    net = text.split()[1]
                if net is None:
                    continue
                if 'ROUTED' not in text and 'NEW' not in text:
                    pins[net] += re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text)
                    continue
                if 'M6' not in text.split():
                    continue
                points = POINT.findall(text)
                if len(points) < 2 or '*' in points[0]:
                    continue
                (xa, ya), (xb, yb) = points[0], points[1]
                xa, ya = int(xa), int(ya)
                xb = xa if xb == '*' else int(xb)
                yb = ya if yb == '*' else int(yb)
                if units is None:
                    sys.exit('def_crossings: no UNITS line before the nets')
                if ya == yb and min(xa, xb) < CROSS_X * units < max(xa, xb):
                    crossings[net].append(ya / units)
    if units is None or not components or not pins:
        sys.exit('def_crossings: no units, components or nets read from ' + path)
    return components, pins, crossings


def main():
    components, pins, crossings = read(sys.argv[1])
    print('M6 wires crossing x = %.1f um' % CROSS_X)
    for lane, (low, high) in LANES.items():
        nets = [net for net, ys in crossings.items() for y in ys if low <= y < high]
        read_data = [net for net in nets if '.read_data' in net]
        print('  %-7s %4d wires, %3d entry RAM read data' % (lane, len(nets), len(read_data)))
    sides = collections.Counter()
    with_mask = 0
    low, high = LANES['lane 3']
    for net, ys in crossings.items():
        if not any(low <= y < high for y in ys):
            continue
        names = [name for name, _ in pins[net] if name in components]
        places = [components[name][1] for name in names]
        both = any(x < 49.0 for x in places) and any(x > 66.5 for x in places)
        sides[(any(x < 49.0 for x in places), any(x > 66.5 for x in places))] += 1
        if both and any(name.startswith('entry_mask') for name in names):
            with_mask += 1
    print('nets over lane 3 with pins west and east: %d (%d of them with a byte-mask register pin),'
          ' west only: %d, east only: %d, neither: %d'
          % (sides[(True, True)], with_mask, sides[(True, False)], sides[(False, True)],
             sides[(False, False)]))
    counts = collections.Counter()
    for name, (_, x, _) in components.items():
        base = re.sub(r'[\[.$\\].*', '', name)
        if base in ('entry_mask', 'entry_line', 'u_ingest'):
            counts[(base, region(x))] += 1
    for base in ('entry_mask', 'entry_line', 'u_ingest'):
        total = sum(counts[(base, name)] for name, _ in REGIONS)
        print("%-10s %5d  " % (base, total) + '  '.join('%s %d' % (name, counts[(base, name)])
                                                        for name, _ in REGIONS))


if __name__ == '__main__':
    main()
