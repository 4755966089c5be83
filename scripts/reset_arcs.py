#!/usr/bin/env python3
# ============================================================================
# reset_arcs.py : capture clock insertion put back into reset setup arcs
# ============================================================================
"""Copy a timing view, adding the capture clock's arrival to the setup arcs
of the reset pins.

The reset pins' path delays ignore clock latency, while the view's setup
arcs were measured from the block's clock pin with the capture clock's
insertion taken off, which leaves the model with that much more slack than
the block. The table (from flow/handoff_view.tcl) holds, per reset pin and
clock, the latest early arrival of the clock at the pin's capture registers
at several clock pin slews. Each setup_rising table of the pin related to
that clock gets the arrival at its own related pin transition, interpolated
between the measured slews, on every entry.
"""

import argparse
import re
import sys

TEMPLATE = re.compile(r'^\s*lu_table_template\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
CONSTRAINT = re.compile(r'^\s*(rise_constraint|fall_constraint)\s*\(\s*"?(\w+)"?\s*\)')
VARIABLE = re.compile(r'^\s*(variable_[12])\s*:\s*(\w+)\s*;')
INDEX = re.compile(r'^\s*(index_[12])\s*\(\s*"([^"]*)"\s*\)')
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"1ps"\s*;')
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def read_table(path):
    """(pin, related pin) -> (slews, arrivals), in ps."""
    arcs = {}
    with open(path) as handle:
        head = handle.readline().rstrip('\n').split('\t')
        if head[:5] != ['pin', 'clock', 'related_pin', 'registers', 'register']:
            sys.exit(f'reset_arcs: {path} is no table of capture clock arrivals')
        slews = [float(value) for value in head[5:]]
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(head):
                sys.exit(f'reset_arcs: {path}: line not understood: {line.strip()}')
            arcs[(fields[0], fields[2])] = (slews, [float(value) for value in fields[5:]])
    if not arcs:
        sys.exit(f'reset_arcs: no reset pin in {path}')
    return arcs


def interpolate(slews, arrivals, slew):
    for (x0, y0), (x1, y1) in zip(zip(slews, arrivals), zip(slews[1:], arrivals[1:])):
        if x0 <= slew <= x1:
            return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
    sys.exit(f'reset_arcs: related pin transition {slew} ps outside the measured {slews[0]:g} to {slews[-1]:g} ps')


# Liberty values as the view writer gives them: 0.01 ps, no trailing zeros
def liberty_number(value):
    text = f'{value:.2f}'.rstrip('0').rstrip('.')
    return '0' if text == '-0' else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('table', help='capture clock arrivals per reset pin and clock')
    parser.add_argument('--pins', nargs='+', default=['.'], help='regular expressions of the pins to change')
    change = parser.add_mutually_exclusive_group()
    change.add_argument('--subtract', action='store_true', help='take the arrivals off again')
    change.add_argument('--shift', type=float, help='add this many ps to every entry instead of the arrivals')
    args = parser.parse_args()

    arcs = read_table(args.table)
    reset_pins = {pin for pin, _ in arcs}
    sign = -1.0 if args.subtract else 1.0
    with open(args.source) as handle:
        lines = handle.read().split('\n')

    templates = {}
    template = None
    pin = None
    related = None
    timing_type = None
    table = None
    row = 0
    tables = {}
    shifts = {}
    out = []
    if not any(TIME_UNIT.match(line) for line in lines):
        sys.exit(f'reset_arcs: {args.source} does not give its times in ps')
    for line in lines:
        match = TEMPLATE.match(line)
        if match:
            template = templates.setdefault(match.group(1), {})
        elif template is not None:
            if VARIABLE.match(line):
                template[VARIABLE.match(line).group(1)] = VARIABLE.match(line).group(2)
            elif INDEX.match(line):
                template[INDEX.match(line).group(1)] = [float(v) for v in INDEX.match(line).group(2).split(',')]
            elif line.strip() == '}':
                template = None
        if PIN.match(line):
            pin = PIN.match(line).group(1)
        if TIMING.match(line):
            related = timing_type = None
        if RELATED.match(line):
            related = RELATED.match(line).group(1)
        if TIMING_TYPE.match(line):
            timing_type = TIMING_TYPE.match(line).group(1)

        # Setup tables of the reset pins
        match = CONSTRAINT.match(line)
        if match and pin in reset_pins and timing_type == 'setup_rising':
            if (pin, related) not in arcs:
                sys.exit(f'reset_arcs: {args.source}: setup arc of {pin} to {related} has no arrival in {args.table}')
            table = None
            if any(re.search(pattern, pin) for pattern in args.pins):
                table = dict(templates.get(match.group(2), {}))
                if 'related_pin_transition' not in (table.get('variable_1'), table.get('variable_2')):
                    sys.exit(f'reset_arcs: {args.source}: {match.group(1)} of {pin} to {related} '
                             f'has no related pin transition axis')
                tables[(pin, related)] = tables.get((pin, related), 0) + 1
            row = 0
        elif table is not None:
            match = INDEX.match(line)
            if match:
                table[match.group(1)] = [float(value) for value in match.group(2).split(',')]
            elif 'values' in line or row:
                slews, arrivals = arcs[(pin, related)]
                for quoted in QUOTED.findall(line):
                    if table['variable_1'] != 'related_pin_transition':
                        added = [interpolate(slews, arrivals, slew) for slew in table['index_2']]
                    elif 'variable_2' in table:
                        added = [interpolate(slews, arrivals, table['index_1'][row])] * len(table['index_2'])
                    else:
                        added = [interpolate(slews, arrivals, slew) for slew in table['index_1']]
                    if args.shift is not None:
                        added = [args.shift] * len(added)
                    numbers = [float(number) for number in NUMBER.findall(quoted)]
                    if len(numbers) != len(added):
                        sys.exit(f'reset_arcs: {args.source}: row {row} of a setup table of {pin} '
                                 f'holds {len(numbers)} values, not {len(added)}')
                    text = ','.join(liberty_number(number + sign * shift) for number, shift in zip(numbers, added))
                    line = line.replace(f'"{quoted}"', f'"{text}"', 1)
                    shifts.setdefault((pin, related), []).extend(sign * shift for shift in added)
                    row += 1
                if ');' in line:
                    table = None
                    row = 0
        out.append(line)

    wanted = {key for key in arcs if any(re.search(pattern, key[0]) for pattern in args.pins)}
    missing = sorted(key for key in wanted if tables.get(key, 0) < 2)
    if missing:
        sys.exit(f'reset_arcs: no rise and fall setup tables in {args.source} for '
                 + ', '.join(f'{pin} to {related}' for pin, related in missing))
    with open(args.target, 'w') as handle:
        handle.write('\n'.join(out))
    for (pin, related), added in sorted(shifts.items()):
        print(f'{args.target}: {pin} to {related}, {tables[(pin, related)]} tables: '
              f'{min(added):+.2f} to {max(added):+.2f} ps')

if __name__ == '__main__':
    main()
