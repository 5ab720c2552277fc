#!/usr/bin/env python3
"""Layout picture of a level from its DEF and LEFs: macros, partitions and cell density.

usage: layout_picture.py --def DEF --lef A.lef [B.lef ...] --out PNG [--width 800] [--added-since START.def]
"""
import argparse
import re
import struct
import zlib
from pathlib import Path

# Colours
BACKGROUND = (255, 255, 255)
CORE = (238, 238, 238)
CELLS = (40, 80, 160)
MACRO = (200, 60, 40)
PARTITION = (60, 150, 80)
HIGHLIGHT = (240, 150, 0)

# Filler and decap cells fill the rows after routing and say nothing of the logic
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            kind = re.search(r"CLASS\s+(\w+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    parts = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", section, re.S):
        parts.append((match[1], match[2], float(match[3]) / units, float(match[4]) / units, match[5]))
    return die, parts


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--added-since", help="a start DEF: instances that it lacks are drawn on top, in orange")
    args = parser.parse_args()
    highlight = {name for name, *_ in read_def(args.added_since)[1]} if args.added_since else None

    sizes = lef_sizes(args.lef)
    (x0, y0, x1, y1), parts = read_def(args.def_path)
    scale = args.width / (x1 - x0)
    width, height = args.width, max(1, round((y1 - y0) * scale))
    area = [0.0] * (width * height)
    blocks = []
    marked = []
    for name, master, x, y, orient in parts:
        if master not in sizes:
            raise SystemExit(f"layout_picture: no LEF size for {master}")
        w, h, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if kind == "BLOCK":
            blocks.append((master, x, y, w, h))
            continue
        if FILL.match(master):
            continue
        px = min(width - 1, int((x + w / 2 - x0) * scale))
        py = min(height - 1, int((y1 - y - h / 2) * scale))
        area[py * width + px] += w * h
        if highlight is not None and name not in highlight:
            marked.append((px, py))
    pixel_area = (1 / scale) ** 2
    pixels = []
    for value in area:
        share = min(1.0, value / pixel_area / 0.8)
        pixels.append(tuple(round(c0 + (c1 - c0) * share) for c0, c1 in zip(CORE, CELLS)))
    for master, x, y, w, h in blocks:
        colour = MACRO if master.startswith("fakeram") else PARTITION
        left, right = int((x - x0) * scale), int((x + w - x0) * scale)
        top, bottom = int((y1 - y - h) * scale), int((y1 - y) * scale)
        for py in range(max(0, top), min(height, bottom)):
            for px in range(max(0, left), min(width, right)):
                edge = py in (top, bottom - 1) or px in (left, right - 1)
                pixels[py * width + px] = BACKGROUND if edge else colour
    for px, py in marked:
        for qy in range(max(0, py - 1), min(height, py + 2)):
            for qx in range(max(0, px - 1), min(width, px + 2)):
                pixels[qy * width + qx] = HIGHLIGHT
    write_png(args.out, pixels, width, height)
    print(f"layout_picture: {args.out} {width}x{height}, {len(parts)} instances, {len(blocks)} blocks"
          + (f", {len(marked)} added" if highlight is not None else ""))


if __name__ == "__main__":
    main()
