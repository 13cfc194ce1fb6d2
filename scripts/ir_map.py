#!/usr/bin/env python3

import argparse
import struct
import sys
import zlib

import numpy

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
PIXELS_PER_UM = 2.5
LEVELS = 200
BACKGROUND = LEVELS
BLACK = LEVELS + 1
WHITE = LEVELS + 2
EMPTY = LEVELS + 3

# Ramp from no drop (blue) to the top of the scale (red)
RAMP = [(0.00, (35, 55, 150)), (0.25, (40, 140, 200)), (0.50, (80, 185, 90)),
        (0.75, (240, 200, 40)), (1.00, (200, 30, 30))]

# 5 x 7 glyphs, one byte a column, bit 0 at the top
GLYPHS = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00), "%": (0x23, 0x13, 0x08, 0x64, 0x62),
    "(": (0x00, 0x1C, 0x22, 0x41, 0x00), ")": (0x00, 0x41, 0x22, 0x1C, 0x00),
    ",": (0x00, 0x50, 0x30, 0x00, 0x00), "-": (0x08, 0x08, 0x08, 0x08, 0x08),
    ".": (0x00, 0x60, 0x60, 0x00, 0x00), ":": (0x00, 0x36, 0x36, 0x00, 0x00),
    "0": (0x3E, 0x51, 0x49, 0x45, 0x3E), "1": (0x00, 0x42, 0x7F, 0x40, 0x00),
    "2": (0x42, 0x61, 0x51, 0x49, 0x46), "3": (0x21, 0x41, 0x45, 0x4B, 0x31),
    "4": (0x18, 0x14, 0x12, 0x7F, 0x10), "5": (0x27, 0x45, 0x45, 0x45, 0x39),
    "6": (0x3C, 0x4A, 0x49, 0x49, 0x30), "7": (0x01, 0x71, 0x09, 0x05, 0x03),
    "8": (0x36, 0x49, 0x49, 0x49, 0x36), "9": (0x06, 0x49, 0x49, 0x29, 0x1E),
    "D": (0x7F, 0x41, 0x41, 0x22, 0x1C), "S": (0x46, 0x49, 0x49, 0x49, 0x31),
    "V": (0x1F, 0x20, 0x40, 0x20, 0x1F), "W": (0x3F, 0x40, 0x38, 0x40, 0x3F),
    "a": (0x20, 0x54, 0x54, 0x54, 0x78), "c": (0x38, 0x44, 0x44, 0x44, 0x20),
    "d": (0x38, 0x44, 0x44, 0x48, 0x7F), "e": (0x38, 0x54, 0x54, 0x54, 0x18),
    "f": (0x08, 0x7E, 0x09, 0x01, 0x02), "g": (0x0C, 0x52, 0x52, 0x52, 0x3E),
    "h": (0x7F, 0x08, 0x04, 0x04, 0x78), "i": (0x00, 0x44, 0x7D, 0x40, 0x00),
    "k": (0x7F, 0x10, 0x28, 0x44, 0x00), "l": (0x00, 0x41, 0x7F, 0x40, 0x00),
    "m": (0x7C, 0x04, 0x18, 0x04, 0x78), "n": (0x7C, 0x08, 0x04, 0x04, 0x78),
    "o": (0x38, 0x44, 0x44, 0x44, 0x38), "p": (0x7C, 0x14, 0x14, 0x14, 0x08),
    "r": (0x7C, 0x08, 0x04, 0x04, 0x08), "s": (0x48, 0x54, 0x54, 0x54, 0x20),
    "t": (0x04, 0x3F, 0x44, 0x40, 0x20), "u": (0x3C, 0x40, 0x40, 0x20, 0x7C),
    "v": (0x1C, 0x20, 0x40, 0x20, 0x1C), "w": (0x3C, 0x40, 0x30, 0x40, 0x3C),
    "x": (0x44, 0x28, 0x10, 0x28, 0x44), "y": (0x0C, 0x50, 0x50, 0x50, 0x3C),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_voltages(path):
    names = []
    points = []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != HEADER:
        fail(f"{path}: header is not '{HEADER}'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 6:
                raise ValueError
            points.append((float(fields[3]), float(fields[4]), float(fields[5])))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        names.append(fields[0])
    if not points:
        fail(f"{path}: no instances")
    return names, numpy.array(points)


def read_outline(path):
    die = None
    macros = []
    power = None
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        try:
            if words[0] == "die" and len(words) == 5:
                die = [float(word) for word in words[1:]]
            elif words[0] == "macro" and len(words) == 6:
                macros.append([float(word) for word in words[1:5]])
            elif words[0] == "power" and len(words) == 2:
                power = float(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}: unparsed line: {line}")
    if die is None or power is None:
        fail(f"{path}: no die or no power line")
    return die, macros, power


def ramp_colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def palette():
    colours = [ramp_colour(level / (LEVELS - 1)) for level in range(LEVELS)]
    colours += [(255, 255, 255), (0, 0, 0), (255, 255, 255), (215, 215, 215)]
    return bytes(channel for colour in colours for channel in colour)


def text(image, x, y, string, size=2, colour=BLACK):
    for character in string:
        columns = GLYPHS.get(character)
        if columns is None:
            raise KeyError(f"no glyph for {character!r}")
        for column, bits in enumerate(columns):
            for row in range(7):
                if bits >> row & 1:
                    top = y + row * size
                    left = x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size
    return x


def rectangle(image, left, top, right, bottom, colour=BLACK, width=1):
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def write_png(path, image, comment):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", palette()))
        file.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("ascii")))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw(rail, drops, points, die, macros, power, scale_top, worst, supply, limit, scale, path):
    die_left, die_bottom, die_right, die_top = die
    map_width = int(round((die_right - die_left) * PIXELS_PER_UM))
    map_height = int(round((die_top - die_bottom) * PIXELS_PER_UM))

    # Each pixel shows the worst drop of the instances in it
    worst_map = numpy.full((map_height, map_width), -1.0)
    columns = numpy.clip(((points[:, 0] - die_left) * PIXELS_PER_UM).astype(int), 0, map_width - 1)
    rows = numpy.clip(((die_top - points[:, 1]) * PIXELS_PER_UM).astype(int), 0, map_height - 1)
    numpy.maximum.at(worst_map, (rows, columns), drops)

    # Short gaps between instance origins take their neighbours' worst
    for _ in range(3):
        grown = worst_map.copy()
        for shift_row, shift_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            grown = numpy.maximum(grown, numpy.roll(numpy.roll(worst_map, shift_row, 0), shift_column, 1))
        worst_map = numpy.where(worst_map < 0, grown, worst_map)

    levels = numpy.clip(numpy.round(worst_map / scale_top * (LEVELS - 1)), 0, LEVELS - 1).astype(int)
    levels[worst_map < 0] = EMPTY

    margin = 16
    title_height = 74
    bar_left = margin + map_width + 24
    bar_width = 22
    width = bar_left + bar_width + 110
    height = title_height + map_height + 2 * margin
    image = numpy.full((height, width), BACKGROUND, dtype=int)
    map_top = title_height + margin
    image[map_top:map_top + map_height, margin:margin + map_width] = levels

    # Die and macro outlines
    rectangle(image, margin - 1, map_top - 1, margin + map_width, map_top + map_height)
    for left, bottom, right, top in macros:
        rectangle(image, margin + int(round((left - die_left) * PIXELS_PER_UM)),
                  map_top + int(round((die_top - top) * PIXELS_PER_UM)),
                  margin + int(round((right - die_left) * PIXELS_PER_UM)),
                  map_top + int(round((die_top - bottom) * PIXELS_PER_UM)), width=2)

    # Colour scale in mV with the limit marked
    for row in range(map_height):
        image[map_top + row, bar_left:bar_left + bar_width] = int(round((1 - row / (map_height - 1)) * (LEVELS - 1)))
    rectangle(image, bar_left - 1, map_top - 1, bar_left + bar_width, map_top + map_height)
    step = 5.0 if scale_top * 1e3 > 12 else 2.0
    tick = 0.0
    while tick <= scale_top * 1e3 + 1e-9:
        row = map_top + int(round((1 - tick / (scale_top * 1e3)) * (map_height - 1)))
        image[row, bar_left + bar_width:bar_left + bar_width + 6] = BLACK
        text(image, bar_left + bar_width + 10, row - 7, f"{tick:g}", size=2)
        tick += step
    limit_row = map_top + int(round((1 - limit / scale_top) * (map_height - 1)))
    image[limit_row:limit_row + 2, bar_left - 6:bar_left + bar_width + 6] = BLACK
    text(image, bar_left + bar_width + 10, limit_row + 9, f"limit {limit * 1e3:.1f}", size=1)
    text(image, bar_left - 2, map_top - 20, "mV", size=2)

    text(image, margin, 8, f"{rail} static drop", size=2)
    text(image, margin, 30, f"{scale:g} x virus power, {power:.1f} mW", size=2)
    text(image, margin, 52, f"worst {worst * 1e3:.1f} mV ({100 * worst / supply:.2f}% of {supply:.2f} V)", size=2)

    write_png(path, image, f"Generated by scripts/ir_map.py from the {rail} voltage file of the grid analysis")


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of one rail, and its map")
    parser.add_argument("voltages")
    parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--outline", required=True)
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--png")
    args = parser.parse_args()

    names, points = read_voltages(args.voltages)
    die, macros, power = read_outline(args.outline)
    if args.rail == "VDD":
        drops = args.supply - points[:, 2]
    else:
        drops = points[:, 2]
    worst_index = int(numpy.argmax(drops))
    worst = float(drops[worst_index])
    limit = args.supply * args.limit_pct / 100
    inside = ((points[:, 0] >= die[0]) & (points[:, 0] <= die[2]) & (points[:, 1] >= die[1]) & (points[:, 1] <= die[3]))
    if not inside.all():
        fail(f"{args.voltages}: {int((~inside).sum())} instances outside the die")

    if args.png:
        draw(args.rail, drops, points, die, macros, power, max(limit, worst), worst, args.supply, limit, args.scale,
             args.png)

    verdict = "PASS" if worst <= limit else "FAIL"
    print(f"{verdict} {args.rail} worst static drop {worst * 1e3:.2f} mV ({100 * worst / args.supply:.2f}%) at "
          f"{names[worst_index]}, limit {limit * 1e3:.2f} mV ({args.limit_pct:g}%), {len(names)} instances")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
