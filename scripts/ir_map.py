#!/usr/bin/env python3
"""Static IR drop maps of each level and rail, and the drops of the levels added up."""

import argparse
import csv
import math
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_WIDTH = 900
BAR_WIDTH = 28
MARGIN = 12
TITLE_HEIGHT = 40
EMPTY = (40, 40, 40)
INK = (255, 255, 255)

# 5x7 glyphs, one string of five columns a row
GLYPHS = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
}


class Fault(Exception):
    pass


def read_rail(path, rail, supply):
    """Positions, drops in volts and instance names of one rail's voltage file."""
    if not path.is_file():
        raise Fault(f"{path} is missing")
    xs, ys, drops, names = [], [], [], []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or [name.strip() for name in header] != COLUMNS:
            raise Fault(f"{path}: header is not {','.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                raise Fault(f"{path}:{number}: unparsable line {','.join(row)!r}") from None
            xs.append(x)
            ys.append(y)
            drops.append(supply - voltage if rail == "VDD" else voltage)
            names.append(row[0])
    if not drops:
        raise Fault(f"{path} holds no voltages")
    return np.array(xs), np.array(ys), np.array(drops), names


def colour(fraction):
    """Blue through cyan, green and yellow to red."""
    stops = np.array([[0, 0, 160], [0, 150, 255], [0, 210, 90], [255, 230, 0], [230, 20, 20]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def draw_text(image, text, left, top, scale=2):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = INK


def text_width(text, scale=2):
    return len(text) * 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                     + chunk(b"IEND", b""))


def draw_map(path, title, xs, ys, drops, worst_index):
    """Heat map of the worst drop in each pixel, with its scale and the worst point ringed."""
    span_x = max(xs.max() - xs.min(), 1e-9)
    span_y = max(ys.max() - ys.min(), 1e-9)
    width = MAP_WIDTH
    height = max(int(round(width * span_y / span_x)), 60)
    column = np.minimum(((xs - xs.min()) / span_x * (width - 1)).round().astype(int), width - 1)
    row = np.minimum(((ys.max() - ys) / span_y * (height - 1)).round().astype(int), height - 1)
    grid = np.full((height, width), -np.inf)
    np.maximum.at(grid, (row, column), drops)

    # Cell rows leave gaps between the terminals, so empty pixels take their neighbours' worst.
    for _ in range(3):
        padded = np.pad(grid, 1, constant_values=-np.inf)
        spread = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(np.isfinite(grid), grid, spread)

    worst = drops[worst_index]
    top = max(worst, 1e-12)
    label_width = text_width("0.000 mV")
    image = np.zeros((TITLE_HEIGHT + height + 2 * MARGIN, MARGIN * 3 + width + BAR_WIDTH + label_width + MARGIN, 3),
                     dtype=np.uint8)
    area = image[TITLE_HEIGHT + MARGIN:TITLE_HEIGHT + MARGIN + height, MARGIN:MARGIN + width]
    area[:] = EMPTY
    filled = np.isfinite(grid)
    area[filled] = colour(grid[filled] / top)

    # scale
    bar_left = MARGIN * 2 + width
    bar_top = TITLE_HEIGHT + MARGIN
    levels = np.linspace(1.0, 0.0, height)[:, None].repeat(BAR_WIDTH, axis=1)
    image[bar_top:bar_top + height, bar_left:bar_left + BAR_WIDTH] = colour(levels)
    for fraction in (1.0, 0.5, 0.0):
        y = bar_top + int(round((1 - fraction) * (height - 1)))
        image[y, bar_left - 4:bar_left + BAR_WIDTH + 4] = INK
        label_top = min(max(y - 7, bar_top), bar_top + height - 14)
        draw_text(image, f"{fraction * worst * 1000:.3f} mV", bar_left + BAR_WIDTH + 8, label_top)

    # worst point
    centre_y = TITLE_HEIGHT + MARGIN + row[worst_index]
    centre_x = MARGIN + column[worst_index]
    yy, xx = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(yy - centre_y, xx - centre_x)
    for radius, shade in ((10, INK), (12, (0, 0, 0))):
        ring = (np.abs(distance - radius) < 1.2) & (yy >= TITLE_HEIGHT)
        image[ring] = shade

    draw_text(image, title, MARGIN, 12)
    write_png(path, image)


def share(limits_path):
    try:
        with open(limits_path, "rb") as source:
            return float(tomllib.load(source)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise Fault(f"{limits_path}: no [limits] ir_drop_pct ({error})") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF", "LIMITS"),
                        help="a level's name, its sign-off folder and its limits file")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in volts")
    parser.add_argument("--out", type=Path, required=True, help="folder of the maps")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    faults = []
    worst = {rail: {} for rail in RAILS}
    shares = {}
    for name, folder, limits in args.level:
        try:
            shares[name] = share(limits)
        except Fault as fault:
            faults.append(str(fault))
        for rail in RAILS:
            try:
                xs, ys, drops, names = read_rail(Path(folder) / "ir" / f"{rail}.voltage.csv", rail, args.supply)
            except Fault as fault:
                faults.append(str(fault))
                continue
            index = int(np.argmax(drops))
            drop = float(drops[index])
            worst[rail][name] = drop
            percent = 100 * drop / args.supply
            picture = args.out / f"{name}_{rail}.png"
            title = f"{name} {rail}, worst drop {drop * 1000:.2f} mV ({percent:.3f}%) at {xs[index]:.1f}, {ys[index]:.1f} um"
            draw_map(picture, title, xs, ys, drops, index)
            print(f"ir {name} {rail}: worst drop {drop * 1000:.2f} mV, {percent:.3f}% of {args.supply:g} V, "
                  f"at {names[index]} ({xs[index]:.2f}, {ys[index]:.2f}), {len(drops)} points, map {picture}")

    # The partitions hang from the top's grid, so a cell inside one sees the top's drop at the
    # partition's pins plus the partition's own. Sign-off holds each level to its own share, and
    # only the sum of the worst drops is held to the budget that the shares were cut from.
    budget = sum(shares.values())
    for rail in RAILS:
        if len(worst[rail]) != len(args.level) or len(shares) != len(args.level):
            faults.append(f"sum {rail}: not every level has its drop and limit")
            continue
        total = sum(worst[rail].values())
        percent = 100 * total / args.supply
        terms = " + ".join(f"{name} {drop * 1000:.2f}" for name, drop in worst[rail].items())
        print(f"ir sum {rail}: {terms} = {total * 1000:.2f} mV, {percent:.3f}% of {args.supply:g} V, "
              f"limit {budget:g}%")
        if percent > budget:
            faults.append(f"sum {rail}: {percent:.3f}% is above {budget:g}%")

    for fault in faults:
        print(f"MISS ir drop {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
