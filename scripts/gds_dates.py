#!/usr/bin/env python3
# ============================================================================
#  gds_dates.py   Fixed library and cell dates in a GDS file
# ============================================================================

import argparse
import os
import struct
import sys

# The merge stamps the library and every cell with the time it ran, so two
# builds of one layout differ in their checksum. Every stamp is set to this
# date, and the checksum then follows the layout alone.
FIXED_DATE = (2000, 1, 1, 0, 0, 0)

# Record types and data types
HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT16 = 0x02
DATA_SIZES = {0: 0, 1: 2, 2: 2, 3: 4, 4: 4, 5: 8, 6: 1}


def fail(path, message):
    sys.exit(f"gds_dates: FAIL {path}: {message}")


def set_dates(path, data):
    stamp = struct.pack(">12h", *FIXED_DATE, *FIXED_DATE)
    libraries = cells = records = 0
    position = 0
    end = len(data)

    while True:
        if position + 4 > end:
            fail(path, f"stream ends at byte {end} inside a record header, without ENDLIB")
        length, kind, data_type = struct.unpack_from(">HBB", data, position)
        if length < 4 or length % 2:
            fail(path, f"record {kind:#04x} at byte {position} has length {length}")
        if position + length > end:
            fail(path, f"record {kind:#04x} at byte {position} of length {length} runs past the end ({end} bytes)")
        if data_type not in DATA_SIZES:
            fail(path, f"record {kind:#04x} at byte {position} has data type {data_type}")
        size = DATA_SIZES[data_type]
        if (size == 0 and length != 4) or (size and (length - 4) % size):
            fail(path, f"record {kind:#04x} at byte {position} has {length - 4} bytes of data type {data_type}")
        if records == 0 and kind != HEADER:
            fail(path, f"first record is {kind:#04x}, not HEADER")
        if records == 1 and kind != BGNLIB:
            fail(path, f"second record is {kind:#04x}, not BGNLIB")

        # Dates of the library and of each cell
        if kind in (BGNLIB, BGNSTR):
            if data_type != INT16 or length != 28:
                fail(path, f"record {kind:#04x} at byte {position} has data type {data_type} "
                           f"and length {length}, not twelve 2-byte dates")
            data[position + 4:position + 28] = stamp
            if kind == BGNLIB:
                libraries += 1
            else:
                cells += 1

        records += 1
        position += length
        if kind == ENDLIB:
            break

    if libraries != 1:
        fail(path, f"{libraries} BGNLIB records")
    if any(data[position:]):
        fail(path, f"{end - position} bytes after ENDLIB at byte {position} are not zero padding")
    return libraries, cells, records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"gds_dates: FAIL {args.gds} is missing")
    with open(args.gds, "rb") as stream:
        original = stream.read()

    data = bytearray(original)
    libraries, cells, records = set_dates(args.gds, data)
    date = "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*FIXED_DATE)
    if data == original:
        print(f"gds_dates: {args.gds}: {cells} cells already dated {date}, left as it is")
        return

    # The file is replaced whole, so a failed write leaves the old one.
    partial = args.gds + ".partial"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, args.gds)
    print(f"gds_dates: {args.gds}: library and {cells} cells dated {date} ({records} records)")


if __name__ == "__main__":
    main()
