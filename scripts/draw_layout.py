#!/usr/bin/env python3
"""Placement picture of a DEF: cells coloured by unit, macros outlined, pins marked."""

import argparse
import re
import struct
import zlib

import numpy

UNIT_COLORS = {
    "u_mem": (40, 110, 220),
    "u_vrf": (220, 60, 60),
    "u_list": (50, 170, 60),
    "u_arith": (240, 160, 30),
    "u_seq": (150, 60, 200),
    "u_axi": (40, 190, 190),
    "u_out": (200, 200, 40),
    "u_lite": (220, 110, 170),
    "u_rec": (130, 130, 130),
    "u_clkrst": (255, 255, 255),
}
OTHER = (90, 90, 90)
MACRO = (250, 250, 210)
BACKGROUND = (16, 16, 24)
PIN = (255, 255, 255)
MARK = (60, 255, 60)

MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_256x32": (8.36, 42.0),
    "fakeregfile_128x64": (8.36, 33.6),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--highlight", help="name prefix of cells drawn larger, in white, over the rest")
    parser.add_argument("--mark", help="file of cell names drawn larger still, in green, over the highlight")
    args = parser.parse_args()
    marked_names = set(open(args.mark).read().split()) if args.mark else set()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(xa, ya, xb, yb, color, outline=False):
        ca = int((xa - x0) * args.scale)
        cb = max(ca + 1, int((xb - x0) * args.scale))
        ra = height - int((yb - y0) * args.scale)
        rb = max(ra + 1, height - int((ya - y0) * args.scale))
        ca, cb = max(0, ca), min(width, cb)
        ra, rb = max(0, ra), min(height, rb)
        if outline:
            image[ra:rb, ca:ca + 2] = color
            image[ra:rb, cb - 2:cb] = color
            image[ra:ra + 2, ca:cb] = color
            image[rb - 2:rb, ca:cb] = color
        else:
            image[ra:rb, ca:cb] = color

    # components
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    macros = []
    highlighted = []
    marked = []
    for match in pattern.finditer(section):
        name, master, x, y, orient = match.groups()
        x = int(x) / units
        y = int(y) / units
        if master in MACRO_SIZES:
            w, h = MACRO_SIZES[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                w, h = h, w
            macros.append((x, y, w, h))
            continue
        unit = name.replace("\\", "").split("/", 1)[0]
        color = UNIT_COLORS.get(unit, OTHER)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if name in marked_names:
            marked.append((x, y))
            continue
        if args.highlight and name.startswith(args.highlight):
            highlighted.append((x, y))
            continue
        box(x, y, x + 0.25, y + 0.27, color)

    for x, y in highlighted:
        box(x - 0.3, y - 0.3, x + 0.6, y + 0.6, PIN)
    for x, y in marked:
        box(x - 0.6, y - 0.6, x + 0.9, y + 0.9, MARK)
    if marked_names and len(marked) != len(marked_names):
        raise SystemExit(f"{len(marked_names) - len(marked)} marked cells are not in {args.def_file}")

    for x, y, w, h in macros:
        box(x, y, x + w, y + h, MACRO)
        box(x, y, x + w, y + h, (0, 0, 0), outline=True)

    # pins
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
        x, y = (int(value) / units for value in match.groups())
        box(x - 0.4, y - 0.4, x + 0.4, y + 0.4, PIN)

    write_png(args.png_file, image)
    print(f"wrote {args.png_file}: {width} x {height} pixels")


if __name__ == "__main__":
    main()
