#!/usr/bin/env python3
"""Circles round the spare groups of a routed DEF, as ImageMagick draw commands for a picture of
the whole die at the given width."""

import argparse
import re
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--width', type=int, required=True)
    parser.add_argument('--radius', type=float, default=30.0, help='circle radius, um')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    scale = arguments.width / ((die[2] - die[0]) / units)
    height = round((die[3] - die[1]) / units * scale)
    groups = defaultdict(list)
    pattern = re.compile(r'^\s*-\s+spare_(g\d+)_\S+\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M)
    for group, x, y in pattern.findall(text):
        groups[group].append((int(x) / units, int(y) / units))
    if not groups:
        raise SystemExit(f'spare_marks: no spare cell in {arguments.def_file}')
    with open(arguments.output, 'w') as stream:
        for group, points in sorted(groups.items()):
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            column = x * scale
            row = height - y * scale
            stream.write(f'circle {column:.1f},{row:.1f} {column + arguments.radius * scale:.1f},{row:.1f}\n')
    print(f'spare_marks: {len(groups)} groups, {sum(len(points) for points in groups.values())} cells')


if __name__ == '__main__':
    main()
