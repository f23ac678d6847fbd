#!/usr/bin/env python3
import argparse
import collections
import json
import re
import struct
import sys
import zlib

TILE = 4
COLUMNS, ROWS = 127, 96
LEGEND_WIDTH = 200
PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 240, 240),
    (240, 50, 230), (210, 245, 60), (0, 128, 128), (170, 110, 40), (128, 0, 0), (0, 0, 128),
    (255, 250, 160), (170, 255, 195), (128, 128, 0), (255, 215, 180), (220, 190, 255), (100, 60, 0),
    (0, 90, 50), (250, 190, 212),
]
FIXED = {"pins": (90, 90, 90), "io gearing": (0, 0, 0), "clocks": (255, 215, 0), "other": (180, 180, 180)}
BACKGROUND, DEVICE = (255, 255, 255), (235, 235, 235)
CLOCK_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "TRELLIS_ECLKBUF", "DCSC", "ECLKBRIDGECS"}

# 3x5 glyphs, one 3-bit row each, top row first
FONT = {
    "0": "75557", "1": "26227", "2": "71747", "3": "71717", "4": "55711", "5": "74717", "6": "74757",
    "7": "71111", "8": "75757", "9": "75717", "A": "25755", "B": "65656", "C": "34443", "D": "65556",
    "E": "74647", "F": "74644", "G": "34553", "H": "55755", "I": "72227", "J": "11152", "K": "55655",
    "L": "44447", "M": "57755", "N": "65555", "O": "25552", "P": "65644", "Q": "25563", "R": "65655",
    "S": "34216", "T": "72222", "U": "55557", "V": "55552", "W": "55775", "X": "55255", "Y": "55222",
    "Z": "71247", "_": "00007", ".": "00002", "[": "64446", "]": "31113", "-": "00700", "/": "11244",
    " ": "00000",
}


def group_of(cell_name, cell_type):
    if cell_type in ("TRELLIS_IO",):
        return "pins"
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return "io gearing"
    if cell_type in CLOCK_CELLS:
        return "clocks"
    parts = cell_name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\[\d+\]$", "", parts[1]) if parts[1].startswith("g_") else parts[1]
    if len(parts) > 1:
        return parts[0]
    return "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[y] for v in pixel) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(pixels, x, y, text, colour, scale=2):
    # a title wider than the picture is cut at its edge
    width = len(pixels[0])
    for char in text.upper():
        if x + 3 * scale > width:
            break
        rows = FONT.get(char, FONT[" "])
        for row, bits in enumerate(rows):
            value = int(bits)
            for column in range(3):
                if value & (4 >> column):
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[y + row * scale + dy][x + column * scale + dx] = colour
        x += 4 * scale


def main():
    parser = argparse.ArgumentParser(description="Draw the placement of a routed nextpnr-ecp5 JSON as a PNG.")
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"placement_png: {error}")
    module = next(iter(design["modules"].values()))

    tiles = collections.defaultdict(collections.Counter)
    sizes = collections.Counter()
    placed = 0
    for name, cell in module["cells"].items():
        site = cell["attributes"].get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", site)
        if match is None:
            continue
        group = group_of(name, cell["type"])
        tiles[(int(match.group(1)), int(match.group(2)))][group] += 1
        sizes[group] += 1
        placed += 1
    if placed < 0.9 * len(module["cells"]):
        sys.exit(f"placement_png: only {placed} of {len(module['cells'])} cells placed in {args.routed}")

    colours = dict(FIXED)
    logic_groups = [g for g, _ in sizes.most_common() if g not in FIXED]
    for group, colour in zip(logic_groups, PALETTE):
        colours[group] = colour
    for group in logic_groups[len(PALETTE):]:
        colours[group] = FIXED["other"]

    width, height = COLUMNS * TILE + LEGEND_WIDTH, max(ROWS * TILE, 40 + 14 * len(sizes))
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for y in range(ROWS * TILE):
        for x in range(COLUMNS * TILE):
            pixels[y][x] = DEVICE

    for (column, row), counts in tiles.items():
        # IO and clock cells sit on the device edge with logic near them; draw them on top.
        ranked = sorted(counts, key=lambda g: (g in FIXED and g != "other", counts[g]))
        colour = colours[ranked[-1]]
        for dy in range(TILE - 1):
            for dx in range(TILE - 1):
                pixels[row * TILE + dy][column * TILE + dx] = colour

    x0 = COLUMNS * TILE + 10
    y = 6
    if args.title:
        draw_text(pixels, x0, y, args.title[:30], (0, 0, 0))
        y += 18
    for group in [g for g, _ in sizes.most_common()]:
        for dy in range(8):
            for dx in range(8):
                pixels[y + dy][x0 + dx] = colours[group]
        draw_text(pixels, x0 + 12, y - 1, f"{group[:18]} {sizes[group]}", (0, 0, 0))
        y += 14
        if y > height - 14:
            break

    write_png(args.png, width, height, pixels)
    print(f"placement_png: {placed} cells in {len(tiles)} tiles, {args.png}")


if __name__ == "__main__":
    main()
