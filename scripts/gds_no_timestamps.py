"""Clear the time stamps of GDSII files in place.

A GDSII library and each of its structures carry the time they were last
changed and last read (BGNLIB and BGNSTR, twelve two-byte fields each), so a
layout written twice from the same database differs in those bytes alone.
This sets every field to zero, as a GDS writer does when told to leave the
time stamps out, so that the same database gives the same bytes. It reads
the records strictly and changes nothing in a file that it cannot read.

Usage: python3 scripts/gds_no_timestamps.py FILE.gds [FILE.gds ...]
"""

import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
STAMP_BYTES = 24


def clear(path):
    """Return the number of time stamps cleared; raise ValueError on a bad file."""
    with open(path, "rb") as source:
        data = bytearray(source.read())
    offset = 0
    cleared = 0
    ended = False
    while offset < len(data):
        if len(data) - offset < 4:
            raise ValueError(f"{path}: a record header is cut short at byte {offset}")
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + STAMP_BYTES:
                raise ValueError(f"{path}: time stamp record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 4 + STAMP_BYTES] = bytes(STAMP_BYTES)
            cleared += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no end of library record")
    if any(data[offset:]):
        raise ValueError(f"{path}: data after the end of library record")
    if cleared == 0:
        raise ValueError(f"{path}: no library or structure record")
    temporary = path + ".stamps"
    with open(temporary, "wb") as target:
        target.write(data)
    os.replace(temporary, path)
    return cleared


def main(paths):
    if not paths:
        print("gds_no_timestamps: ERROR no file given")
        return 2
    status = 0
    for path in paths:
        try:
            cleared = clear(path)
        except (OSError, ValueError) as error:
            print(f"gds_no_timestamps: ERROR {error}")
            status = 1
            continue
        print(f"gds_no_timestamps: {path}: {cleared} time stamps cleared")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
