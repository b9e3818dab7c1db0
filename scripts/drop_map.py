#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py    Picture and summary of a supply net's static drop
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, net, volts):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: {path} has no voltage header")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"drop_map: unreadable line in {path}: {row}")
            voltage = float(row[5])
            drop = volts - voltage if net == "VDD" else voltage
            drops.append((row[0], float(row[3]), float(row[4]), drop))
    if not drops:
        sys.exit(f"drop_map: {path} holds no instance")
    return drops


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True, help="instance voltages of one net")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--scale-mv", type=float, default=21.0, help="drop shown red")
    parser.add_argument("--bin", type=float, default=2.0, help="microns a pixel")
    parser.add_argument("--png")
    args = parser.parse_args()

    drops = read_drops(args.csv, args.net, args.volts)
    worst = max(drops, key=lambda item: item[3])
    mean = sum(item[3] for item in drops) / len(drops)
    print(f"{args.net} worst {worst[3] * 1e3:6.2f} mV ({100 * worst[3] / args.volts:.2f}%) "
          f"at ({worst[1]:.1f}, {worst[2]:.1f}) {worst[0]}, mean {mean * 1e3:.2f} mV, {len(drops)} pins")

    if args.png:
        width = int(max(item[1] for item in drops) / args.bin) + 2
        height = int(max(item[2] for item in drops) / args.bin) + 2
        grid = [[None] * width for _ in range(height)]
        for _, x, y, drop in drops:
            column = int(x / args.bin)
            row = height - 1 - int(y / args.bin)
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop
        pixels = [[(0, 0, 0) if value is None else colour(value * 1e3 / args.scale_mv) for value in row]
                  for row in grid]
        write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
