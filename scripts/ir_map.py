#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR drop map of one rail as a PNG
# ============================================================================

import argparse
import csv
import os
import re
import struct
import sys
import zlib

# Colour scale from no drop to the worst drop of the map
SCALE = ((0.0, (48, 18, 59)), (0.25, (40, 120, 230)), (0.5, (30, 200, 140)),
         (0.75, (240, 200, 40)), (1.0, (200, 20, 20)))
BACKGROUND = (40, 40, 40)
PAPER      = (255, 255, 255)
INK        = (0, 0, 0)

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "x": "00000 00000 10001 01010 00100 01010 10001",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000", "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, first), (high, second) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(first, second))
    return SCALE[-1][1]


class Image:
    def __init__(self, width, height, fill):
        self.width, self.height = width, height
        self.pixels = [[fill] * width for _ in range(height)]

    def put(self, x, y, value):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = value

    def text(self, x, y, words, size=2):
        for char in words:
            rows = GLYPHS.get(char, GLYPHS[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(size):
                            for dx in range(size):
                                self.put(x + column * size + dx, y + row * size + dy, INK)
            x += 6 * size

    def write(self, path, notes):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
        for key, value in notes.items():
            data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
        data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
        with open(path, "wb") as out:
            out.write(data)


# The ground rail's log states 0 V, so its drop is taken against the supply
# stated beside it for VDD
def supply_of(csv_path):
    folder = os.path.dirname(csv_path)
    own = re.sub(r"\.voltage\.csv$", ".log", os.path.basename(csv_path))
    for name in (own, "VDD.log"):
        log = os.path.join(folder, name)
        if os.path.isfile(log):
            match = re.search(r"^Supply voltage\s*:\s*(\S+)", open(log).read(), re.M)
            if match and float(match.group(1)) > 0:
                return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of one rail as a PNG")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off IR run")
    parser.add_argument("--rail", required=True, help="VDD drops below the supply, VSS rises above 0")
    parser.add_argument("--supply", type=float, help="volts; read from NET.log beside the file if not given")
    parser.add_argument("--um-per-pixel", type=float, default=0.7)
    parser.add_argument("--run", help="name of the sign-off run, for the picture's note")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.voltages):
        print(f"ir_map: FAIL: missing {arguments.voltages}")
        return 1
    supply = arguments.supply or supply_of(arguments.voltages)
    if not supply:
        print(f"ir_map: FAIL: no supply voltage given or found beside {arguments.voltages}")
        return 1
    ground = arguments.rail.upper().startswith("VSS")

    # Points
    points = []
    with open(arguments.voltages) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not needed <= set(reader.fieldnames or []):
            print(f"ir_map: FAIL: {arguments.voltages} lacks the columns {', '.join(sorted(needed))}")
            return 1
        for row in reader:
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        print(f"ir_map: FAIL: no points in {arguments.voltages}")
        return 1
    worst = max(points, key=lambda point: point[2])
    width_um = max(point[0] for point in points)
    height_um = max(point[1] for point in points)

    # Worst drop in each pixel, gaps between rows filled from their neighbours
    scale = 1.0 / arguments.um_per_pixel
    columns, rows = int(width_um * scale) + 1, int(height_um * scale) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column, row = int(x * scale), rows - 1 - int(y * scale)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    for _ in range(3):
        filled = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is None:
                    near = [grid[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                            if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                    if near:
                        filled[row][column] = max(near)
        grid = filled

    # Picture: the map, a colour bar below it, and the worst point marked.
    # A small die is drawn larger, so that its labels fit.
    zoom = max(1, -(-600 // columns))
    width, height = columns * zoom, rows * zoom
    margin, bar = 20, 16
    image = Image(width + 2 * margin, height + 2 * margin + bar + 40, PAPER)
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            shade = BACKGROUND if value is None else colour(value / worst[2] if worst[2] > 0 else 0.0)
            for dy in range(zoom):
                for dx in range(zoom):
                    image.put(margin + column * zoom + dx, margin + row * zoom + dy, shade)
    marker_x = margin + int(worst[0] * scale) * zoom + zoom // 2
    marker_y = margin + (rows - 1 - int(worst[1] * scale)) * zoom + zoom // 2
    for offset in range(-8, 9):
        if abs(offset) > 2:
            image.put(marker_x + offset, marker_y, PAPER)
            image.put(marker_x, marker_y + offset, PAPER)
    top = margin + height + 12
    for column in range(width):
        for row in range(bar):
            image.put(margin + column, top + row, colour(column / max(1, width - 1)))
    image.text(margin, top + bar + 6, "0 mV")
    label = f"{arguments.rail} {1000 * worst[2]:.1f} mV ({100 * worst[2] / supply:.2f} %)"
    image.text(margin + width - 12 * len(label), top + bar + 6, label)
    image.text(margin, 2, f"{arguments.rail} {width_um:.0f} x {height_um:.0f} um")

    image.write(arguments.out, {
        "Software": "scripts/ir_map.py",
        "Comment": f"Generated by scripts/ir_map.py from {arguments.run or arguments.voltages}: "
                   f"static drop of {arguments.rail}, "
                   f"worst {1000 * worst[2]:.2f} mV at {worst[3]} ({worst[0]}, {worst[1]})",
    })
    print(f"ir_map: {arguments.rail} worst {1000 * worst[2]:.2f} mV ({100 * worst[2] / supply:.3f} %) at "
          f"{worst[3]} ({worst[0]}, {worst[1]}), {len(points)} points, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
