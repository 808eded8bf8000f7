#!/usr/bin/env python3
"""Static IR drop map of one rail, drawn from the instance voltages of the sign-off ir check."""

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# blue, cyan, green, yellow, red from no drop to the limit; magenta above it
STOPS = [(0.0, (20, 40, 160)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 0)),
         (1.0, (220, 30, 20))]


def colour(fraction):
    if fraction > 1.0:
        return (230, 0, 230)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="<net>.voltage.csv of the ir check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage of the check in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground net")
    parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--bin", type=float, default=0.54, help="pixel size in um")
    parser.add_argument("--scale", type=int, default=3, help="screen pixels per bin")
    arguments = parser.parse_args()

    columns = int(arguments.width / arguments.bin) + 1
    rows = int(arguments.height / arguments.bin) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    peak = (-1.0, 0.0, 0.0, "")
    with open(arguments.voltages, newline="") as handle:
        for record in csv.DictReader(handle):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"drop_map: unparsed line {count + 2} of {arguments.voltages}: {error}")
            drop = volts if arguments.ground else arguments.supply - volts
            percent = 100.0 * drop / arguments.supply
            column = min(columns - 1, max(0, int(x / arguments.bin)))
            row = min(rows - 1, max(0, int(y / arguments.bin)))
            if worst[row][column] is None or percent > worst[row][column]:
                worst[row][column] = percent
            if percent > peak[0]:
                peak = (percent, x, y, record["Instance"])
            count += 1
    if count == 0:
        sys.exit(f"drop_map: no instance voltages in {arguments.voltages}")

    scale = arguments.scale
    width = columns * scale
    height = rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            value = worst[row][column]
            rgb = (235, 235, 235) if value is None else colour(value / arguments.limit)
            for dy in range(scale):
                # north up
                line = (rows - 1 - row) * scale + dy
                for dx in range(scale):
                    offset = (line * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    write_png(arguments.output, pixels, width, height)
    over = sum(1 for line in worst for value in line if value is not None and value > arguments.limit)
    print(f"{arguments.voltages}: {count} instances, worst {peak[0]:.2f}% at ({peak[1]:.2f}, {peak[2]:.2f}) um "
          f"({peak[3]}), {over} bins over {arguments.limit}%")


if __name__ == "__main__":
    main()
