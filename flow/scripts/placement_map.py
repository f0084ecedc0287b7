#!/usr/bin/env python3
"""Placement picture of a level: cells coloured by their top-level module."""
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 190),
           (0, 128, 128), (230, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
           (128, 128, 0), (255, 215, 180), (0, 0, 128)]
MACRO = (40, 40, 40)
BLOCKAGE = (215, 215, 215)
PIN = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    dump, image, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    records = [line.split()[:6] for line in open(dump)]
    # A partition's own dump, if given, is drawn inside every copy of it.
    inner = [line.split()[:6] for line in open(sys.argv[4])][1:] if len(sys.argv) > 4 else []
    orients = {line.split()[1]: line.split()[6] for line in open(dump) if line.startswith("macro ") and len(line.split()) > 6}
    width_um, height_um = float(records[0][1]), float(records[0][2])
    width, height = int(width_um * scale) + 1, int(height_um * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # A module that holds most of the cells is split one level further.
    def first(name):
        return name.split("/")[0] if "/" in name else "(top)"
    cells = [name for kind, name, *box in records[1:] if kind == "cell"]
    counts = {}
    for name in cells:
        counts[first(name)] = counts.get(first(name), 0) + 1
    large = {module for module, count in counts.items() if count > len(cells) / 2}

    def module_of(name):
        parts = name.split("/")
        if first(name) in large and len(parts) > 2:
            return "/".join(parts[:2])
        return first(name)

    modules = {}
    for kind, name, *box in records[1:]:
        box = [float(value) for value in box]
        if kind == "blockage":
            fill(*box, BLOCKAGE)
    for kind, name, *box in records[1:]:
        box = [float(value) for value in box]
        if kind == "cell":
            module = module_of(name)
            if module not in modules:
                modules[module] = PALETTE[len(modules) % len(PALETTE)]
            fill(*box, modules[module])
        elif kind == "macro":
            fill(*box, MACRO)
    shades = {}
    inner_counts = {}
    for inner_kind, inner_name, *inner_box in inner:
        if inner_kind == "cell":
            inner_counts[first(inner_name)] = inner_counts.get(first(inner_name), 0) + 1
    inner_large = {module for module, count in inner_counts.items() if count > sum(inner_counts.values()) / 2}

    def inner_module_of(name):
        parts = name.split("/")
        if first(name) in inner_large and len(parts) > 2:
            return "/".join(parts[:2])
        return first(name) if "/" in name else "(partition)"

    for kind, name, *box in records[1:]:
        if kind != "macro" or not inner:
            continue
        x0, y0, x1, y1 = [float(value) for value in box]
        mirrored = orients.get(name) in ("MY", "R180")
        for inner_kind, inner_name, *inner_box in inner:
            if inner_kind not in ("cell", "macro"):
                continue
            a0, b0, a1, b1 = [float(value) for value in inner_box]
            if mirrored:
                a0, a1 = (x1 - x0) - a1, (x1 - x0) - a0
            if inner_kind == "macro":
                colour = (90, 90, 90)
            else:
                module = inner_module_of(inner_name)
                if module not in shades:
                    base = PALETTE[(len(shades) + 9) % len(PALETTE)]
                    shades[module] = tuple(96 + value * 5 // 8 for value in base)
                colour = shades[module]
            fill(x0 + a0, y0 + b0, x0 + a1, y0 + b1, colour)
    for kind, name, *box in records[1:]:
        if kind == "pin":
            x0, y0, x1, y1 = [float(value) for value in box]
            fill(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3, PIN)
    write_png(image, width, height, pixels)
    for module, colour in sorted(modules.items()):
        print(f"{module:28} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")
    for module, colour in sorted(shades.items()):
        print(f"partition {module:18} #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}")


if __name__ == "__main__":
    main()
