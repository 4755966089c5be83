#!/usr/bin/env python3
# ============================================================================
# mask_list.py : masks to make again between two releases' GDS
# ============================================================================
"""Compare an older and a newer GDS of the block layer by layer and list the
masks that differ.

Runs with the Python that carries the klayout module. A metal-only change
may differ in the top cell's own shapes and in its via instances alone.
Every other cell must be the same, shape for shape, and every instance of
a cell that is not a via must stay where it was. Via cells (one cut layer
and its two metals, nothing placed inside) can come and go with the wiring.
"""

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ============================================================================
# Layer map
# ============================================================================
# Layers below M1 (V0 included) and the threshold voltage and SRAM layers
# make the devices. Markers are no mask.
FRONT_END = {'WELL', 'FIN', 'GATE', 'DUMMY', 'GCUT', 'ACTIVE', 'NSELECT', 'PSELECT', 'LIG', 'LISD', 'V0',
             'SDT', 'SLVT', 'LVT', 'SRAMVT', 'SRAMDRC', 'P_SUB'}
MARKERS = {'BOUNDARY', 'TEXT', 'DIE AREA', 'DIEAREA', 'COMP'}
PURPOSES = {'drawing', 'pin', 'label', 'net', 'blockage'}
METAL = re.compile(r'^M([1-9])$')
VIA = re.compile(r'^V([1-9])$')
TECH_ENTRY = re.compile(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'")


def layer_class(name):
    upper = name.upper()
    if METAL.match(upper):
        return 'metal'
    if VIA.match(upper):
        return 'via'
    if upper in FRONT_END:
        return 'device'
    if upper in MARKERS:
        return 'marker'
    return None


def read_layer_map(properties, tech):
    """(layer, datatype) -> (name, purpose, class), from the layer properties
    and then, for what they leave out, the technology's LEF/DEF layer map."""
    layers = {}
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f'layer map {properties} not read: {error}')
    for entry in root.iter('properties'):
        source = entry.findtext('source') or ''
        title = entry.findtext('name') or ''
        match = re.match(r'^\s*(\d+)/(\d+)@', source)
        label = re.match(r'^\s*\d+\s*/\s*\d+\s+(.+?)\s*$', title)
        if not match or not label:
            continue
        words = label.group(1).rsplit(' ', 1)
        if len(words) == 2 and words[1].lower() in PURPOSES:
            name, purpose = words[0].strip(), words[1].lower()
        else:
            name, purpose = label.group(1), 'drawing'
        layers[(int(match.group(1)), int(match.group(2)))] = (name, purpose)
    if tech:
        try:
            with open(tech) as handle:
                text = handle.read()
        except OSError as error:
            fail(f'technology {tech} not read: {error}')
        for name, layer, datatype in TECH_ENTRY.findall(text):
            base, _, purpose = name.partition('.')
            layers.setdefault((int(layer), int(datatype)), (base, purpose.lower() or 'drawing'))
    if not layers:
        fail(f'no layer in {properties}')
    classified = {}
    for key, (name, purpose) in layers.items():
        kind = layer_class(name)
        if kind is None:
            fail(f'layer {name} ({key[0]}/{key[1]}) of the layer map has no class')
        classified[key] = (name, purpose, kind)
    return classified


# ============================================================================
# Layouts
# ============================================================================
def fail(message):
    print(f'FAIL mask-list: {message}')
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail(f'no GDS {path}')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f'{path} not read: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f'{path} has {len(tops)} top cells, not one')
    return layout, tops[0]


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def via_cells(layout, layers):
    """Cells without children whose shapes lie on one via layer Vn and the
    metals Mn and Mn+1 alone, which the router places as wiring."""
    vias = set()
    for cell in layout.each_cell():
        if cell.is_top() or cell.child_cells():
            continue
        names = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                names.add(layers.get(layer_key(layout, index), ('?', '', None))[0].upper())
        cuts = [int(VIA.match(name).group(1)) for name in names if VIA.match(name)]
        if len(cuts) == 1 and names <= {f'V{cuts[0]}', f'M{cuts[0]}', f'M{cuts[0] + 1}'}:
            vias.add(cell.name)
    return vias


def via_shapes(layout, cell_index):
    """Shapes and box of a via cell per layer."""
    cell = layout.cell(cell_index)
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            shapes[layer_key(layout, index)] = cell.shapes(index).size()
    return shapes


# ============================================================================
# Differences
# ============================================================================
class Differences:
    """What LayoutDiff reports, sorted into the top cell's shapes, the top
    cell's instances and the contents of every other cell."""

    def __init__(self, old, new, top_name):
        self.layouts = {'old': old, 'new': new}
        self.top_name = top_name
        self.cell = None
        self.layer = None
        self.cells_only = {'old': [], 'new': []}
        self.cells_changed = {}
        self.shapes = {}
        self.search = {}
        self.instances = {'old': [], 'new': []}

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, box, what):
        if self.cell != self.top_name:
            self.cells_changed.setdefault(self.cell, []).append(f'{what} on {self.layer[0]}/{self.layer[1]} '
                                                                f'only in the {side} GDS')
            return
        counts = self.shapes.setdefault(self.layer, {'old': 0, 'new': 0})
        counts[side] += 1
        self.search.setdefault(self.layer, []).append(box)

    # The array handed over lives for the call alone, so its figures are copied
    def instance(self, side, array):
        layout = self.layouts[side]
        name = layout.cell(array.cell_index).name
        if self.cell != self.top_name:
            self.cells_changed.setdefault(self.cell, []).append(f'instance of {name} at {array.trans} '
                                                                f'only in the {side} GDS')
            return
        self.instances[side].append((name, array.cell_index, str(array.trans), array.bbox(layout).dup()))

    def connect(self, diff):
        diff.on_begin_cell(self.begin_cell)
        diff.on_begin_layer(self.begin_layer)
        diff.on_cell_in_a_only(lambda cell: self.cells_only['old'].append(cell.name))
        diff.on_cell_in_b_only(lambda cell: self.cells_only['new'].append(cell.name))
        diff.on_instance_in_a_only(lambda array, prop: self.instance('old', array))
        diff.on_instance_in_b_only(lambda array, prop: self.instance('new', array))
        for side, suffix in (('old', 'a'), ('new', 'b')):
            for kind in ('polygon', 'path', 'box', 'edge', 'text'):
                event = getattr(diff, f'on_{kind}_in_{suffix}_only')
                event(lambda item, prop, side=side, kind=kind: self.shape(side, item.bbox(), kind))


def flat_region(layout, top, index, search):
    if index is None:
        return db.Region()
    iterator = db.RecursiveShapeIterator(layout, top, index, search, False)
    return db.Region(iterator)


# ============================================================================
# Windows
# ============================================================================
def read_windows(args):
    windows = []
    for text in args.window or []:
        windows.append(parse_window(text, f'window{len(windows)}', f'--window {text}'))
    if args.windows:
        try:
            with open(args.windows) as handle:
                for number, line in enumerate(handle, 1):
                    line = line.split('#', 1)[0].strip()
                    if not line:
                        continue
                    fields = line.split()
                    if len(fields) == 5:
                        windows.append(parse_window(','.join(fields[1:]), fields[0], f'{args.windows}:{number}'))
                    elif len(fields) == 4:
                        windows.append(parse_window(','.join(fields), f'window{len(windows)}', f'{args.windows}:{number}'))
                    else:
                        fail(f'{args.windows}:{number}: not NAME X1 Y1 X2 Y2: {line}')
        except OSError as error:
            fail(f'windows {args.windows} not read: {error}')
    return windows


def parse_window(text, name, where):
    try:
        x1, y1, x2, y2 = (float(value) for value in text.replace(' ', '').split(','))
    except ValueError:
        fail(f'{where}: window not understood, give X1,Y1,X2,Y2 in um')
    if x2 <= x1 or y2 <= y1:
        fail(f'{where}: window {text} is empty')
    return name, db.DBox(x1, y1, x2, y2)


# ============================================================================
# Comparison
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('old', help='GDS of the release the masks were made for')
    parser.add_argument('new', help='GDS of the change')
    parser.add_argument('--layer-map', required=True, help='KLayout layer properties of the platform (.lyp)')
    parser.add_argument('--tech', help='KLayout technology of the platform (.lyt), for layers the map leaves out')
    parser.add_argument('--out', required=True, help='folder for mask_list.txt and mask_list.tsv')
    parser.add_argument('--m1-reason', help='why M1 changes, which makes an M1 change pass')
    parser.add_argument('--window', action='append', help='X1,Y1,X2,Y2 in um, repeated for each window')
    parser.add_argument('--windows', help='file of windows, one a line: NAME X1 Y1 X2 Y2 in um')
    args = parser.parse_args()

    start = time.time()
    layers = read_layer_map(args.layer_map, args.tech)
    windows = read_windows(args)
    old, old_top = read_layout(args.old)
    new, new_top = read_layout(args.new)
    loaded = time.time() - start
    failures = []
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f'database units differ: {old.dbu} and {new.dbu} um')
    if old_top.name != new_top.name:
        fail(f'top cells differ: {old_top.name} and {new_top.name}')
    top_name = old_top.name
    dbu = old.dbu

    # Cells, instances and shapes
    vias = {'old': via_cells(old, layers), 'new': via_cells(new, layers)}
    differences = Differences(old, new, top_name)
    diff = db.LayoutDiff()
    differences.connect(diff)
    # Verbose makes LayoutDiff report each shape and instance, not only that a cell differs
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.DontSummarizeMissingLayers)
    same = diff.compare(old, new, flags)
    compared = time.time() - start - loaded

    recorded = (differences.cells_only['old'] or differences.cells_only['new'] or differences.cells_changed
                or differences.shapes or differences.instances['old'] or differences.instances['new'])
    if not same and not recorded:
        failures.append('the layouts differ in what this comparison does not list (layer names, bounding boxes '
                        'or meta data)')
    via_notes = []
    for side in ('old', 'new'):
        for name in sorted(differences.cells_only[side]):
            if name in vias[side]:
                via_notes.append(f'via cell {name} only in the {side} GDS')
                continue
            failures.append(f'cell {name} only in the {side} GDS')
    for name, changes in sorted(differences.cells_changed.items()):
        failures.append(f'cell {name} differs inside: {len(changes)} differences, first {changes[0]}')

    # Via instances are wiring: their shapes join the top cell's on each layer
    moved = {'old': [], 'new': []}
    for side in ('old', 'new'):
        layout = differences.layouts[side]
        for name, cell_index, trans, box in differences.instances[side]:
            if name not in vias[side]:
                moved[side].append(f'{name} at {trans}')
                continue
            for key, count in via_shapes(layout, cell_index).items():
                counts = differences.shapes.setdefault(key, {'old': 0, 'new': 0})
                counts[side] += count
                differences.search.setdefault(key, []).append(box)
    for side in ('old', 'new'):
        if moved[side]:
            failures.append(f'{len(moved[side])} instances of cells other than vias only in the {side} GDS '
                            f'(placement changed), first {moved[side][0]}')

    # Area of each layer's XOR, near the differences alone
    rows = []
    xor_regions = {}
    for key in sorted(differences.shapes):
        name, purpose, kind = layers.get(key, (f'{key[0]}/{key[1]}', '?', 'unmapped'))
        search = db.Region(differences.search[key]).merged()
        old_index = old.find_layer(key[0], key[1])
        new_index = new.find_layer(key[0], key[1])
        xor = flat_region(old, old_top, old_index, search) ^ flat_region(new, new_top, new_index, search)
        xor.merge()
        xor_regions[key] = xor
        counts = differences.shapes[key]
        rows.append((key, name, purpose, kind, counts['old'], counts['new'], xor.area() * dbu * dbu, xor.count()))

    # Verdict per layer. A mask is made from the merged shapes, so a metal or
    # via layer whose shapes differ while its XOR is empty (a via landing
    # inside a pin, say) keeps its mask.
    masks = []
    notes = []
    verdicts = {}
    for key, name, purpose, kind, old_only, new_only, area, pieces in rows:
        label = f'{name} {purpose} ({key[0]}/{key[1]})'
        if kind == 'device':
            verdicts[key] = 'FAIL'
            failures.append(f'device layer {label} differs: {old_only + new_only} shapes, {area:.4f} um2')
        elif kind == 'unmapped':
            verdicts[key] = 'FAIL'
            failures.append(f'layer {key[0]}/{key[1]} is not in the layer map and differs: {old_only + new_only} shapes')
        elif kind == 'marker':
            verdicts[key] = 'no mask'
        elif not pieces:
            verdicts[key] = 'same'
            notes.append(f'{label}: {old_only + new_only} shapes differ, the merged geometry does not')
        else:
            verdicts[key] = 'new mask'
            if name not in masks:
                masks.append(name)
            if name.upper() == 'M1':
                if args.m1_reason:
                    notes.append(f'M1 changes ({label}), reason given: {args.m1_reason}')
                else:
                    verdicts[key] = 'FAIL'
                    failures.append(f'M1 changes ({label}: {old_only + new_only} shapes, {area:.4f} um2 in {pieces} pieces) '
                                    f'and no reason is given (--m1-reason)')

    # Changed areas in the windows
    window_lines = []
    for window_name, box in windows:
        search = db.Region(box.to_itype(dbu))
        inside = []
        for key, name, purpose, kind, *_ in rows:
            part = xor_regions[key] & search
            if not part.is_empty():
                inside.append(f'{name} {purpose} {part.area() * dbu * dbu:.4f} um2 in {part.count()} pieces')
        window_lines.append(f'  {window_name:12s} ({box.left:g},{box.bottom:g};{box.right:g},{box.top:g}) '
                            + ('; '.join(inside) if inside else 'no change'))

    # Report
    os.makedirs(args.out, exist_ok=True)
    order = sorted(masks, key=lambda name: (int(name[1:]), 0 if name.startswith('M') else 1))
    report = [f'Mask list: {args.new} against {args.old}, top cell {top_name}',
              '',
              f'Cells: {old.cells()} old, {new.cells()} new, of which {len(vias["old"])} and {len(vias["new"])} vias.',
              f'Top cell instances: {len(differences.instances["old"])} only in the old GDS and '
              f'{len(differences.instances["new"])} only in the new one '
              f'({len(moved["old"]) + len(moved["new"])} of them not vias).',
              *[f'  {note}' for note in via_notes],
              '',
              'Layers that differ (shapes only in one GDS, area of the merged XOR):',
              f'  {"layer":14s} {"purpose":9s} {"gds":8s} {"class":8s} {"old only":>9s} {"new only":>9s} '
              f'{"XOR um2":>12s} {"pieces":>7s}  mask']
    for key, name, purpose, kind, old_only, new_only, area, pieces in rows:
        report.append(f'  {name:14s} {purpose:9s} {f"{key[0]}/{key[1]}":8s} {kind:8s} {old_only:9d} {new_only:9d} '
                      f'{area:12.4f} {pieces:7d}  {verdicts[key]}')
    if not rows:
        report.append('  none')
    report += ['', 'Masks to make again: ' + (' '.join(order) if order else 'none')]
    report += [f'  {note}' for note in notes]
    if windows:
        report += ['', f'Changed areas in the {len(windows)} windows:'] + window_lines
    report += ['', f'Read in {loaded:.1f} s, compared in {compared:.1f} s, all in {time.time() - start:.1f} s, '
               f'peak memory {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024:.0f} MB', '']
    report += [f'FAIL mask-list: {failure}' for failure in failures] \
        or ['PASS mask-list: no device layer, cell or placement differs'
            + (f', masks {" ".join(order)} to make again' if order else ', no mask to make again')]
    text = '\n'.join(report)
    print(text)
    with open(os.path.join(args.out, 'mask_list.txt'), 'w') as handle:
        handle.write(text + '\n')
    with open(os.path.join(args.out, 'mask_list.tsv'), 'w') as handle:
        handle.write('layer\tdatatype\tname\tpurpose\tclass\told_only\tnew_only\txor_um2\tmask\n')
        for key, name, purpose, kind, old_only, new_only, area, pieces in rows:
            handle.write(f'{key[0]}\t{key[1]}\t{name}\t{purpose}\t{kind}\t{old_only}\t{new_only}\t{area:.6f}\t'
                         f'{verdicts[key]}\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
