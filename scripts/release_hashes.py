#!/usr/bin/env python3
# ============================================================================
# release_hashes.py : rebuilt release layouts against a signed-off run
# ============================================================================
"""Hash the final layouts of a release run, the sign-off version and the
kit, or check a rebuild against that table.

A layout's GDS is hashed with the dates of its BGNLIB and BGNSTR records
read as zero, since the writer stamps the time of writing there. Every
other file is hashed as it stands. The kit is every file under the
platform folder, links to files followed, named by its path relative to
that folder.

check exits with 0 when all is equal, 1 when a layout file differs, is
missing or cannot be read, or the table cannot be read, and 2 when the
layouts are equal but the sign-off version or the kit differs.
"""

import argparse
import hashlib
import os
import struct
import subprocess
import sys

VARIANTS = ('eco', 'lp', 'spare')
LAYOUT_FILES = ('6_final.def', '6_final.gds', '6_final.v')
HEADER = ('kind', 'name', 'value', 'bytes')
CHUNK = 1 << 22

EQUAL = 0
LAYOUT_DIFFERS = 1
KIT_DIFFERS = 2

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED_LENGTH = 28
NO_DATES = bytes(24)

KIT_NAMES_SHOWN = 10


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    # A usage error must not exit with 2, which the caller reads as equal layouts
    def error(self, message):
        self.print_usage(sys.stderr)
        sys.exit(f'FAIL release-hashes: {message}')


# ============================================================================
# Hashes
# ============================================================================
def plain_hash(path):
    digest = hashlib.sha256()
    size = 0
    with open(path, 'rb') as stream:
        while chunk := stream.read(CHUNK):
            digest.update(chunk)
            size += len(chunk)
    return digest.hexdigest(), size


def undated_gds_hash(path):
    with open(path, 'rb') as stream:
        data = memoryview(stream.read())
    digest = hashlib.sha256()
    position = 0
    copied = 0
    while position < len(data):
        if position + 4 > len(data):
            raise CheckError(f'{path}: GDS record cut short at byte {position}')
        length, record = struct.unpack_from('>HH', data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise CheckError(f'{path}: GDS record of {length} bytes at byte {position}')
        if record in (BGNLIB, BGNSTR):
            if length != DATED_LENGTH:
                raise CheckError(f'{path}: dated GDS record of {length} bytes at byte {position}')
            digest.update(data[copied:position + 4])
            digest.update(NO_DATES)
            copied = position + DATED_LENGTH
        position += length
        if record == ENDLIB:
            break
    else:
        raise CheckError(f'{path}: no ENDLIB record')
    digest.update(data[copied:])
    return digest.hexdigest(), len(data)


def layout_hash(path):
    if path.endswith('.gds'):
        return undated_gds_hash(path)
    return plain_hash(path)


def layout_names(variants):
    return [f'{variant}/{name}' for variant in variants for name in LAYOUT_FILES]


def kit_files(platform):
    """Relative path -> absolute path of every file under the platform folder."""
    if not os.path.isdir(platform):
        raise CheckError(f'platform folder {platform} not found')
    files = {}
    problems = []

    def walk_error(error):
        problems.append(f'{error.filename}: {error.strerror}')

    for folder, subfolders, names in os.walk(platform, onerror=walk_error):
        for name in subfolders:
            if os.path.islink(os.path.join(folder, name)):
                problems.append(f'{os.path.relpath(os.path.join(folder, name), platform)}: link to a folder')
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, platform)
            if any(character in relative for character in '\t\n'):
                problems.append(f'{relative!r}: tab or newline in the name')
            elif not os.path.isfile(path):
                problems.append(f'{relative}: not a regular file or a link to one')
            else:
                files[relative] = path
    if problems:
        raise CheckError('platform folder not read: ' + '; '.join(problems))
    if not files:
        raise CheckError(f'platform folder {platform} holds no file')
    return dict(sorted(files.items()))


def signoff_version(args):
    if args.signoff_version:
        return args.signoff_version.strip()
    command = [args.signoff_command, '--version']
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f'{" ".join(command)}: {error}')
    version = result.stdout.strip()
    if result.returncode != 0 or not version or '\n' in version:
        raise CheckError(f'{" ".join(command)} exited with {result.returncode}: {(version or result.stderr).strip()!r}')
    return version


# ============================================================================
# Table
# ============================================================================
def write_table(args):
    rows = [('source', 'run', args.run, '-'), ('source', 'commit', args.commit, '-')]
    for name in layout_names(args.variants):
        digest, size = layout_hash(os.path.join(args.results, name))
        rows.append(('layout', name, digest, str(size)))
    version = signoff_version(args)
    rows.append(('tool', 'signoff --version', version, '-'))
    for relative, path in kit_files(args.platform).items():
        digest, size = plain_hash(path)
        rows.append(('kit', relative, digest, str(size)))

    lines = [f'# Generated by make release-hashes-write (scripts/release_hashes.py write) '
             f'from release run {args.run}, commit {args.commit}',
             '# Layout GDS files are hashed with their BGNLIB and BGNSTR dates set to zero. '
             'Kit paths are relative to the ASAP7 platform folder.',
             '\t'.join(HEADER)]
    lines += ['\t'.join(row) for row in rows]
    with open(args.table + '.part', 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    os.replace(args.table + '.part', args.table)
    kit = sum(1 for row in rows if row[0] == 'kit')
    print(f'release-hashes: {args.table} written from {args.run}: '
          f'{len(args.variants) * len(LAYOUT_FILES)} layout files, {version}, {kit} kit files')


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f'table {path}: {error.strerror}')
    body = [line for line in lines if line and not line.startswith('#')]
    if not body or tuple(body[0].split('\t')) != HEADER:
        raise CheckError(f'table {path}: no header line {" ".join(HEADER)}')
    table = {'source': {}, 'layout': {}, 'tool': {}, 'kit': {}}
    for line in body[1:]:
        fields = line.split('\t')
        if len(fields) != len(HEADER) or fields[0] not in table or fields[1] in table[fields[0]]:
            raise CheckError(f'table {path}: line not understood: {line!r}')
        kind, name, value, size = fields
        if kind in ('layout', 'kit') and (len(value) != 64 or not size.isdigit()):
            raise CheckError(f'table {path}: no hash and size in {line!r}')
        table[kind][name] = (value, size)
    for kind, names in (('source', ('run', 'commit')), ('tool', ('signoff --version',))):
        for name in names:
            if name not in table[kind]:
                raise CheckError(f'table {path}: no {kind} row {name}')
    if not table['kit']:
        raise CheckError(f'table {path}: no kit rows')
    return table


# ============================================================================
# Check
# ============================================================================
def check_layouts(args, table, run):
    expected = layout_names(args.variants)
    if sorted(table['layout']) != sorted(expected):
        raise CheckError(f'table {args.table} lists layout files {" ".join(sorted(table["layout"]))}, '
                         f'not {" ".join(sorted(expected))}')
    failed = 0
    for name in expected:
        recorded, recorded_size = table['layout'][name]
        path = os.path.join(args.results, name)
        try:
            digest, size = layout_hash(path)
        except OSError as error:
            print(f'FAIL layout {name}: {path}: {error.strerror}')
            failed += 1
            continue
        except CheckError as error:
            print(f'FAIL layout {name}: {error}')
            failed += 1
            continue
        if digest != recorded:
            print(f'FAIL layout {name}: differs from {run}\'s ({size} bytes, {run}\'s {recorded_size})')
            failed += 1
        else:
            print(f'PASS layout {name}: equal to {run}\'s')
    return failed


def check_version(args, table, run):
    recorded = table['tool']['signoff --version'][0]
    try:
        version = signoff_version(args)
    except CheckError as error:
        print(f'FAIL signoff: {error}')
        return False
    if version != recorded:
        print(f'FAIL signoff: {version}, but {run} signed off with {recorded}')
        return False
    print(f'PASS signoff: {version}, as in {run}')
    return True


def check_kit(args, table, run):
    try:
        installed = kit_files(args.platform)
    except CheckError as error:
        print(f'FAIL kit: {error}')
        return False
    differs = []
    for relative in sorted(set(installed) | set(table['kit'])):
        if relative not in installed:
            differs.append(f'{relative} (missing)')
        elif relative not in table['kit']:
            differs.append(f'{relative} (added)')
        else:
            try:
                digest, _ = plain_hash(installed[relative])
            except OSError as error:
                differs.append(f'{relative} ({error.strerror})')
                continue
            if digest != table['kit'][relative][0]:
                differs.append(f'{relative} (changed)')
    if differs:
        shown = ', '.join(differs[:KIT_NAMES_SHOWN])
        more = f' and {len(differs) - KIT_NAMES_SHOWN} more' if len(differs) > KIT_NAMES_SHOWN else ''
        noun = 'file differs' if len(differs) == 1 else 'files differ'
        print(f'FAIL kit: {len(differs)} {noun} from {run}\'s: {shown}{more}')
        return False
    print(f'PASS kit: {len(installed)} files equal to {run}\'s')
    return True


def check(args):
    table = read_table(args.table)
    run = table['source']['run'][0]
    failed = check_layouts(args, table, run)
    version_equal = check_version(args, table, run)
    kit_equal = check_kit(args, table, run)
    if failed:
        noun = 'file differs' if failed == 1 else 'files differ'
        print(f'FAIL release-hashes: {failed} layout {noun} from {run}\'s or cannot be read, so the release fails')
        return LAYOUT_DIFFERS
    if not (version_equal and kit_equal):
        print(f'SIGNOFF release-hashes: the layouts are {run}\'s, but the sign-off version or the kit differs, '
              f'so every layout must be signed off')
        return KIT_DIFFERS
    print(f'PASS release-hashes: layouts, sign-off version and kit equal to {run}\'s '
          f'(commit {table["source"]["commit"][0]})')
    return EQUAL


# ============================================================================
# Failing twin
# ============================================================================
def break_copy(args):
    """Copy a layout file with its middle byte changed."""
    if os.path.lexists(args.target):
        raise CheckError(f'{args.target} exists, and is not written over')
    with open(args.source, 'rb') as stream:
        data = bytearray(stream.read())
    if not data:
        raise CheckError(f'{args.source} is empty')
    middle = len(data) // 2
    data[middle] ^= 0x20
    with open(args.target, 'xb') as stream:
        stream.write(data)

    # A GDS byte inside a header date would not change the hash
    if layout_hash(args.target)[0] == layout_hash(args.source)[0]:
        raise CheckError(f'byte {middle} of {args.target} is not hashed')
    print(f'release-hashes: {args.target} has byte {middle} changed')


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = Parser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest='mode', required=True, parser_class=Parser)

    write = modes.add_parser('write', help='write the table from a signed-off build')
    write.add_argument('--run', required=True, help='release run, R43 say')
    write.add_argument('--commit', required=True, help='commit of that run')

    verify = modes.add_parser('check', help='check a build, the kit and the sign-off version against the table')

    for mode in (write, verify):
        mode.add_argument('--table', required=True)
        mode.add_argument('--results', required=True, help='folder holding one results folder per variant')
        mode.add_argument('--platform', required=True, help='ASAP7 platform folder of the flow')
        mode.add_argument('--variants', nargs='+', default=list(VARIANTS))
        mode.add_argument('--signoff-command', default='signoff')
        mode.add_argument('--signoff-version', help='taken instead of the output of --signoff-command --version')

    breaker = modes.add_parser('break', help='copy a layout file with one byte changed')
    breaker.add_argument('source')
    breaker.add_argument('target')

    args = parser.parse_args()
    try:
        if args.mode == 'write':
            write_table(args)
        elif args.mode == 'break':
            break_copy(args)
        else:
            return check(args)
    except CheckError as error:
        print(f'FAIL release-hashes: {error}')
        return LAYOUT_DIFFERS
    except OSError as error:
        print(f'FAIL release-hashes: {error.filename}: {error.strerror}')
        return LAYOUT_DIFFERS
    return EQUAL


if __name__ == '__main__':
    sys.exit(main())
