#!/usr/bin/env python3
import argparse
import re
import sys


def lef_layers(text):
    """Routing layers of a LEF, and the layers of each of its vias."""
    routing = set(re.findall(r'^LAYER (\S+)\s+TYPE ROUTING ;', text, re.M))
    vias = {}
    for match in re.finditer(r'^VIA (\S+).*?^END \1', text, re.S | re.M):
        vias[match.group(1)] = set(re.findall(r'^\s*LAYER (\S+) ;', match.group(0), re.M))
    return routing, vias


def def_vias(text):
    """Layers of each via of a DEF's VIAS section."""
    vias = {}
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if not section:
        return vias
    for block in section.group(1).split(';\n'):
        match = re.search(r'-\s+(\S+)', block)
        if not match:
            continue
        layers = set()
        for group in re.findall(r'\+ LAYERS (\S+) (\S+) (\S+)', block):
            layers.update(group)
        layers.update(re.findall(r'\+ RECT (\S+)', block))
        vias[match.group(1)] = layers
    return vias


def marked_tiles(text, routing, vias, layer_name, tile):
    """Tiles of the die that the layer's wires and vias touch, with one of margin."""
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not nets:
        sys.exit('open_layer: no NETS section in the DEF')
    columns = (x1 - x0) // tile + 1
    rows = (y1 - y0) // tile + 1
    marked = set()

    def mark(xa, ya, xb, yb):
        for column in range(max(0, (min(xa, xb) - x0) // tile - 1), min(columns, (max(xa, xb) - x0) // tile + 2)):
            for row in range(max(0, (min(ya, yb) - y0) // tile - 1), min(rows, (max(ya, yb) - y0) // tile + 2)):
                marked.add((column, row))

    # Follow the layer through every via, because a path changes layer at
    # each via it passes and the one named after ROUTED or NEW holds only up
    # to the first.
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
                if layer == layer_name:
                    if point is None:
                        mark(x, y, x, y)
                    else:
                        mark(point[0], point[1], x, y)
                point = (x, y)
        elif token == 'RECT' and layer is not None:
            # patch beside the current point
            while tokens[index] != ')':
                index += 1
            if layer == layer_name and point is not None:
                mark(point[0], point[1], point[0], point[1])
        elif layer is not None and token in vias and point is not None:
            if layer_name in vias[token]:
                mark(point[0], point[1], point[0], point[1])
            ends = vias[token] & routing
            if layer not in ends or len(ends) != 2:
                sys.exit(f'open_layer: via {token} at {point} does not join {layer} to another layer')
            layer = (ends - {layer}).pop()
        index += 1
    return marked, (x0, y0, x1, y1), columns, rows


def tile_rects(marked, die, columns, rows, tile, units):
    """LEF RECT lines of the marked tiles, merged along each row."""
    x0, y0, x1, y1 = die
    lines = []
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
                lines.append(f'     RECT  {xa / units:g} {ya / units:g} {xb / units:g} {yb / units:g} ;')
            else:
                column += 1
    return lines


def replace_obstruction(lines, layer_name, rects):
    """The LEF's lines with the layer's OBS rectangles replaced by rects."""
    start = lines.index('  OBS') if '  OBS' in lines else -1
    if start < 0:
        sys.exit('open_layer: the LEF has no OBS')
    end = lines.index('  END', start)
    try:
        first = lines.index(f'    LAYER {layer_name} ;', start, end)
    except ValueError:
        sys.exit(f'open_layer: the LEF has no obstruction on {layer_name}')
    last = first + 1
    while last < end and lines[last].strip().startswith('RECT'):
        last += 1
    if last == first + 1:
        sys.exit(f'open_layer: the obstruction on {layer_name} has no rectangle')
    if rects:
        return lines[:first + 1] + rects + lines[last:]
    return lines[:first] + lines[last:]


def main():
    parser = argparse.ArgumentParser(description='Cut the whole-layer obstruction of a routed block '
                                     'down to the tiles that its own wires and vias touch.')
    parser.add_argument('def_file')
    parser.add_argument('tech_lef')
    parser.add_argument('layer')
    parser.add_argument('lef', help='abstract whose obstruction on the layer is replaced')
    parser.add_argument('--output', help='LEF to write, by default the abstract itself')
    parser.add_argument('--tile', type=float, default=1.08)
    args = parser.parse_args()

    routing, vias = lef_layers(open(args.tech_lef).read())
    text = open(args.def_file).read()
    vias.update(def_vias(text))
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    tile = int(round(args.tile * units))
    marked, die, columns, rows = marked_tiles(text, routing, vias, args.layer, tile)
    del text
    rects = tile_rects(marked, die, columns, rows, tile, units)

    lines = open(args.lef).read().split('\n')
    lines = replace_obstruction(lines, args.layer, rects)
    with open(args.output or args.lef, 'w') as output:
        output.write('\n'.join(lines))
    print(f'{args.layer} obstruction cut to {len(rects)} rectangles ({len(marked)} of {columns * rows} tiles)')


if __name__ == '__main__':
    main()
