#!/usr/bin/env python3
#==============================================================================
# gds_hash.py : content hash of a GDS, time stamps left out
#==============================================================================
# KLayout writes the time of each stream-out into the library and every
# structure header, so two streams of one layout differ in their bytes.
# The hash covers every record, with the twelve date words of BGNLIB and
# BGNSTR set to zero.

import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def content_hash(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut short at byte %d" % (path, position))
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: record of %d bytes at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(24) + record[28:]
        digest.update(record)
        records += 1
        position += length
        if kind == 0x0400:
            break
    if kind != 0x0400:
        raise ValueError("%s: no ENDLIB record" % path)
    return digest.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        print("usage: gds_hash.py GDS...")
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records = content_hash(path)
        except (OSError, ValueError) as problem:
            print("gds_hash: FAIL %s" % problem)
            status = 1
            continue
        print("%s  %s  (%d records)" % (value, path, records))
    return status


if __name__ == "__main__":
    sys.exit(main())
