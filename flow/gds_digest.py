#!/usr/bin/env python3
# usage: flow/gds_digest.py GDS
# prints the sha256 of the layout with the dates of its BGNLIB and BGNSTR records zeroed,
# because KLayout stamps both with the time of writing
import hashlib
import struct
import sys

# record types
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05

path = sys.argv[1]
with open(path, "rb") as stream:
    data = bytearray(stream.read())

offset = 0
ended = False
while offset + 4 <= len(data):
    length, record = struct.unpack_from(">HB", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"{path}: broken record at byte {offset}")
    if record in (BGNLIB, BGNSTR):
        data[offset + 4:offset + length] = bytes(length - 4)
    offset += length
    if record == ENDLIB:
        ended = True
        break

if not ended:
    sys.exit(f"{path}: no ENDLIB record")
print(hashlib.sha256(data).hexdigest())
