#!/usr/bin/env python3
# ============================================================================
# gds_dates.py   Library and cell dates of a GDS set to zero
# ============================================================================

import argparse
import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


def fail(text):
    print(f"gds_dates: error: {text}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Write every BGNLIB and BGNSTR date of a GDS file as zero, in place.")
parser.add_argument("gds")
args = parser.parse_args()

try:
    with open(args.gds, "rb") as stream:
        data = bytearray(stream.read())
except OSError as error:
    fail(str(error))

# Records
position = 0
dates = 0
ended = False
while position < len(data):
    if len(data) - position < 4:
        fail(f"{args.gds}: record header cut off at byte {position}")
    length, record = struct.unpack_from(">HH", data, position)
    if length < 4 or length % 2 or position + length > len(data):
        fail(f"{args.gds}: record of {length} bytes at byte {position} does not fit the file")
    if record in (BGNLIB, BGNSTR):
        if length != 4 + DATE_BYTES:
            fail(f"{args.gds}: date record of {length} bytes at byte {position}")
        data[position + 4:position + length] = bytes(DATE_BYTES)
        dates += 1
    position += length
    if record == ENDLIB:
        ended = True
        break

# Writers pad the file after ENDLIB with zeros, and nothing else may follow.
if not ended:
    fail(f"{args.gds}: no ENDLIB record")
if any(data[position:]):
    fail(f"{args.gds}: {len(data) - position} bytes after ENDLIB")
if dates == 0:
    fail(f"{args.gds}: no BGNLIB or BGNSTR record")

# Output
temporary = f"{args.gds}.dates"
with open(temporary, "wb") as stream:
    stream.write(data)
os.replace(temporary, args.gds)
print(f"gds_dates: {dates} dates set to zero in {args.gds}")
