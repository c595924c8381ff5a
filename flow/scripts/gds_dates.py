#!/usr/bin/env python3
# ============================================================================
# gds_dates.py : clear the dates of a GDS library and its cells
# ============================================================================
"""The stream writer stamps BGNLIB and every BGNSTR with the time of the
run, so two equal layouts written apart never compare equal byte for byte.
The dates are set to zero in place, as KLayout writes them with its
timestamps turned off."""

import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def clear_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        cleared = 0
        while offset < len(data):
            if offset + 4 > len(data):
                raise ValueError(f"{path}: record header cut at byte {offset}")
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or offset + length > len(data):
                raise ValueError(f"{path}: bad record length {length} at byte {offset}")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    raise ValueError(f"{path}: date record of {length} bytes at byte {offset}")
                data[offset + 4:offset + 28] = bytes(24)
                cleared += 1
            offset += length
            if kind == ENDLIB:
                break
        else:
            raise ValueError(f"{path}: no ENDLIB record")
        stream.seek(0)
        stream.write(data)
    return cleared


if __name__ == "__main__":
    for name in sys.argv[1:]:
        try:
            count = clear_dates(name)
        except ValueError as error:
            sys.exit(f"gds_dates.py: {error}")
        print(f"gds_dates.py: {name}: {count} date records cleared")
