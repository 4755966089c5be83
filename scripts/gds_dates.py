#!/usr/bin/env python3
# ============================================================================
# gds_dates.py : GDS library and cell dates set to one fixed time
# ============================================================================
"""Copy a GDS file with the dates of its library and cell headers fixed.

The BGNLIB and BGNSTR records each hold a modification and an access time,
which the writer sets to the time of writing. Both are set to --date in
every such record, and every other byte is copied as it stands, so the
geometry cannot change.
"""

import argparse
import datetime
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED_LENGTH = 4 + 12 * 2


def fail(message):
    sys.exit(f'FAIL gds-dates: {message}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--date', default='1970-01-01T00:00:00', help='ISO date and time written into every header')
    args = parser.parse_args()

    try:
        date = datetime.datetime.fromisoformat(args.date)
    except ValueError:
        fail(f'date {args.date} not understood')
    fields = (date.year, date.month, date.day, date.hour, date.minute, date.second)
    stamp = struct.pack('>12h', *(fields + fields))

    with open(args.source, 'rb') as handle:
        data = bytearray(handle.read())

    # Walk the records up to ENDLIB
    position = 0
    dated = {BGNLIB: 0, BGNSTR: 0}
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from('>HH', data, position)
        if length < 4 or length % 2:
            fail(f'{args.source}: record of {length} bytes at byte {position}')
        if record in dated:
            if length != DATED_LENGTH:
                fail(f'{args.source}: header record of {length} bytes at byte {position}, not {DATED_LENGTH}')
            data[position + 4:position + DATED_LENGTH] = stamp
            dated[record] += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        fail(f'{args.source}: no ENDLIB record, the file is cut short')
    if any(data[position:]):
        fail(f'{args.source}: bytes other than padding after ENDLIB')
    if dated[BGNLIB] != 1 or not dated[BGNSTR]:
        fail(f'{args.source}: {dated[BGNLIB]} library headers and {dated[BGNSTR]} cell headers')

    with open(args.target, 'wb') as handle:
        handle.write(data)
    print(f'{args.target}: library and {dated[BGNSTR]} cell dates set to {date.isoformat(sep=" ")}')


if __name__ == '__main__':
    main()
