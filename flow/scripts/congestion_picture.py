#!/usr/bin/env python3
"""Picture of a global route's overflow over the die and its macros, written as a PNG."""
import re
import struct
import sys
import zlib

SCALE = 2  # pixels per um


def read_boxes(path):
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(v) for v in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([float(v) for v in fields[2:6]])
    if die is None:
        sys.exit(f"congestion picture: no die in {path}")
    return die, macros


def read_overflow(path):
    regions = []
    overflow = None
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as handle:
        for line in handle:
            found = re.search(r"overflow:(\d+)", line)
            if found:
                overflow = int(found.group(1))
                continue
            found = pattern.search(line)
            if found:
                if overflow is None:
                    sys.exit(f"congestion picture: a region without overflow in {path}")
                regions.append(([float(v) for v in found.groups()], overflow))
                overflow = None
            elif line.startswith("violation type:") or line.strip().startswith("srcs:"):
                continue
            elif line.strip():
                sys.exit(f"congestion picture: unread line in {path}: {line.strip()[:80]}")
    return regions


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_picture.py BOXES CONGESTION_REPORT PNG")
    die, macros = read_boxes(sys.argv[1])
    # the global route stage removes old reports, and the router writes one only with overflow
    regions = [] if sys.argv[2] == "none" else read_overflow(sys.argv[2])
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    grid = [[0] * width for _ in range(height)]
    for (x0, y0, x1, y1), overflow in regions:
        for y in range(int((y0 - die[1]) * SCALE), int((y1 - die[1]) * SCALE) + 1):
            for x in range(int((x0 - die[0]) * SCALE), int((x1 - die[0]) * SCALE) + 1):
                if 0 <= x < width and 0 <= y < height:
                    grid[y][x] += overflow
    rows = []
    for y in range(height - 1, -1, -1):
        row = []
        um_y = y / SCALE + die[1]
        for x in range(width):
            um_x = x / SCALE + die[0]
            colour = (255, 255, 255)
            for box in macros:
                if box[0] <= um_x <= box[2] and box[1] <= um_y <= box[3]:
                    colour = (200, 200, 200)
                    break
            value = grid[y][x]
            if value:
                level = min(value, 4) / 4
                colour = (255, int(200 * (1 - level)), 0)
            if x == 0 or y == 0 or x == width - 1 or y == height - 1:
                colour = (0, 0, 0)
            row.extend(colour)
        rows.append(row)
    write_png(sys.argv[3], width, height, rows)
    total = sum(overflow for _, overflow in regions)
    print(f"congestion picture: {len(regions)} regions, overflow {total}, {sys.argv[3]}")


main()
