#!/usr/bin/env python3
# ============================================================================
# model_compare.py : hand-off timing models against flat timing
# ============================================================================
"""Wrapper, comparison and broken copies for make handoff-models.

wrapper  writes a one-cell Verilog wrapper of the block's model, with the
         block's own port list (read from the delivered netlist), so that the
         stand-alone SDC finds the same ports.
compare  reads the tables of eco/model_compare.tcl for each view, flat and
         model side, and holds every group's worst figure to the tolerance.
break    writes a broken view for the failing twin: another view under this
         view's library name, or one view with the delay tables of some
         ports scaled.
"""

import argparse
import re
import sys

# ============================================================================
# Wrapper
# ============================================================================
PORT_DECL = re.compile(r'^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([A-Za-z_][\w$]*)\s*;')


def module_header(netlist, design):
    """Port list and declarations of module DESIGN, read up to its first wire."""
    ports = None
    decls = []
    header = ''
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                if re.match(rf'^\s*module\s+{re.escape(design)}\s*\(', line):
                    inside = True
                    header = line
                continue
            if ports is None:
                header += line
                if ');' in header:
                    body = header[header.index('(') + 1:header.index(');')]
                    ports = [name.strip() for name in body.split(',') if name.strip()]
                continue
            match = PORT_DECL.match(line)
            if match:
                decls.append((match.group(1), (match.group(2) or '').replace(' ', ''), match.group(3)))
            elif line.strip() and not line.strip().startswith('//'):
                break
    if ports is None:
        sys.exit(f'model_compare: no module {design} in {netlist}')
    declared = {name for _, _, name in decls}
    missing = [name for name in ports if name not in declared]
    if missing:
        sys.exit(f'model_compare: ports of {design} without a declaration: {", ".join(missing)}')
    return ports, decls


def write_wrapper(args):
    ports, decls = module_header(args.netlist, args.design)
    top = args.top or f'{args.design}_model_top'
    lines = [f'// One-cell wrapper of the {args.design} timing model, written by eco/model_compare.py',
             f'// from the port list of {args.netlist}',
             f'module {top} ({", ".join(ports)});']
    lines += [f'  {direction} {width + " " if width else ""}{name};' for direction, width, name in decls]
    lines.append(f'  {args.design} u_model ({", ".join(f".{name}({name})" for name in ports)});')
    lines.append('endmodule')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'{args.out}: {top}, {len(ports)} ports')


# ============================================================================
# Boundary nets
# ============================================================================
# A model holds each boundary net as a lumped capacitance at its pin, and
# its arcs were measured from an ideal source at the port (the views are
# written with the SDC's driving cell taken off). Flat timing drives the
# same net, resistance and all, from the driving cell. How far the two can
# part is bounded by the net's own wire delay: with no wire resistance the
# lumped net is exact. Its Elmore delay, from the driver (the port for an
# input, the cell pin for an output) to the farthest sink, is an upper bound
# of that wire delay (Gupta et al., 1997), and is read here from the SPEF.
UNIT_SCALE = {'FF': 1e-3, 'PF': 1.0, 'NF': 1e3, 'OHM': 1.0, 'KOHM': 1e3}


def elmore(nodes_cap, resistors, root, sinks):
    """Elmore delay in ps (ohm x pF) from root to the farthest sink. A loop
    is cut by a spanning tree, which can only add resistance to a path."""
    adjacent = {}
    for a, b, r in resistors:
        adjacent.setdefault(a, []).append((b, r))
        adjacent.setdefault(b, []).append((a, r))
    if root not in adjacent:
        return 0.0
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, r in adjacent.get(node, []):
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    downstream = {node: nodes_cap.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * downstream[node]
    reached = [delay[sink] for sink in sinks if sink in delay]
    return max(reached) if reached else max(delay.values())


def boundary_nets(spef):
    """Elmore delay and capacitance of every net that touches a port."""
    c_scale = r_scale = 1.0
    names = {}
    result = {}
    with open(spef) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith('*C_UNIT'):
                _, value, unit = line.split()[:3]
                c_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith('*R_UNIT'):
                _, value, unit = line.split()[:3]
                r_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                section = 'net'
                fields = line.split()
                net = {'name': names.get(fields[1], fields[1]), 'ports': [], 'driver': None, 'sinks': [],
                       'cap': {}, 'res': [], 'total': float(fields[2]) * c_scale}
            elif section == 'map' and line.startswith('*') and not line.startswith('*PORTS'):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif line.startswith('*PORTS'):
                section = 'ports'
            elif section == 'net':
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ('*CONN', '*CAP', '*RES'):
                    net['part'] = fields[0]
                elif fields[0] == '*END':
                    if net['ports'] and net['driver']:
                        tau = elmore(net['cap'], net['res'], net['driver'], net['sinks'])
                        for port in net['ports']:
                            result[port] = (tau, net['total'])
                    net = None
                    section = None
                elif net.get('part') == '*CONN' and fields[0] in ('*P', '*I'):
                    node, direction = fields[1], fields[2]
                    if fields[0] == '*P':
                        net['ports'].append(names.get(node, node))
                    # A port of direction I drives the net, as does a cell pin of direction O
                    drives = direction == 'I' if fields[0] == '*P' else direction == 'O'
                    if drives:
                        net['driver'] = node
                    else:
                        net['sinks'].append(node)
                elif net.get('part') == '*CAP' and len(fields) >= 3:
                    # A coupling capacitance counts as grounded at this net's node
                    node = fields[1]
                    net['cap'][node] = net['cap'].get(node, 0.0) + float(fields[-1]) * c_scale
                elif net.get('part') == '*RES' and len(fields) >= 4:
                    net['res'].append((fields[1], fields[2], float(fields[3]) * r_scale))
    return result


def write_boundary(args):
    nets = boundary_nets(args.spef)
    if not nets:
        sys.exit(f'model_compare: no port net in {args.spef}')
    with open(args.out, 'w') as handle:
        handle.write('port\telmore_ps\tcap_ff\n')
        for port in sorted(nets):
            tau, total = nets[port]
            handle.write(f'{port}\t{tau:.4f}\t{total * 1e3:.4f}\n')
    worst = max(nets, key=lambda port: nets[port][0])
    print(f'{args.out}: {len(nets)} port nets, largest Elmore delay {nets[worst][0]:.3f} ps on {worst}')


# ============================================================================
# Comparison
# ============================================================================
KINDS = ('input_setup', 'input_hold', 'output_max', 'output_min')


def read_table(path, view, side):
    rows = {}
    try:
        with open(path) as handle:
            head = handle.readline().rstrip('\n').split('\t')
            for line in handle:
                row = dict(zip(head, line.rstrip('\n').split('\t')))
                if row['view'] != view or row['side'] != side:
                    raise SystemExit(f'model_compare: {path} holds {row["view"]} {row["side"]}, not {view} {side}')
                key = (row['group'], row['kind'])
                if row['clock'] == '-':
                    rows.setdefault(key, {})
                    continue
                rows.setdefault(key, {})[row['clock']] = row
    except OSError:
        return None
    return rows


def log_problems(path, allow):
    """Lines of a run's log that stop the comparison."""
    problems = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return [f'no log {path}']
    for line in text.splitlines():
        if line.startswith('FAIL') or line.startswith('Error'):
            problems.append(line)
        elif re.match(r'^Warning', line) and not any(re.search(pattern, line) for pattern in allow):
            problems.append(line)
    if not re.search(r'^(flat|model): done in', text, re.M):
        problems.append(f'{path} does not end with done')
    return problems


def group_of(port):
    return re.sub(r'\[[0-9]+\]$', '', port)


def read_boundary(path):
    wire = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            port, tau, _ = line.rstrip('\n').split('\t')
            group = group_of(port)
            wire[group] = max(wire.get(group, 0.0), float(tau))
    return wire


def compare(args):
    failures = []
    lines = []
    summary = []
    matrix = {}
    resets = []
    views = [spec.split(':')[0] for spec in args.views]
    base = args.tolerance
    header = (f'{"view":9s} {"group":15s} {"kind":12s} {"clock":9s} {"flat ps":>10s} {"model ps":>10s} '
              f'{"diff ps":>8s} {"tol ps":>7s}  {"verdict":7s} worst port (flat / model)')
    for spec in args.views:
        view, flat_table, model_table, flat_log, model_log, boundary = spec.split(':')
        problems = [f'flat: {line}' for line in log_problems(flat_log, args.allow)]
        try:
            wire = read_boundary(boundary)
        except (OSError, ValueError) as error:
            problems.append(f'no boundary nets: {error}')
        problems += [f'model: {line}' for line in log_problems(model_log, args.allow)]
        flat = read_table(flat_table, view, 'flat')
        model = read_table(model_table, view, 'model')
        if flat is None:
            problems.append(f'no flat table {flat_table}')
        if model is None:
            problems.append(f'no model table {model_table}')
        for problem in problems[:10]:
            failures.append(f'FAIL handoff-models: {view}: {problem}')
        if problems:
            summary.append((view, None, 'run', len(problems)))
            continue
        worst = (0.0, '-')
        tightest = (0.0, '-')
        compared = 0
        for key in sorted(set(flat) | set(model), key=lambda k: (KINDS.index(k[1]) if k[1] in KINDS else 9, k[0])):
            group, kind = key
            flat_clocks = flat.get(key)
            model_clocks = model.get(key)
            if flat_clocks is None or model_clocks is None:
                side = 'model' if flat_clocks is not None else 'flat'
                failures.append(f'FAIL handoff-models: {view} {group} {kind}: no such port group on the {side} side')
                continue
            if not flat_clocks and not model_clocks:
                lines.append(f'{view:9s} {group:15s} {kind:12s} {"-":9s} {"untimed":>10s} {"untimed":>10s} '
                             f'{"":>8s} {"":>7s}  {"same":7s}')
                continue
            for clock in sorted(set(flat_clocks) | set(model_clocks)):
                f_row = flat_clocks.get(clock)
                m_row = model_clocks.get(clock)
                if f_row is None or m_row is None:
                    which = 'model' if f_row is not None else 'flat'
                    failures.append(f'FAIL handoff-models: {view} {group} {kind} {clock}: '
                                    f'timed on one side only, no path on the {which} side')
                    lines.append(f'{view:9s} {group:15s} {kind:12s} {clock:9s} '
                                 f'{f_row["figure"] if f_row else "none":>10s} {m_row["figure"] if m_row else "none":>10s} '
                                 f'{"":>8s} {"":>7s}  {"FAIL":7s}')
                    continue
                ignored = f_row['ignored'] == '1' or m_row['ignored'] == '1'
                tolerance = base + wire.get(group, 0.0)
                # Views whose reset arcs carry the capture clock's insertion are held on raw slack, to the
                # same tolerance on both sides. The arcs hold the arrival at exactly one capture register
                # per clock, so a second register for a clock leaves the flat figure without a counterpart.
                arrival = None
                if ignored and args.reset_arcs:
                    registers = [name for name in f_row.get('registers', '-').split(',') if name != '-']
                    if len(registers) != 1:
                        failures.append(f'FAIL handoff-models: {view} {group} {kind} {clock}: '
                                        f'{len(registers)} capture registers on the flat side, not one'
                                        + (f' ({", ".join(registers)})' if registers else ''))
                        continue
                    arrival = float(f_row['latency'])
                    f_figure = float(f_row['slack'])
                    m_figure = float(m_row['slack'])
                else:
                    f_figure = float(f_row['figure'])
                    m_figure = float(m_row['figure'])
                diff = m_figure - f_figure
                compared += 1
                verdict = 'ok' if abs(diff) <= tolerance else 'FAIL'
                side = 'optimistic' if diff > 0 else 'pessimistic'
                if abs(diff) > abs(worst[0]):
                    worst = (diff, f'{group} {kind} {clock}')
                share = abs(diff) / tolerance
                if share > tightest[0]:
                    tightest = (share, f'{group} {kind} {clock}')
                matrix.setdefault((kind, group, clock), {})[view] = diff
                note = ''
                if arrival is not None:
                    note = f'  raw slack, {arrival:.3f} arrival at {registers[0]}'
                    resets.append((view, group, clock, f_figure, m_figure, arrival, diff, tolerance, verdict, registers[0]))
                elif ignored:
                    note = (f'  latency put back: raw slack {float(f_row["slack"]):.3f} flat, '
                            f'{float(m_row["slack"]):.3f} model')
                lines.append(f'{view:9s} {group:15s} {kind:12s} {clock:9s} {f_figure:10.3f} {m_figure:10.3f} '
                             f'{diff:8.3f} {tolerance:7.3f}  {verdict:7s} {f_row["port"]} / {m_row["port"]}{note}')
                if verdict == 'FAIL':
                    what = 'raw slack model' if arrival is not None else 'model'
                    failures.append(f'FAIL handoff-models: {view} {group} {kind} {clock}: {what} {m_figure:.3f} ps, '
                                    f'flat {f_figure:.3f} ps, {diff:+.3f} ps beyond {tolerance:.3f} ps, model {side}'
                                    + (f' ({arrival:.3f} ps arrival at {registers[0]})' if arrival is not None else ''))
        if compared == 0:
            failures.append(f'FAIL handoff-models: {view}: no group compared')
        summary.append((view, (worst, tightest), 'compared', compared))

    if args.reset_arcs:
        reset_rule = ['related clock. Reset pins, which ignore clock latency, on raw slack as well: their setup arcs',
                      'carry the early arrival of the capture clock at their capture register.']
    else:
        reset_rule = ['related clock (for reset pins, which ignore clock latency, slack plus the target clock delay).']
    report = ['Hand-off timing models against flat timing: the same netlist, SPEF and stand-alone SDC,',
              'read flat and on the model alone in a one-cell wrapper; worst slack per port group, kind and'] \
        + reset_rule + ['',
              f'Tolerance per group: {base:g} ps + the largest Elmore delay of the group\'s boundary nets.',
              f'  {base:g} ps: the model\'s tables read between their index points (the operating slews,',
              '    12 to 75 ps, fall in segments 10 to 40 ps wide of the slew axes, where the second',
              '    differences of the constraint tables put the chord error under about 0.7 ps on each axis;',
              '    delay is close to linear in load), Liberty values rounded to 0.01 ps, and the slew-',
              '    dependent delay of the first and last cell that the lumped net leaves.',
              '  Elmore delay: the model holds each boundary net as a lumped pin capacitance and was measured',
              '    from an ideal source at the port (the driving cell is taken off when views are written);',
              '    flat timing drives the net\'s resistance from the SDC\'s driving cell. Slew and delay at the',
              '    boundary can part by no more than the net\'s own wire delay, bounded by its Elmore delay',
              '    from the delivered SPEF (0 without wire resistance, where the lumped net is exact).',
              'diff = model - flat: positive where the model is optimistic.']
    if args.reset_arcs:
        report += ['Reset pins: within the tolerance on both sides, like every other group. Their setup arcs',
                   '  already carry the capture clock\'s early arrival at the pin\'s one capture register per clock,',
                   '  which is listed for reference and widens no bound.']
    report += ['', header, '-' * len(header)]
    report += lines
    report += ['', 'Difference model - flat per group and view, ps:',
               f'{"kind":12s} {"group":15s} {"clock":9s}' + ''.join(f' {view:>9s}' for view in views)]
    for (kind, group, clock) in sorted(matrix, key=lambda k: (KINDS.index(k[0]) if k[0] in KINDS else 9, k[1], k[2])):
        row = matrix[(kind, group, clock)]
        report.append(f'{kind:12s} {group:15s} {clock:9s}'
                      + ''.join(f' {row[view]:9.3f}' if view in row else f' {"-":>9s}' for view in views))
    if resets:
        report += ['', 'Reset pins on raw slack, |model - flat| against the tolerance, ps:',
                   f'{"view":9s} {"pin":12s} {"clock":9s} {"flat":>9s} {"model":>9s} {"arrival":>8s} {"diff":>8s} '
                   f'{"tol":>6s}  {"verdict":7s} capture register']
        for view, group, clock, f_slack, m_slack, arrival, diff, tolerance, verdict, register in resets:
            report.append(f'{view:9s} {group:12s} {clock:9s} {f_slack:9.3f} {m_slack:9.3f} {arrival:8.3f} {diff:8.3f} '
                          f'{tolerance:6.3f}  {verdict:7s} {register}')
    report += ['', 'Worst difference per view, and the figure nearest its tolerance:']
    for view, figures, what, count in summary:
        if figures is None:
            report.append(f'  {view:9s} not compared: {count} problems in its runs')
        else:
            (worst, tightest) = figures
            report.append(f'  {view:9s} {worst[0]:+8.3f} ps  {worst[1]:36s} {tightest[0] * 100:5.1f} % of tolerance: '
                          f'{tightest[1]}  ({count} figures)')

    report += [''] + (failures or ['PASS handoff-models: every group of every view within its tolerance of flat timing'])
    text = '\n'.join(report)
    print(text)
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write(text + '\n')
    return 1 if failures else 0


# ============================================================================
# Broken views for the failing twin
# ============================================================================
LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([\w.]+)("?\s*\)\s*\{)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def break_view(args):
    with open(args.source) as handle:
        lines = handle.read().split('\n')
    out = []
    renamed = 0
    scaled = 0
    pin = None
    in_table = False
    in_values = False
    for line in lines:
        match = LIBRARY.match(line)
        if match and args.library:
            line = match.group(1) + args.library + match.group(3) + line[match.end():]
            renamed += 1
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if args.scale and pin and any(re.search(pattern, pin) for pattern in args.pins):
            if TABLE.match(line):
                in_table = True
            if in_table and 'values' in line:
                in_values = True
            if in_values:
                line = NUMBER.sub(lambda m: f'{float(m.group(0)) * args.scale:.2f}', line)
                scaled += 1
                if ');' in line:
                    in_values = False
                    in_table = False
        out.append(line)
    if args.library and renamed != 1:
        sys.exit(f'model_compare: {renamed} library groups in {args.source}, not one')
    if args.scale and not scaled:
        sys.exit(f'model_compare: no delay table of pins {" ".join(args.pins)} in {args.source}')
    with open(args.target, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'{args.target}: from {args.source}'
          + (f', library named {args.library}' if args.library else '')
          + (f', {scaled} table lines of {" ".join(args.pins)} scaled by {args.scale}' if args.scale else ''))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)

    wrapper = commands.add_parser('wrapper', help='one-cell wrapper of the model')
    wrapper.add_argument('netlist')
    wrapper.add_argument('design')
    wrapper.add_argument('out')
    wrapper.add_argument('--top')
    wrapper.set_defaults(run=write_wrapper)

    boundary = commands.add_parser('boundary', help='Elmore delay of each port net from the SPEF')
    boundary.add_argument('spef')
    boundary.add_argument('out')
    boundary.set_defaults(run=write_boundary)

    comparison = commands.add_parser('compare', help='flat against model, view by view')
    comparison.add_argument('--tolerance', type=float, required=True,
                            help='ps, on each group\'s worst slack, to which the Elmore delay of its nets is added')
    comparison.add_argument('--allow', action='append', default=[], help='regular expression of warnings that may pass')
    comparison.add_argument('--table', help='copy of the report')
    comparison.add_argument('--reset-arcs', action='store_true',
                            help='reset pins on raw slack, for views whose setup arcs carry the clock insertion')
    comparison.add_argument('views', nargs='+', help='VIEW:FLAT_TSV:MODEL_TSV:FLAT_LOG:MODEL_LOG:BOUNDARY_TSV')
    comparison.set_defaults(run=compare)

    broken = commands.add_parser('break', help='a broken copy of a view')
    broken.add_argument('source')
    broken.add_argument('target')
    broken.add_argument('--library', help='library name to give the copy')
    broken.add_argument('--scale', type=float, help='factor for the delay and constraint tables')
    broken.add_argument('--pins', nargs='+', default=[], help='regular expressions of the pins whose tables are scaled')
    broken.set_defaults(run=break_view)

    args = parser.parse_args()
    sys.exit(args.run(args) or 0)


if __name__ == '__main__':
    main()
