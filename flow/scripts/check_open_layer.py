#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb


def lef_shapes(text, macro, layer_name):
    """Size, obstruction and pin rectangles of a macro on one layer, in um."""
    match = re.search(rf'^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}', text, re.S | re.M)
    if not match:
        sys.exit(f'check_open_layer: no macro {macro} in the LEF')
    body = match.group(1)
    width, height = (float(value) for value in re.search(r'SIZE (\S+) BY (\S+) ;', body).groups())
    obstruction = []
    pins = []
    target = None
    layer = None
    for line in body.split('\n'):
        words = line.split()
        if not words:
            continue
        if words[0] == 'OBS':
            target = obstruction
        elif words[0] == 'PORT':
            target = pins
        elif words[0] == 'END' and len(words) == 1:
            target = None
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'POLYGON' and layer == layer_name and target is not None:
            sys.exit(f'check_open_layer: polygons on {layer_name} are not read')
        elif words[0] == 'RECT' and layer == layer_name and target is not None:
            target.append(tuple(float(value) for value in words[1:5]))
    return width, height, obstruction, pins


def gds_layer(layer_map, layer_name):
    """GDS layer and datatype of a layer name in a KLayout technology file."""
    match = re.search(rf"'{re.escape(layer_name)} : (\d+)/(\d+)'", open(layer_map).read())
    if not match:
        sys.exit(f'check_open_layer: {layer_name} is not in {layer_map}')
    return int(match.group(1)), int(match.group(2))


def region(rects, dbu):
    result = kdb.Region()
    for rect in rects:
        result.insert(kdb.DBox(*rect).to_itype(dbu))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser(description='Check that the obstruction of an abstract covers every shape '
                                     'of the block on one layer, grown by the spacing margin.')
    parser.add_argument('gds')
    parser.add_argument('lef')
    parser.add_argument('macro')
    parser.add_argument('layer')
    parser.add_argument('layer_map', help='KLayout technology file that maps the layer to its GDS number')
    parser.add_argument('--margin', type=float, default=0.05, help='um kept clear around every shape')
    parser.add_argument('--origin', default='0,0', help='x,y of the block in the frame of --wire (R0 only)')
    parser.add_argument('--wire', action='append', default=[],
                        help='x0,y0,x1,y1 of a wire that must land on the obstruction')
    args = parser.parse_args()

    width, height, obstruction, pins = lef_shapes(open(args.lef).read(), args.macro, args.layer)
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.macro)
    if cell is None:
        sys.exit(f'check_open_layer: no cell {args.macro} in {args.gds}')
    number, datatype = gds_layer(args.layer_map, args.layer)
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f'check_open_layer: no {args.layer} ({number}/{datatype}) in {args.gds}')
    dbu = layout.dbu
    margin = int(round(args.margin / dbu))

    shapes = kdb.Region(cell.begin_shapes_rec(index))
    shapes.merge()
    die = region([(0, 0, width, height)], dbu)
    blocked = region(obstruction, dbu)
    pinned = region(pins, dbu)
    print(f'{args.layer} of {args.macro}: {shapes.count()} polygons in the GDS, '
          f'{len(obstruction)} obstruction and {len(pins)} pin rectangles in the LEF')

    # COVER
    # Supply straps are pins of the abstract, which the top router keeps its
    # spacing from, so only what lies outside the pins needs the obstruction.
    free = shapes - pinned
    grown = free.sized(margin)
    open_parts = (grown & die) - blocked - pinned
    outside = grown - die
    missed = sorted(shapes.interacting(open_parts).each(), key=lambda polygon: polygon.bbox().bottom)
    at_edge = sorted(shapes.interacting(outside).each(), key=lambda polygon: polygon.bbox().bottom)
    print(f'{len(missed)} polygons come closer than {args.margin:g} um to open {args.layer} '
          f'({open_parts.area() * dbu * dbu:.3f} um2 uncovered)')
    for polygon in missed[:10]:
        box = polygon.bbox().to_dtype(dbu)
        print(f'  missed ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})')
    print(f'{len(at_edge)} polygons lie within {args.margin:g} um of the block edge')
    for polygon in at_edge[:10]:
        box = polygon.bbox().to_dtype(dbu)
        print(f'  at edge ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})')
    failed = len(missed) > 0 or len(at_edge) > 0

    # WIRES
    x, y = (float(value) for value in args.origin.split(','))
    for wire in args.wire:
        xa, ya, xb, yb = (float(value) for value in wire.split(','))
        local = region([(xa - x, ya - y, xb - x, yb - y)], dbu)
        overlap = (local & blocked).area() * dbu * dbu
        verdict = 'lands on the obstruction' if overlap > 0 else 'misses the obstruction'
        print(f'wire ({xa:g}, {ya:g}) ({xb:g}, {yb:g}) {verdict} ({overlap:.5f} um2)')
        failed = failed or overlap == 0

    print('FAIL' if failed else 'PASS')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
