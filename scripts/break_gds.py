#!/usr/bin/env python3
# ============================================================================
# break_gds.py : GDS copy with added shapes or instances
# ============================================================================
"""Copy a GDS file with rectangles or instances added, for the failing
twins of the GDS checks. Runs with the Python that carries the klayout
module.
"""

import argparse
import sys

import klayout.db as db


def fail(message):
    sys.exit(f'break_gds: {message}')


def numbers(text, count, what):
    try:
        values = [float(value) for value in text.split(',')]
    except ValueError:
        values = []
    if len(values) != count:
        fail(f'{what} {text} not understood')
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--cell', help='cell to change, the top cell if not given')
    parser.add_argument('--box', action='append', default=[], help='LAYER/DATATYPE:X1,Y1,X2,Y2 in um, in the cell')
    parser.add_argument('--instance', action='append', default=[], help='CELL:X,Y in um, placed in the cell')
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    if args.cell:
        cell = layout.cell(args.cell)
        if cell is None:
            fail(f'no cell {args.cell} in {args.source}')
    else:
        cell = layout.top_cell()
    added = []
    for text in args.box:
        layer, _, corners = text.partition(':')
        number, _, datatype = layer.partition('/')
        x1, y1, x2, y2 = numbers(corners, 4, 'box')
        index = layout.layer(int(number), int(datatype or 0))
        cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))
        added.append(f'box on {layer} at {corners}')
    for text in args.instance:
        name, _, place = text.partition(':')
        child = layout.cell(name)
        if child is None:
            fail(f'no cell {name} in {args.source}')
        x, y = numbers(place, 2, 'place')
        cell.insert(db.DCellInstArray(child.cell_index(), db.DTrans(x, y)))
        added.append(f'{name} at {place}')
    if not added:
        fail('nothing to add')
    layout.write(args.target)
    print(f'{args.target}: {args.source} with, in {cell.name}, ' + '; '.join(added))


if __name__ == '__main__':
    main()
