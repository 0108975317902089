#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

import numpy as np

# Cells are drawn as their density over bins of this many pixels a side, since at a die's width in pixels a
# cell is smaller than one.
BIN_PIXELS = 8
DENSITY_LEVELS = 12

BACKGROUND = (16, 16, 24)
DIE_EDGE = (200, 200, 200)
REGION_EDGE = (255, 0, 255)
BLOCK_COLORS = {
    "partition": ((118, 164, 196), (40, 70, 110)),
    "macro": ((150, 200, 120), (60, 100, 40)),
}


def read_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                elif name and fields[0] == "CLASS" and fields[1] == "BLOCK":
                    blocks.add(name)
                elif name and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return sizes, blocks


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = [(name, master, float(x) / units, float(y) / units, orient)
                  for name, master, x, y, orient in re.findall(
                      r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                      section, re.MULTILINE)]
    regions = []
    if "\nREGIONS" in text:
        section = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            regions.append([float(v) / units for v in box])
    return die, components, regions


def write_png(path, indices, palette):
    height, width = indices.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in indices.astype(np.uint8))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(bytes(color) for color in palette)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, block_masters = read_sizes(args.lef)
    die, components, regions = read_def(args.def_path)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = args.width / die_width
    width = args.width
    height = int(round(die_height * scale))

    # PALETTE
    palette = [BACKGROUND, DIE_EDGE, REGION_EDGE]
    for fill, edge in BLOCK_COLORS.values():
        palette += [fill, edge]
    density_base = len(palette)
    for level in range(DENSITY_LEVELS):
        share = (level + 1) / DENSITY_LEVELS
        palette.append((int(40 + 215 * share), int(30 + 170 * share ** 1.5), int(90 * (1 - share))))
    block_index = {kind: (3 + 2 * number, 4 + 2 * number) for number, kind in enumerate(BLOCK_COLORS)}

    # CELL DENSITY
    bin_size = BIN_PIXELS / scale
    bins_x = int(np.ceil(die_width / bin_size))
    bins_y = int(np.ceil(die_height / bin_size))
    area = np.zeros((bins_y, bins_x))
    blocks = []
    for name, master, x, y, orient in components:
        # Fill and decap cells of a finished layout would paint every row full.
        if master not in sizes or master.startswith(("FILLER", "DECAP")):
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master in block_masters:
            kind = "partition" if cell_width * cell_height > 10000 else "macro"
            blocks.append((kind, x - die[0], y - die[1], cell_width, cell_height))
            continue
        column = min(bins_x - 1, int((x - die[0] + cell_width / 2) / bin_size))
        row = min(bins_y - 1, int((y - die[1] + cell_height / 2) / bin_size))
        area[row, column] += cell_width * cell_height
    density = np.clip(area / (bin_size * bin_size), 0.0, 1.0)
    levels = np.where(density > 0.02, density_base + np.minimum(DENSITY_LEVELS - 1,
                      (density * DENSITY_LEVELS).astype(int)), 0)
    image = np.kron(levels, np.ones((BIN_PIXELS, BIN_PIXELS), dtype=int))[:height, :width]
    image = np.pad(image, ((0, height - image.shape[0]), (0, width - image.shape[1])))

    # BLOCKS, REGIONS AND DIE
    # Rows count up from the die's lower edge, as in the DEF, until the picture is turned at the end.
    def box_pixels(x0, y0, x1, y1):
        left = max(0, int(x0 * scale))
        right = min(width - 1, int(x1 * scale))
        bottom = max(0, int(y0 * scale))
        top = min(height - 1, int(y1 * scale))
        return left, right, bottom, top

    def outline(box, color):
        left, right, bottom, top = box_pixels(*box)
        image[bottom:top + 1, [left, right]] = color
        image[[bottom, top], left:right + 1] = color

    for kind, x, y, block_width, block_height in blocks:
        fill, edge = block_index[kind]
        left, right, bottom, top = box_pixels(x, y, x + block_width, y + block_height)
        image[bottom:top + 1, left:right + 1] = fill
        outline((x, y, x + block_width, y + block_height), edge)
    for x0, y0, x1, y1 in regions:
        outline((x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]), 2)
    outline((0, 0, die_width, die_height), 1)

    write_png(args.out, np.flipud(image), palette)
    print(f"{args.out}: {width} x {height} px, {len(components)} components, {len(blocks)} blocks, "
          f"{len(regions)} regions")


if __name__ == "__main__":
    main()
