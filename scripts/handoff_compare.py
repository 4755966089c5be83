#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : read-check slack against sign-off's
# ============================================================================
"""Compare the worst slack of each read check with sign-off's figure.

Each run is MODE:CORNER:RESULT:LOG. The result holds 'name value' lines in
ps, the log the timer's output. Setup and hold must agree with sign-off's
setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns, and the slack at
the outputs with its items output_setup and output_hold, within the
tolerance.
"""

import argparse
import json
import re
import sys

RESULT_NAMES = ('setup', 'hold', 'output_setup', 'output_hold', 'unannotated')
MESSAGE = re.compile(r'\b(warning|error)\b', re.IGNORECASE)
ITEM_SLACK = re.compile(r'^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b')


def read_result(path, failures):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f'{path}: {error.strerror}')
        return values
    for line in lines:
        words = line.split()
        if len(words) != 2 or words[0] not in RESULT_NAMES:
            failures.append(f'{path}: line not understood: {line!r}')
            continue
        try:
            values[words[0]] = float(words[1])
        except ValueError:
            failures.append(f'{path}: no number in {line!r}')
    for name in RESULT_NAMES:
        if name not in values:
            failures.append(f'{path}: no {name}')
    return values


def read_log(path, allowed, failures):
    try:
        lines = open(path, errors='replace').read().splitlines()
    except OSError as error:
        failures.append(f'{path}: {error.strerror}')
        return {}
    if not any(line.strip() == 'read: done' for line in lines):
        failures.append(f'{path}: the read did not finish')
    counts = {}
    for line in lines:
        if line.startswith('FAIL'):
            failures.append(f'{path}: {line}')
        if not MESSAGE.search(line):
            continue
        for pattern in allowed:
            if re.search(pattern, line):
                counts[pattern] = counts.get(pattern, 0) + 1
                break
        else:
            failures.append(f'{path}: {line.strip()}')
    return counts


def item_slack(report, name, failures):
    for item in report.get('checks', {}).get('slack', {}).get('items', []):
        if item.get('name') == name:
            match = ITEM_SLACK.match(item.get('text', ''))
            if not match:
                failures.append(f'sign-off item {name}: text not understood: {item.get("text")!r}')
                return None
            return float(match.group(1)) * 1000.0
    failures.append(f'sign-off has no item {name}')
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--report', required=True, help="sign-off's report.json")
    parser.add_argument('--tolerance', type=float, default=2.0, help='ps')
    parser.add_argument('--allow', action='append', default=[], help='regular expression of a log line that may pass')
    parser.add_argument('--table', help='file for the table')
    parser.add_argument('runs', nargs='+', help='MODE:CORNER:RESULT:LOG')
    args = parser.parse_args()

    failures = []
    try:
        report = json.load(open(args.report))
        figures = report['figures']
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'FAIL handoff-check: {args.report}: {error}')

    rows = []
    allowed_seen = {}
    for run in args.runs:
        parts = run.split(':')
        if len(parts) != 4:
            sys.exit(f'FAIL handoff-check: run {run!r} is not MODE:CORNER:RESULT:LOG')
        mode, corner, result_path, log_path = parts
        values = read_result(result_path, failures)
        for pattern, count in read_log(log_path, args.allow, failures).items():
            allowed_seen.setdefault(pattern, []).append(f'{mode} {corner} {count}')

        for side in ('setup', 'hold'):
            key = f'{side}_slack_{mode}_{corner}_ns'
            if key not in figures:
                failures.append(f'sign-off has no figure {key}')
                continue
            reference = float(figures[key]) * 1000.0
            if side not in values:
                continue
            difference = values[side] - reference
            verdict = 'ok' if abs(difference) <= args.tolerance else 'FAIL'
            if verdict == 'FAIL':
                failures.append(f'{mode} {corner} {side}: {values[side]:.1f} ps read, {reference:.1f} ps at sign-off')
            rows.append((mode, corner, side, values[side], reference, difference, verdict))

        for side in ('output_setup', 'output_hold'):
            reference = item_slack(report, f'{side}/{mode}/{corner}', failures)
            if reference is None or side not in values:
                continue
            difference = values[side] - reference
            verdict = 'ok' if abs(difference) <= args.tolerance else 'FAIL'
            if verdict == 'FAIL':
                failures.append(f'{mode} {corner} {side}: {values[side]:.1f} ps read, {reference:.1f} ps at sign-off')
            rows.append((mode, corner, side, values[side], reference, difference, verdict))

    lines = [f'{"mode":<6} {"corner":<6} {"check":<13} {"read ps":>9} {"sign-off ps":>11} {"diff ps":>8}  verdict']
    for mode, corner, side, read, reference, difference, verdict in rows:
        lines.append(f'{mode:<6} {corner:<6} {side:<13} {read:9.2f} {reference:11.2f} {difference:8.2f}  {verdict}')
    for pattern, seen in allowed_seen.items():
        lines.append(f'allowed {pattern!r}: {", ".join(seen)}')
    text = '\n'.join(lines)
    print(text)
    if args.table:
        with open(args.table, 'w') as handle:
            handle.write(text + '\n')

    if failures:
        for failure in failures:
            print(f'FAIL handoff-check: {failure}')
        sys.exit(1)
    print(f'PASS handoff-check: {len(args.runs)} reads within {args.tolerance:g} ps of sign-off')


if __name__ == '__main__':
    main()
