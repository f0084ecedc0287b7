#!/usr/bin/env python3
"""Obstructions of one routing layer of a routed block, on a coarse grid.

Reads the block's DEF and the technology LEF, marks every tile of the grid
that a signal wire or via on the layer touches, with one tile of margin, and
prints the marked tiles as LEF RECT lines merged along each row.
"""
import argparse
import re
import sys


def lef_via_layers(text):
    """Layers of each via of a LEF."""
    layers = {}
    for match in re.finditer(r'^VIA (\S+).*?^END \1', text, re.S | re.M):
        layers[match.group(1)] = set(re.findall(r'^\s*LAYER (\S+) ;', match.group(0), re.M))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('tech_lef')
    parser.add_argument('layer')
    parser.add_argument('--tile', type=float, default=1.08)
    args = parser.parse_args()

    vias = lef_via_layers(open(args.tech_lef).read())
    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if section:
        for block in section.group(1).split(';\n'):
            match = re.search(r'-\s+(\S+)', block)
            if not match:
                continue
            found = set(re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', block))
            layers = set()
            for group in found:
                layers.update(group)
            layers.update(re.findall(r'\+ RECT (\S+)', block))
            vias[match.group(1)] = layers
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not nets:
        sys.exit('no NETS section in ' + args.def_file)

    tile = int(round(args.tile * units))
    columns = (x1 - x0) // tile + 1
    rows = (y1 - y0) // tile + 1
    marked = set()

    def mark(xa, ya, xb, yb):
        for column in range(max(0, (min(xa, xb) - x0) // tile - 1), min(columns, (max(xa, xb) - x0) // tile + 2)):
            for row in range(max(0, (min(ya, yb) - y0) // tile - 1), min(rows, (max(ya, yb) - y0) // tile + 2)):
                marked.add((column, row))

    tokens = re.findall(r'\(|\)|[^\s()]+', nets.group(1))
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token == ';' or token == '-':
            layer = None
            point = None
        elif token == '(' and layer is not None:
            coords = []
            index += 1
            while tokens[index] != ')':
                coords.append(tokens[index])
                index += 1
            if len(coords) >= 2:
                x = point[0] if coords[0] == '*' else int(coords[0])
                y = point[1] if coords[1] == '*' else int(coords[1])
                if layer == args.layer:
                    if point is None:
                        mark(x, y, x, y)
                    else:
                        mark(point[0], point[1], x, y)
                point = (x, y)
        elif token == 'RECT' and layer is not None:
            # a patch beside the current point
            while tokens[index] != ')':
                index += 1
            if layer == args.layer and point is not None:
                mark(point[0], point[1], point[0], point[1])
        elif layer is not None and token in vias and point is not None:
            if args.layer in vias[token]:
                mark(point[0], point[1], point[0], point[1])
        index += 1

    count = 0
    for row in range(rows):
        column = 0
        while column < columns:
            if (column, row) in marked:
                start = column
                while column < columns and (column, row) in marked:
                    column += 1
                xa = x0 + start * tile
                xb = min(x1, x0 + column * tile)
                ya = y0 + row * tile
                yb = min(y1, y0 + (row + 1) * tile)
                print(f'     RECT  {xa / units:g} {ya / units:g} {xb / units:g} {yb / units:g} ;')
                count += 1
            else:
                column += 1
    print(f'{len(marked)} tiles, {count} rectangles on {args.layer}', file=sys.stderr)


if __name__ == '__main__':
    main()
