#!/usr/bin/env python3
# usage: python3 scripts/ir_drop_map.py IR_FOLDER OUT.png [--supply 0.63] [--um-per-pixel 1.5]
import argparse
import csv
import struct
import zlib

import numpy

# 5-row glyphs, one group of bits a row
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "000 000 000 000 010", " ": "000 000 000 000 000",
    "V": "101 101 101 101 010", "D": "110 101 101 101 110", "S": "111 100 111 001 111",
    "m": "00000 00000 11110 10101 10101",
    "F": "111 100 110 100 100", "p": "000 110 101 110 100", "s": "000 011 110 001 110",
    "-": "000 000 111 000 000", "+": "000 010 111 010 000",
}

# dark blue through green and yellow to red
RAMP = numpy.array([
    [0.00, 20, 30, 110], [0.25, 30, 110, 200], [0.50, 60, 180, 90],
    [0.75, 240, 210, 40], [1.00, 200, 30, 20],
])


def read_drop(path, supply):
    xs, ys, drops = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append((supply - volts if supply else volts) * 1000.0)
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def raster(xs, ys, drops, width_um, height_um, um_per_pixel):
    columns = int(numpy.ceil(width_um / um_per_pixel))
    rows = int(numpy.ceil(height_um / um_per_pixel))
    image = numpy.full((rows, columns), -1.0)
    column = numpy.clip((xs / um_per_pixel).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (ys / um_per_pixel).astype(int), 0, rows - 1)
    numpy.maximum.at(image, (row, column), drops)
    return image


def text(canvas, x, y, string, scale, index):
    for glyph in string:
        for line, bits in enumerate(GLYPHS[glyph].split()):
            for bit, value in enumerate(bits):
                if value == "1":
                    top = y + line * scale
                    left = x + bit * scale
                    canvas[top:top + scale, left:left + scale] = index
        x += (len(GLYPHS[glyph].split()[0]) + 1) * scale


def palette():
    levels = numpy.linspace(0.0, 1.0, 252)
    colours = [numpy.interp(levels, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)]
    table = numpy.stack(colours, axis=1).astype(numpy.uint8).tolist()
    # 252 white, 253 light grey for no cell, 254 black
    table += [[255, 255, 255], [225, 225, 225], [0, 0, 0], [0, 0, 0]]
    return table


def write_png(path, canvas, table):
    height, width = canvas.shape
    raw = b"".join(b"\x00" + canvas[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(value for colour in table for value in colour)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--um-per-pixel", type=float, default=1.5)
    arguments = parser.parse_args()

    rails = {
        "VDD": read_drop(f"{arguments.folder}/VDD.voltage.csv", arguments.supply),
        "VSS": read_drop(f"{arguments.folder}/VSS.voltage.csv", 0.0),
    }
    width_um = max(xs.max() for xs, _, _ in rails.values()) + 2.0
    height_um = max(ys.max() for _, ys, _ in rails.values()) + 2.0
    worst = max(drops.max() for _, _, drops in rails.values())

    # one colour scale for both rails, from no drop to the worse rail's worst
    scale = 2
    margin = 8
    label = 5 * scale + 6
    panels = []
    for name, (xs, ys, drops) in rails.items():
        image = raster(xs, ys, drops, width_um, height_um, arguments.um_per_pixel)
        index = numpy.where(image < 0, 253, numpy.clip(image / worst * 251, 0, 251)).astype(int)
        peak = numpy.argmax(drops)
        peak_row = index.shape[0] - 1 - int(ys[peak] / arguments.um_per_pixel)
        peak_column = int(xs[peak] / arguments.um_per_pixel)
        for offset in range(-6, 7):
            for row, column in ((peak_row + offset, peak_column), (peak_row, peak_column + offset)):
                if 0 <= row < index.shape[0] and 0 <= column < index.shape[1] and abs(offset) > 2:
                    index[row, column] = 254
        panels.append((name, drops.max(), index))

    panel_height, panel_width = panels[0][2].shape
    bar_height = 10
    width = margin + len(panels) * (panel_width + margin)
    height = margin + label + panel_height + margin + bar_height + 4 + label + margin
    canvas = numpy.full((height, width), 252, dtype=int)

    for number, (name, peak, index) in enumerate(panels):
        left = margin + number * (panel_width + margin)
        text(canvas, left, margin, f"{name} {peak:.2f} mV", scale, 254)
        top = margin + label
        canvas[top:top + panel_height, left:left + panel_width] = index
        canvas[top - 1, left - 1:left + panel_width + 1] = 254
        canvas[top + panel_height, left - 1:left + panel_width + 1] = 254
        canvas[top - 1:top + panel_height + 1, left - 1] = 254
        canvas[top - 1:top + panel_height + 1, left + panel_width] = 254

    bar_top = margin + label + panel_height + margin
    bar_width = width - 2 * margin
    ramp = (numpy.arange(bar_width) / (bar_width - 1) * 251).astype(int)
    canvas[bar_top:bar_top + bar_height, margin:margin + bar_width] = ramp
    text(canvas, margin, bar_top + bar_height + 4, "0", scale, 254)
    end = f"{worst:.2f} mV"
    end_width = sum(len(GLYPHS[glyph].split()[0]) + 1 for glyph in end) * scale
    text(canvas, margin + bar_width - end_width, bar_top + bar_height + 4, end, scale, 254)

    write_png(arguments.png, canvas, palette())


if __name__ == "__main__":
    main()
