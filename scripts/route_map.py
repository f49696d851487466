#!/usr/bin/env python3
"""Route maps"""

import argparse
import re
import struct
import sys
import zlib


def read_markers(path):
    """Return (group, x, y, weight) for each marker of a router or congestion report."""
    text = open(path).read()
    blocks = text.split("violation type: ")[1:]
    if not blocks:
        sys.exit(f"route_map: no markers in {path}")
    markers = []
    for block in blocks:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", block)
        if not box:
            sys.exit(f"route_map: unparsed marker in {path}: {block[:80]!r}")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        layer = box.group(5)
        overflow = re.search(r"overflow:(\d+)", block)
        if layer == "-":
            group = block.split()[0]
            weight = int(overflow.group(1)) if overflow else 1
        else:
            group = layer
            weight = 1
        markers.append((group, x, y, weight))
    return markers


def write_png(path, width, height, pixels):
    """Write rows of (r, g, b) tuples as an 8-bit RGB PNG."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(level):
    """Map 0..1 to black, red, yellow, white."""
    level = max(0.0, min(1.0, level))
    red = min(1.0, level * 3)
    green = min(1.0, max(0.0, level * 3 - 1))
    blue = min(1.0, max(0.0, level * 3 - 2))
    return (int(255 * red), int(255 * green), int(255 * blue))


def main():
    parser = argparse.ArgumentParser(description="Draw a router or global-route report as one heat map per layer or direction")
    parser.add_argument("report")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    options = parser.parse_args()

    markers = read_markers(options.report)
    groups = sorted({group for group, _, _, _ in markers})
    columns = int(options.die[0] / options.bin) + 1
    rows = int(options.die[1] / options.bin) + 1
    print(f"route_map: {len(markers)} markers in {len(groups)} panels: {' '.join(groups)}")

    # Count the markers in each bin of each panel
    counts = {group: [[0] * columns for _ in range(rows)] for group in groups}
    for group, x, y, weight in markers:
        column = min(columns - 1, max(0, int(x / options.bin)))
        row = min(rows - 1, max(0, int(y / options.bin)))
        counts[group][row][column] += weight
    peak = max(max(max(line) for line in grid) for grid in counts.values())

    # Lay the panels side by side, north up, with a grey border
    gap = 4
    panel_width = columns * options.scale
    panel_height = rows * options.scale
    width = len(groups) * (panel_width + gap) + gap
    height = panel_height + 2 * gap
    pixels = [[(96, 96, 96)] * width for _ in range(height)]
    for index, group in enumerate(groups):
        left = gap + index * (panel_width + gap)
        for row in range(rows):
            for column in range(columns):
                value = counts[group][row][column]
                shade = colour((value / peak) ** 0.5) if value else (0, 0, 40)
                for dy in range(options.scale):
                    line = pixels[gap + (rows - 1 - row) * options.scale + dy]
                    for dx in range(options.scale):
                        line[left + column * options.scale + dx] = shade
        print(f"route_map: panel {index + 1} {group}: {sum(map(sum, counts[group]))}")
    write_png(options.png, width, height, pixels)
    print(f"route_map: wrote {options.png}, {width} x {height}, peak {peak} a bin")


if __name__ == "__main__":
    main()
