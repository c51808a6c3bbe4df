#!/usr/bin/env python3
import argparse
import struct
import zlib

import numpy as np

SCALE = 4  # pixels per bin


def read_map(path):
    die = None
    macros = []
    bins = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields[0] == "die":
                die = [int(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([int(value) for value in fields[3:7]])
            elif fields[0] == "bin":
                layer = fields[1]
                x0, y0, x1, y1 = (int(value) for value in fields[2:6])
                capacity, usage = float(fields[6]), float(fields[7])
                bins.setdefault((x0, y0, x1, y1), {})[layer] = (capacity, usage)
    return die, macros, bins


def colour(ratio):
    # Blue at no use, through green and yellow, to red at full use and beyond.
    stops = np.array([[0.0, 20, 30, 90], [0.4, 30, 150, 80], [0.7, 230, 220, 40], [1.0, 220, 30, 30]])
    ratio = np.clip(ratio, 0.0, 1.0)
    return np.stack([np.interp(ratio, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], axis=-1)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("png")
    args = parser.parse_args()

    die, macros, bins = read_map(args.report)
    xs = sorted({key[0] for key in bins})
    ys = sorted({key[1] for key in bins})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}

    # Each bin shows its busiest layer. Over a macro its obstructions count
    # as full use, so there a layer that is full throughout is left out and
    # the bin shows the layers that the top can still use.
    def inside_macro(x, y):
        return any(mx0 <= x < mx1 and my0 <= y < my1 for mx0, my0, mx1, my1 in macros)

    ratio = np.zeros((len(ys), len(xs)))
    for (x0, y0, x1, y1), layers in bins.items():
        over_macro = inside_macro((x0 + x1) / 2, (y0 + y1) / 2)
        worst = 0.0
        for layer, (capacity, usage) in layers.items():
            if over_macro and usage >= capacity:
                continue
            if capacity > 0:
                worst = max(worst, usage / capacity)
            elif usage > 0:
                worst = max(worst, 2.0)
        ratio[row[y0], column[x0]] = worst

    pixels = colour(ratio)
    pixels = np.repeat(np.repeat(pixels, SCALE, axis=0), SCALE, axis=1)

    # Macro outlines in white.
    def to_column(x):
        return min(len(xs) - 1, int(np.searchsorted(xs, x, side="right") - 1)) * SCALE

    def to_row(y):
        return min(len(ys) - 1, int(np.searchsorted(ys, y, side="right") - 1)) * SCALE

    for x0, y0, x1, y1 in macros:
        left, right = to_column(x0), to_column(x1) + SCALE - 1
        bottom, top = to_row(y0), to_row(y1) + SCALE - 1
        pixels[bottom:top + 1, left] = 255
        pixels[bottom:top + 1, right] = 255
        pixels[bottom, left:right + 1] = 255
        pixels[top, left:right + 1] = 255

    # Rows run from the south, so the picture is flipped to put north on top.
    write_png(args.png, pixels[::-1])
    print(f"{args.png}: {len(xs)} x {len(ys)} bins, busiest bin at {100 * ratio.max():.0f}% of its capacity")


if __name__ == "__main__":
    main()
