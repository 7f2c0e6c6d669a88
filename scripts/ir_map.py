#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for row in rows:
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not drops:
        raise SystemExit(f"{path}: no instance voltages")
    return drops


# Blue through green and yellow to red, with red at the limit and above
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 210, 40)), (1.0, (220, 30, 30))]
    for (lo, lo_rgb), (hi, hi_rgb) in zip(stops, stops[1:]):
        if fraction <= hi:
            mix = (fraction - lo) / (hi - lo)
            return tuple(int(a + (b - a) * mix) for a, b in zip(lo_rgb, hi_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        raise SystemExit(f"{def_path}: no UNITS or DIEAREA")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    return x1 - x0, y1 - y0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the IR run")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--def", dest="def_path", required=True, help="layout whose die the map covers")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop drawn in full red")
    parser.add_argument("--pixels", type=int, default=400, help="image width")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drops = read_drops(args.voltage, args.net, args.supply)
    die_w, die_h = die_size(args.def_path)
    width = args.pixels
    height = max(1, round(width * die_h / die_w))
    worst = [0.0] * (width * height)
    seen = [False] * (width * height)
    for x, y, drop, _ in drops:
        column = min(width - 1, max(0, int(x / die_w * width)))
        row = min(height - 1, max(0, int((die_h - y) / die_h * height)))
        index = row * width + column
        worst[index] = max(worst[index], drop)
        seen[index] = True

    limit = args.supply * args.limit_pct / 100.0
    pixels = [colour(drop / limit) if hit else (235, 235, 235) for drop, hit in zip(worst, seen)]
    write_png(args.out, width, height, pixels)

    x, y, drop, name = max(drops, key=lambda entry: entry[2])
    print(f"{args.net}: worst drop {drop * 1000:.2f} mV ({100 * drop / args.supply:.3f}%) at {name} "
          f"({x:.1f}, {y:.1f}) um, {len(drops)} instances, red at {args.limit_pct}% ({limit * 1000:.1f} mV)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
