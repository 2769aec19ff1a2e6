#!/usr/bin/env python3
"""Router violations by type, layer and tile, read from a detailed-route report
(5_2_route_drc.rpt or an iteration's 5_2_route_drc.rpt-N.rpt).

usage: drc_tiles.py REPORT [TILE_X_UM TILE_Y_UM] [TILES]
Every violation must have a bbox line; a report with none, or a violation without one, fails.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    tile_x = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    tile_y = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
    shown = int(sys.argv[4]) if len(sys.argv) > 4 else 12
    tiles, types, layers = collections.Counter(), collections.Counter(), collections.Counter()
    kind, open_kinds, count = None, 0, 0
    with open(path) as report:
        for line in report:
            match = re.match(r'violation type: (.*)', line)
            if match:
                if kind is not None:
                    sys.exit(f'{path}: violation "{kind}" without a bbox')
                kind = match.group(1).strip()
                continue
            match = re.search(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)', line)
            if match:
                if kind is None:
                    sys.exit(f'{path}: bbox without a violation type')
                x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                tiles[(int(x // tile_x) * tile_x, int(y // tile_y) * tile_y)] += 1
                types[kind] += 1
                layers[match.group(5)] += 1
                count += 1
                kind = None
    if kind is not None:
        sys.exit(f'{path}: violation "{kind}" without a bbox')
    print(f'violations {count}')
    if not count:
        return
    print('types ' + ', '.join(f'{k} {v}' for k, v in types.most_common()))
    print('layers ' + ', '.join(f'{k} {v}' for k, v in layers.most_common()))
    for (x, y), n in tiles.most_common(shown):
        print(f'x {x:6.1f} to {x + tile_x:6.1f} um, y {y:6.1f} to {y + tile_y:6.1f} um: {n}')


if __name__ == '__main__':
    main()
