#!/usr/bin/env python3
import argparse
import re

import numpy as np

from image import read_def, read_sizes, write_png

BACKGROUND = (16, 16, 24)
BLOCK_EDGE = (200, 200, 200)
# Drawn in this order, so the upper layers lie on top.
LAYERS = ("M5", "M6", "M7")
SUPPLY_COLORS = {
    "VDD": {"M5": (110, 40, 40), "M6": (190, 70, 60), "M7": (255, 140, 110)},
    "VSS": {"M5": (40, 60, 110), "M6": (60, 110, 190), "M7": (120, 180, 255)},
}
VIA_COLOR = (255, 255, 255)
UPPER_VIAS = ("via5_6", "via6_7")
VIA_SIZE = 0.2                          # um a side, to mark a via's place only


def supply_shapes(path, nets):
    """Stripes (net, layer, x0, y0, x1, y1) and the places (net, x, y) of their vias above M5, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    stripes = []
    vias = []
    for block in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or head.group(1) not in nets:
            continue
        net = head.group(1)
        for layer, width, points, via in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ ((?:\( [-\d*]+ [-\d*]+ \) ?)+)(\S*)", block):
            corners = re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points)
            if via:
                if not via.lower().startswith(UPPER_VIAS):
                    continue
                x, y = corners[0]
                vias.append((net, float(x) / units, float(y) / units))
                continue
            if layer not in LAYERS or len(corners) != 2:
                continue
            (x0, y0), (x1, y1) = corners
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(v) / units for v in (x0, y0, x1, y1))
            half = float(width) / units / 2
            stripes.append((net, layer, min(x0, x1) - half, min(y0, y1) - half,
                            max(x0, x1) + half, max(y0, y1) + half))
    return stripes, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    area_x0, area_y0, area_x1, area_y1 = args.area
    scale = args.width / (area_x1 - area_x0)
    width = args.width
    height = int(round((area_y1 - area_y0) * scale))

    palette = [BACKGROUND, BLOCK_EDGE, VIA_COLOR]
    color_index = {}
    for net, colors in SUPPLY_COLORS.items():
        for layer in LAYERS:
            color_index[net, layer] = len(palette)
            palette.append(colors[layer])
    image = np.zeros((height, width), dtype=int)

    def paint(x0, y0, x1, y1, index, outline=False):
        left = int(np.floor((x0 - area_x0) * scale))
        right = int(np.ceil((x1 - area_x0) * scale))
        bottom = int(np.floor((y0 - area_y0) * scale))
        top = int(np.ceil((y1 - area_y0) * scale))
        if right < 0 or left >= width or top < 0 or bottom >= height:
            return
        clipped = (max(0, left), min(width, right), max(0, bottom), min(height, top))
        if outline:
            for column in (left, right - 1):
                if 0 <= column < width:
                    image[clipped[2]:clipped[3], column] = index
            for row in (bottom, top - 1):
                if 0 <= row < height:
                    image[row, clipped[0]:clipped[1]] = index
        else:
            image[clipped[2]:clipped[3], clipped[0]:clipped[1]] = index

    stripes, vias = supply_shapes(args.def_path, SUPPLY_COLORS)
    for layer in LAYERS:
        for net, stripe_layer, x0, y0, x1, y1 in stripes:
            if stripe_layer == layer:
                paint(x0, y0, x1, y1, color_index[net, layer])
    for net, x, y in vias:
        paint(x - VIA_SIZE / 2, y - VIA_SIZE / 2, x + VIA_SIZE / 2, y + VIA_SIZE / 2, 2)

    # BLOCK OUTLINES
    sizes, block_masters = read_sizes(args.lef)
    die, components, regions = read_def(args.def_path)
    for name, master, x, y, orient in components:
        if master in block_masters:
            block_width, block_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                block_width, block_height = block_height, block_width
            paint(x, y, x + block_width, y + block_height, 1, outline=True)

    write_png(args.out, image[::-1], palette)
    print(f"{args.out}: {width} x {height} px, {len(stripes)} stripes, {len(vias)} vias")


if __name__ == "__main__":
    main()
