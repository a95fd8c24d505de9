"""Sets every date of a GDSII stream to zero, in place, so that a rebuild writes the same bytes.

BGNLIB and BGNSTR each carry a modification and an access time (twelve 2-byte integers). The
writer stamps them with the time of the run; nothing else in the stream depends on the date.
"""

import argparse
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
INT16 = 0x02
DATE_BYTES = 24


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    data = bytearray(open(args.gds, "rb").read())
    offset = 0
    dates = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_dates: {args.gds}: record header cut off at byte {offset}")
        length, record, kind = struct.unpack_from(">HBB", data, offset)
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_dates: {args.gds}: record of length {length} at byte {offset} does not fit the file")
        if record in (BGNLIB, BGNSTR):
            if kind != INT16 or length != 4 + DATE_BYTES:
                sys.exit(f"gds_dates: {args.gds}: date record at byte {offset} has type {kind} and length {length}")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
            dates += 1
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"gds_dates: {args.gds}: no ENDLIB record")
    if dates == 0:
        sys.exit(f"gds_dates: {args.gds}: no BGNLIB or BGNSTR record")

    temporary = args.gds + ".dates"
    with open(temporary, "wb") as stream:
        stream.write(data)
    os.replace(temporary, args.gds)
    print(f"gds_dates: {args.gds}: {dates} date records set to zero")


if __name__ == "__main__":
    main()
