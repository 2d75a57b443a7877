# Probe: global-route overflow of a congestion report, summed over 20 um bins.
import collections
import re
import sys

text = open(sys.argv[1]).read()
bins = collections.Counter()
directions = collections.Counter()
pattern = r'violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)'
for match in re.finditer(pattern, text, re.S):
    direction, overflow = match.group(1), int(match.group(2))
    x, y = float(match.group(3)), float(match.group(4))
    bins[(int(x // 20), int(y // 20))] += overflow
    directions[direction] += overflow
print('overflow', dict(directions), 'total', sum(directions.values()))
print('bins of 20 um, rows from the top, columns from x = 0')
for row in range(10, -1, -1):
    print('%3d ' % (row * 20) + ' '.join('%5d' % bins[(column, row)] for column in range(9)))
