#!/usr/bin/env python3
"""GDS digest without dates"""

# Print a SHA-256 of each GDS stream with the dates of its library and
# structure headers blanked, so that two writes of one layout compare equal.
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = open(path, "rb").read()
    result = hashlib.sha256()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds_digest: FAIL, {path}: broken record at byte {position}")
        chunk = data[position:position + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        result.update(chunk)
        position += length
        if record == 0x0400:
            return result.hexdigest()
    raise SystemExit(f"gds_digest: FAIL, {path}: no end of library")


for name in sys.argv[1:]:
    print(f"{digest(name)}  {name}")
