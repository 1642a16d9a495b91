#!/usr/bin/env python3
"""Congestion map of the global route as a small PNG."""

import os
import struct
import sys
import zlib

def fail(message):
    print(f"Congestion map: FAIL {message}")
    sys.exit(1)


def read_heatmap(path):
    """Yield (x1, y1, x2, y2, percent) of every gcell of the heat map."""
    with open(path) as heatmap:
        header = heatmap.readline()
        if not header.startswith("x0,y0,x1,y1"):
            fail(f"{path} is not a heat map")
        for line in heatmap:
            words = line.strip().split(",")
            if len(words) != 5:
                fail(f"unreadable line in {path}: {line.strip()}")
            yield tuple(float(word) for word in words)


def die_polygon(path):
    """Corners of the die in um from a DEF's DIEAREA, a rectangle given by two."""
    with open(path) as definition:
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) / dbu for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                return points
    fail(f"no DIEAREA in {path}")


def blocked_boxes(path):
    """Full placement blockages of a DEF in um, such as the notch of an L drawn as a rectangle."""
    boxes = []
    with open(path) as definition:
        section = False
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("BLOCKAGES"):
                section = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif section and "PLACEMENT" in line and "PARTIAL" not in line and "RECT" in line:
                numbers = [float(word) / dbu for word in line.replace("(", " ").replace(")", " ").split()
                           if word.replace(".", "").isdigit()]
                boxes.append(tuple(numbers[:4]))
    return boxes


def inside(points, x, y):
    """Whether a point lies inside a polygon, by counting crossings."""
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colour(share):
    """Blue through green and yellow to red as the share of tracks in use rises to 1."""
    stops = [(0.0, (30, 40, 120)), (0.5, (40, 170, 90)), (0.8, (240, 210, 40)), (1.0, (220, 30, 30))]
    share = max(0.0, min(1.0, share))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    heatmap, picture = os.environ["HEATMAP_CSV"], os.environ["PICTURE"]
    die = die_polygon(os.environ["ROUTED_DEF"])
    blocked = blocked_boxes(os.environ["ROUTED_DEF"])
    width_px = int(os.environ.get("PICTURE_WIDTH", "480"))

    # Gcell grid of the heat map
    cells = list(read_heatmap(heatmap))
    if not cells:
        fail(f"no gcells in {heatmap}")
    step = min(x2 - x1 for x1, _, x2, _, _ in cells)
    x0 = min(cell[0] for cell in cells)
    y0 = min(cell[1] for cell in cells)
    columns = int(round((max(cell[2] for cell in cells) - x0) / step))
    rows = int(round((max(cell[3] for cell in cells) - y0) / step))
    share = [0.0] * (columns * rows)
    for x1, y1, x2, y2, percent in cells:
        for row in range(int(round((y1 - y0) / step)), int(round((y2 - y0) / step))):
            for column in range(int(round((x1 - x0) / step)), int(round((x2 - x0) / step))):
                share[row * columns + column] = percent / 100.0

    # Gcells outside the die or under a full placement blockage, such as the notch of an L, are left out
    for row in range(rows):
        for column in range(columns):
            x, y = x0 + (column + 0.5) * step, y0 + (row + 0.5) * step
            if not inside(die, x, y) or any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in blocked):
                share[row * columns + column] = None
    worst = max(value for value in share if value is not None)
    over = sum(value > 1.0 for value in share if value is not None)

    # Scale to the picture, north up
    scale = width_px / columns
    height_px = max(1, int(rows * scale))
    pixels = bytearray(width_px * height_px * 3)
    for y in range(height_px):
        row = rows - 1 - min(rows - 1, int(y / scale))
        for x in range(width_px):
            column = min(columns - 1, int(x / scale))
            value = share[row * columns + column]
            rgb = (235, 235, 235) if value is None else colour(value)
            pixels[(y * width_px + x) * 3:(y * width_px + x) * 3 + 3] = bytes(rgb)
    write_png(picture, pixels, width_px, height_px)
    print(f"Congestion map: {columns} x {rows} gcells of {step:.2f} um, worst gcell uses "
          f"{100 * worst:.0f}% of its tracks, {over} gcells over capacity")
    print(f"Congestion map: wrote {picture}")


if __name__ == "__main__":
    main()
