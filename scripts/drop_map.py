#!/usr/bin/env python3
"""Drop map of one rail"""

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Blue at no drop, through green and yellow, to red at the limit
def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for a ground")
    parser.add_argument("--nominal", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--width-um", type=float, required=True)
    parser.add_argument("--height-um", type=float, required=True)
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = int(args.width_um / args.pixel_um) + 1
    rows = int(args.height_um / args.pixel_um) + 1
    grid = [[-1.0] * columns for _ in range(rows)]
    worst = (0.0, None)
    count = 0
    with open(args.voltages) as handle:
        for record in csv.DictReader(handle):
            x = float(record["X location"])
            y = float(record["Y location"])
            drop = abs(args.supply - float(record["Voltage"])) / args.nominal * 100
            column = int(x / args.pixel_um)
            row = rows - 1 - int(y / args.pixel_um)
            if not (0 <= column < columns and 0 <= row < rows):
                print(f"drop map: FAIL, {record['Instance']} at ({x}, {y}) lies outside the die")
                return 1
            grid[row][column] = max(grid[row][column], drop)
            if drop > worst[0]:
                worst = (drop, f"{record['Instance']} ({x:.1f}, {y:.1f})")
            count += 1
    if count == 0:
        print(f"drop map: FAIL, no voltages in {args.voltages}")
        return 1

    # Paint each pixel by its worst cell, grey where no cell stands
    image = []
    for row in grid:
        line = []
        for drop in row:
            line.extend((200, 200, 200) if drop < 0 else colour(drop / args.limit_pct))
        image.append(line)
    write_png(args.out, columns, rows, image)
    print(f"drop map: {count} cells, worst {worst[0]:.2f}% at {worst[1]}, scale 0 to {args.limit_pct}%, written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
