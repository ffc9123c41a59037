#!/usr/bin/env python3
"""sha256 of a GDS file with the dates of its library and structure headers zeroed.

KLayout writes the time of writing into BGNLIB and every BGNSTR record, so two GDS files of the
same layout written at different times differ in those bytes alone. This digest covers every other
record byte for byte. Prints the digest, the number of dated records and the path.

usage: runs/rebuild/gds_without_dates.py GDS...
"""

import hashlib
import sys

DATED = (0x01, 0x05)


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    result = hashlib.sha256()
    position = dated = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: no GDS record at byte {position}")
        if data[position + 2] in DATED:
            result.update(data[position:position + 4] + bytes(length - 4))
            dated += 1
        else:
            result.update(data[position:position + length])
        position += length
    return result.hexdigest(), dated


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    for path in sys.argv[1:]:
        value, dated = digest(path)
        print(value, dated, path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
