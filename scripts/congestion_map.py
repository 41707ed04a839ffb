#!/usr/bin/env python3
"""Congestion map

congestion_map.py DEF REPORT PNG draws the die, its macros and every gcell
that the global router's congestion report lists, coloured by how far its
usage runs over the capacity that the report gives: yellow up to 10%,
orange up to 30%, red up to 50% and magenta above.
"""
import re
import struct
import sys
import zlib

SCALE = 4          # pixels per um


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    die = [int(v) / units for v in re.search(r'^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text, re.M).groups()]
    macros = []
    for name, x, y in re.findall(r'^\s+- (\S+) fakeregfile_64x64 \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)', text, re.M):
        macros.append((int(x) / units, int(y) / units, int(x) / units + 8.36, int(y) / units + 28.0))
    if not macros:
        sys.exit(f'congestion map: no macros found in {path}')
    return die, macros


def read_report(path):
    cells = []
    capacity = usage = None
    for line in open(path):
        match = re.search(r'capacity:(\d+) usage:(\d+)', line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            continue
        match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if match:
            if capacity is None:
                sys.exit(f'congestion map: a box without capacity in {path}')
            cells.append(([float(v) for v in match.groups()], capacity, usage))
            capacity = usage = None
    return cells


def colour(capacity, usage):
    over = usage / capacity if capacity else 9.0
    if over <= 1.1:
        return (240, 220, 0)
    if over <= 1.3:
        return (245, 140, 0)
    if over <= 1.5:
        return (220, 0, 0)
    return (200, 0, 200)


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: congestion_map.py DEF REPORT PNG')
    die, macros = read_def(sys.argv[1])
    cells = read_report(sys.argv[2])
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(box, rgb):
        x0, y0, x1, y1 = (int(v * SCALE) for v in box)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            row = pixels[height - 1 - y]
            for x in range(max(x0, 0), min(x1 + 1, width)):
                row[3 * x:3 * x + 3] = rgb

    # Draw the macros, then the congested gcells over them
    for box in macros:
        fill(box, (170, 190, 220))
    worst = {}
    for box, capacity, usage in cells:
        key = tuple(box)
        if key not in worst or usage / capacity > worst[key][1] / worst[key][0]:
            worst[key] = (capacity, usage)
    for box, (capacity, usage) in worst.items():
        fill(box, colour(capacity, usage))
    write_png(sys.argv[3], width, height, pixels)
    over = sum(1 for capacity, usage in worst.values() if usage > 1.3 * capacity)
    print(f'congestion map: {len(worst)} gcells over capacity, {over} of them by more than 30%, '
          f'{len(macros)} macros, written to {sys.argv[3]}')


main()
