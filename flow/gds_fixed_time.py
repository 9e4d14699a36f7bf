#!/usr/bin/env python3
"""Copy a GDS file with the times of its library and structures set to zero."""

import argparse
import os
import struct
import sys

# record types whose data is a modification and an access time, six 16-bit fields each
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
TIME_BYTES = 24


class GdsError(Exception):
    pass


def clear_times(data):
    offset = 0
    cleared = 0
    libraries = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise GdsError(f"record header cut off at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise GdsError(f"record of {length} bytes at byte {offset} runs past the end")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + TIME_BYTES:
                raise GdsError(f"time record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 4 + TIME_BYTES] = bytes(TIME_BYTES)
            cleared += 1
            libraries += record == BGNLIB
        offset += length
        if record == ENDLIB:
            # the rest is padding
            if any(data[offset:]):
                raise GdsError(f"data after the end of the library at byte {offset}")
            break
    else:
        raise GdsError("no end of library")
    if libraries != 1:
        raise GdsError(f"{libraries} libraries")
    return cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    try:
        with open(args.source, "rb") as stream:
            data = bytearray(stream.read())
        cleared = clear_times(data)
    except (GdsError, OSError) as error:
        print(f"gds time: {args.source}: {error}", file=sys.stderr)
        return 1

    partial = args.target + ".new"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, args.target)
    print(f"gds time: {args.target}: {cleared} library and structure times set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
