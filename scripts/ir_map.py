#!/usr/bin/env python3
"""Drop map of a supply net."""

import argparse
import struct
import sys
import zlib

LEVELS = 32
BACKGROUND = (40, 40, 40)
TEXT = (255, 255, 255)
LEGEND_HEIGHT = 36

# Colour stops from no drop to the largest
STOPS = [(0.0, (20, 30, 140)), (0.25, (0, 150, 220)), (0.5, (40, 190, 60)),
         (0.75, (250, 210, 0)), (1.0, (220, 20, 20))]

# Glyphs of 3 by 5 dots, one string a row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "111", "111", "101"],
    "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"],
    "S": ["111", "100", "111", "001", "111"],
}


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(2)


def ramp(fraction):
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def read_map(path):
    die = None
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if number == 1:
                    if fields[0] != "die" or len(fields) != 5:
                        raise ValueError
                    die = [float(value) for value in fields[1:]]
                    continue
                if len(fields) != 6:
                    raise ValueError
                cells.append([float(value) for value in fields[1:]])
            except ValueError:
                fail(f"unparsed line {number} of {path}")
    if die is None or not cells:
        fail(f"{path} holds no drops")
    return die, cells


def draw_text(pixels, width, x, y, text, colour, scale=2):
    for character in text:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[(y + row * scale + dy) * width + x + column * scale + dx] = colour
        x += 4 * scale


def text_width(text, scale=2):
    return len(text) * 4 * scale - scale


def write_png(path, width, height, palette, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    rows = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="die and each instance's box and drop in mV, tab separated")
    parser.add_argument("png")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    die, cells = read_map(arguments.map)
    print(f"ir_map: {len(cells)} instances from {arguments.map}")
    x1, y1, x2, y2 = die
    scale = arguments.width / (x2 - x1)
    width = arguments.width
    map_height = round((y2 - y1) * scale)
    height = map_height + LEGEND_HEIGHT
    largest = max(cell[4] for cell in cells)
    if largest <= 0:
        fail(f"no drop on {arguments.net}")

    # Palette: the ramp, then background and text
    palette = [ramp(level / (LEVELS - 1)) for level in range(LEVELS)] + [BACKGROUND, TEXT]
    background = LEVELS
    text = LEVELS + 1

    # Keep the largest drop that falls on each pixel
    worst = [-1.0] * (width * map_height)
    for left, bottom, right, top, drop in cells:
        column_low = max(0, int((left - x1) * scale))
        column_high = min(width - 1, max(column_low, int((right - x1) * scale - 1e-9)))
        row_low = max(0, int((y2 - top) * scale))
        row_high = min(map_height - 1, max(row_low, int((y2 - bottom) * scale - 1e-9)))
        for row in range(row_low, row_high + 1):
            base = row * width
            for column in range(column_low, column_high + 1):
                if drop > worst[base + column]:
                    worst[base + column] = drop

    pixels = [background] * (width * height)
    for index, drop in enumerate(worst):
        if drop >= 0:
            pixels[index] = min(LEVELS - 1, round(drop / largest * (LEVELS - 1)))

    # Draw the colour bar and its ends
    bar_left = 10
    bar_right = width - 10
    bar_top = map_height + 6
    for row in range(bar_top, bar_top + 10):
        for column in range(bar_left, bar_right):
            pixels[row * width + column] = round((column - bar_left) / (bar_right - bar_left - 1) * (LEVELS - 1))
    label_top = bar_top + 14
    draw_text(pixels, width, bar_left, label_top, "0 mV", text)
    label = f"{largest:.1f} mV"
    draw_text(pixels, width, bar_right - text_width(label), label_top, label, text)
    draw_text(pixels, width, (width - text_width(arguments.net)) // 2, label_top, arguments.net, text)

    write_png(arguments.png, width, height, palette, pixels)
    print(f"ir_map: {arguments.png}, {width} x {height} px, largest drop {largest:.2f} mV")


if __name__ == "__main__":
    main()
