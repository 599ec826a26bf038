#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib


def colour(fraction):
    # Blue through green and yellow to red.
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f1, c1), (f2, c2) in zip(stops, stops[1:]):
        if fraction <= f2:
            t = (fraction - f1) / (f2 - f1)
            return tuple(int(a + t * (b - a)) for a, b in zip(c1, c2))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static drop at each cell's supply pin as a PNG heat map")
    parser.add_argument("--csv", nargs=2, required=True, metavar=("VDD", "VSS"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-mv", type=float, default=21.0)
    parser.add_argument("--pixel", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = int(args.die[0] / args.pixel) + 1
    height = int(args.die[1] / args.pixel) + 1
    gap = 12
    pixels = [[(0, 0, 0)] * (2 * width + gap) for _ in range(height)]
    for panel, (path, is_vdd) in enumerate(zip(args.csv, (True, False))):
        worst = {}
        with open(path) as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = (args.supply - volts) if is_vdd else volts
                key = (int(float(row["X location"]) / args.pixel), int(float(row["Y location"]) / args.pixel))
                worst[key] = max(worst.get(key, 0.0), drop)
        for (x, y), drop in worst.items():
            fraction = min(1.0, max(0.0, 1000.0 * drop / args.scale_mv))
            pixels[height - 1 - min(y, height - 1)][panel * (width + gap) + min(x, width - 1)] = colour(fraction)
        print(f"{path}: worst {1000 * max(worst.values()):.1f} mV over {len(worst)} pixels")
    write_png(args.out, 2 * width + gap, height, pixels)


if __name__ == "__main__":
    main()
