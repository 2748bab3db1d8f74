#!/usr/bin/env python3
"""Summary of the dX period run (make dx-period).

Reads the PERIOD lines of one run's log or of periods.txt and prints, for
each lane count:
- the periods of 32-row tiles without and with both side halos, widths 1 to
  12, with the issue count in brackets, as in Leven-DWB specification,
  section Input-gradient tiles (dX)
- for each halo set, the narrowest width from which every wider tile up to
  16 columns runs at issue count + 37
- the most that top and bottom halo rows add, whether each tile with one
  side halo lies between the two columns, and the largest difference
  between consecutive periods of one shape

Input lines: PERIOD lanes L tile HxW halos TBLR issue N periods P1 P2 ...
A line that starts with PERIOD and does not parse is an error, and so is
an input without any period.
"""
import re
import sys

LINE = re.compile(r'^PERIOD lanes (\d+) tile (\d+)x(\d+) halos ([01]{4}) issue (\d+) periods((?: \d+)+)\s*$')
KERNEL_GAP = 37


def read(paths):
    runs = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith('PERIOD'):
                    continue
                match = LINE.match(line)
                if not match:
                    sys.exit(f'{path}:{number}: unparsed line: {line.rstrip()}')
                lanes, height, width, halos, issue, periods = match.groups()
                periods = [int(p) for p in periods.split()]
                key = (int(height), int(width), halos)
                shapes = runs.setdefault(int(lanes), {})
                if key in shapes and shapes[key] != (int(issue), periods):
                    sys.exit(f'{path}:{number}: lanes {lanes} tile {height}x{width} halos {halos} '
                             'differs from an earlier line')
                shapes[key] = (int(issue), periods)
    if not runs:
        sys.exit('no PERIOD line in ' + ' '.join(paths))
    return runs


def summary(lanes, shapes):
    print(f'== {lanes} lanes')
    print('columns  no side halo      both side halos')
    for width in range(1, 13):
        cells = []
        for halos in ('0000', '0011'):
            issue, periods = shapes[(32, width, halos)]
            period = max(periods)
            cells.append('issue + 37' if min(periods) == period == issue + KERNEL_GAP
                         else f'{period} ({issue})' if min(periods) == period
                         else f'{min(periods)}-{period} ({issue})')
        print(f'{width:7d}  {cells[0]:16s}  {cells[1]}')

    widths = sorted({w for (h, w, _) in shapes if h == 32})
    for halos in sorted({hs for (_, _, hs) in shapes}):
        late = [w for w in widths if (32, w, halos) in shapes
                and max(shapes[(32, w, halos)][1]) != shapes[(32, w, halos)][0] + KERNEL_GAP]
        start = max(late) + 1 if late else 1
        print(f'halos {halos} (TBLR): issue + 37 from {start} columns')

    added = 0
    spread = 0
    outside = []
    for (height, width, halos), (issue, periods) in shapes.items():
        spread = max(spread, max(periods) - min(periods))
        if height != 32 or width > 16:
            continue
        if halos[:2] != '00':
            base = shapes[(32, width, '00' + halos[2:])]
            added = max(added, max(periods) - min(base[1]))
        elif halos in ('0010', '0001'):
            low = min(shapes[(32, width, '0000')][1])
            high = max(shapes[(32, width, '0011')][1])
            if not low <= min(periods) <= max(periods) <= high:
                outside.append(f'{width} columns, halos {halos}')
    print(f'top and bottom halo rows add at most {added} cycles')
    print('one side halo: ' + ('between the two columns at every width' if not outside
                               else 'outside the two columns at ' + ', '.join(outside)))
    print(f'consecutive periods of one shape differ by at most {spread} cycles')
    for (height, width, halos), (issue, periods) in sorted(shapes.items()):
        if height != 32 or width in (30, 32):
            print(f'{height}x{width} halos {halos}: {" ".join(map(str, periods))} (issue {issue})')


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: period_table.py LOG_OR_PERIODS_TXT ...')
    runs = read(sys.argv[1:])
    for lanes in sorted(runs, reverse=True):
        summary(lanes, runs[lanes])


if __name__ == '__main__':
    main()
