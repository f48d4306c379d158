#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Picture of global-route overflow over the floorplan
# ============================================================================
"""Draws each gcell edge that global route left over its adjusted capacity,
horizontal overflow in red and vertical in blue, over the die and the tile
outlines read from a DEF. Usage: congestion_map.py REPORT DEF PNG [SCALE]."""

import re
import struct
import sys
import zlib


def read_floorplan(def_path):
    units = 1000.0
    die = None
    tiles = []
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif " fpu_tile " in line and ("FIXED" in line or "PLACED" in line):
                x, y = re.search(r"\( (-?\d+) (-?\d+) \)", line).groups()
                tiles.append((float(x) / units, float(y) / units))
            elif line.startswith("COMPONENTS") and tiles:
                break
    if die is None:
        sys.exit("no DIEAREA in " + def_path)
    return die, tiles


def read_overflow(report_path):
    pattern = re.compile(
        r"violation type: (\w+) congestion\n\tsrcs:.*\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
        r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    text = open(report_path).read()
    entries = [(kind, int(over), float(x0), float(y0), float(x1), float(y1))
               for kind, _, _, over, x0, y0, x1, y1 in pattern.findall(text)]
    if text.count("violation type:") != len(entries):
        sys.exit("unparsed entries in " + report_path)
    return entries


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    report, def_path, png = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 3.0
    die, tiles = read_floorplan(def_path)
    tile_width, tile_height = 31.32, 62.64
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour, blend=False):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                index = (row * width + x) * 3
                if blend:
                    for channel in range(3):
                        pixels[index + channel] = min(pixels[index + channel], colour[channel])
                else:
                    pixels[index:index + 3] = bytes(colour)

    # Tiles as grey boxes, overflow over them
    for x, y in tiles:
        fill(x, y, x + tile_width, y + tile_height, (215, 215, 215))
    totals = {"Horizontal": 0, "Vertical": 0}
    for kind, over, x0, y0, x1, y1 in read_overflow(report):
        totals[kind] += over
        shade = max(0, 235 - 30 * over)
        colour = (255, shade, shade) if kind == "Horizontal" else (shade, shade, 255)
        fill(x0, y0, x1, y1, colour, blend=True)
    write_png(png, width, height, pixels)
    print("overflow tracks: horizontal %d, vertical %d" % (totals["Horizontal"], totals["Vertical"]))


if __name__ == "__main__":
    main()
