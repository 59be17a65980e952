#!/usr/bin/env python3
"""Picture of a metal fix, drawn from the level's DEF.

Usage: fix_picture.py DEF CELLS_FILE NET_PATTERN PNG [WIDTH]

Every placed cell is drawn grey, the cells listed in CELLS_FILE (one name a
line) yellow, and the routed wires of the nets whose names match
NET_PATTERN (fnmatch) red. Written as a PNG with the standard library
alone. Fails when a listed cell or a matching net is missing from the DEF.
"""
import fnmatch
import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    comps = {}
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for m in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        comps[m.group(1).replace('\\', '')] = (m.group(2), int(m.group(3)), int(m.group(4)))
    nets = {}
    section = text[text.index('\nNETS'):text.index('END NETS')]
    for block in section.split(';'):
        m = re.match(r'\s*-\s+(\S+)', block)
        if m:
            nets[m.group(1).replace('\\', '')] = block
    return units, die, comps, nets


def segments(block):
    """Straight wires of a routed net, as (x1, y1, x2, y2) in DEF units."""
    out = []
    for part in re.split(r'\+ ROUTED|NEW', block)[1:]:
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', part)
        last = None
        for x, y in points:
            if last is None:
                point = (int(x), int(y))
            else:
                point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            if last is not None:
                out.append((last[0], last[1], point[0], point[1]))
            last = point
    return out


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    def_path, cells_path, pattern, png = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) == 6 else 800
    units, die, comps, nets = read_def(def_path)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def put(x, y, colour, size=1):
        px = int((x - die[0]) * scale)
        py = height - 1 - int((y - die[1]) * scale)
        for dx in range(size):
            for dy in range(size):
                qx, qy = px + dx, py - dy
                if 0 <= qx < width and 0 <= qy < height:
                    pixels[(qy * width + qx) * 3:(qy * width + qx) * 3 + 3] = bytes(colour)

    for master, x, y in comps.values():
        if 'fill' not in master and 'decap' not in master:
            put(x, y, (110, 110, 110))
    listed = [line.strip() for line in open(cells_path) if line.strip()]
    missing = [name for name in listed if name not in comps]
    if missing or not listed:
        sys.exit('fix picture: cells missing from the DEF: %s' % (' '.join(missing) or 'no cell listed'))
    chosen = [name for name in nets if fnmatch.fnmatchcase(name, pattern)]
    if not chosen:
        sys.exit('fix picture: no net matches %s' % pattern)
    length = 0
    for name in chosen:
        for x1, y1, x2, y2 in segments(nets[name]):
            length += abs(x2 - x1) + abs(y2 - y1)
            steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1)) * scale * 2))
            for i in range(steps + 1):
                put(x1 + (x2 - x1) * i / steps, y1 + (y2 - y1) * i / steps, (230, 40, 40), 2)
    for name in listed:
        master, x, y = comps[name]
        put(x, y, (250, 220, 0), 5)
    write_png(png, width, height, pixels)
    print('fix picture: %d cells, %d nets with %.0f um of wire, %dx%d pixels, wrote %s'
          % (len(listed), len(chosen), length / units, width, height, png))


if __name__ == '__main__':
    main()
