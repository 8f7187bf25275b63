#!/usr/bin/env python3
"""Static IR-drop map as a PNG, from a supply net's voltage CSV.

Reads the per-terminal voltages that the sign-off IR check writes
(columns Instance, Terminal, Layer, X location, Y location, Voltage),
bins the drop from the supply's nominal voltage into square bins, and
paints each bin by its worst drop on a blue (none) to red (worst) scale.
Bins with no terminal stay black. Only NumPy and the standard library are
used, so the picture needs no plotting package.

    python3 scripts/ir_map.py VOLTAGE.csv OUT.png --nominal 0.7 [--ground]
"""
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_points(path):
    xs, ys, vs = [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        need = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not need.issubset(reader.fieldnames):
            sys.exit(f"ir_map: {path} lacks the columns {sorted(need)}")
        for row in reader:
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            vs.append(float(row["Voltage"]))
    if not xs:
        sys.exit(f"ir_map: {path} holds no point")
    return np.array(xs), np.array(ys), np.array(vs)


def colour(frac):
    """Blue (0) through green and yellow to red (1)."""
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0],
                      [255, 230, 0], [230, 0, 0]], dtype=float)
    pos = np.clip(frac, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(pos).astype(int)
    high = np.minimum(low + 1, len(stops) - 1)
    t = (pos - low)[..., None]
    return (stops[low] * (1 - t) + stops[high] * t).astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the rise above 0 V")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    args = parser.parse_args()

    xs, ys, vs = read_points(args.csv)
    drop = vs if args.ground else args.nominal - vs
    cols = int(np.ceil((xs.max() - xs.min()) / args.bin)) + 1
    rows = int(np.ceil((ys.max() - ys.min()) / args.bin)) + 1
    ix = ((xs - xs.min()) / args.bin).astype(int)
    iy = ((ys - ys.min()) / args.bin).astype(int)
    worst = np.full((rows, cols), -np.inf)
    np.maximum.at(worst, (iy, ix), drop)
    filled = np.isfinite(worst)
    peak = float(drop.max())
    frac = np.where(filled, worst / peak if peak > 0 else 0.0, 0.0)
    rgb = colour(frac)
    rgb[~filled] = 0
    rgb = rgb[::-1]  # north up
    rgb = np.repeat(np.repeat(rgb, args.scale, axis=0), args.scale, axis=1)
    write_png(args.png, rgb)
    where = int(np.argmax(drop))
    print(f"ir_map: {len(vs)} points, {cols} x {rows} bins of {args.bin} um, "
          f"worst drop {peak * 1000:.2f} mV ({100 * peak / args.nominal:.3f} % of {args.nominal} V) "
          f"at ({xs[where]:.1f}, {ys[where]:.1f}) um, mean {1000 * float(drop.mean()):.2f} mV")


if __name__ == "__main__":
    main()
