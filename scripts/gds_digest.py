#!/usr/bin/env python3
# Digest of a GDS stream without its time stamps

import argparse
import hashlib
import struct
import sys

# Records whose data is a date: the library's and each structure's creation and modification times
DATED = {0x0102, 0x0502}


def digest(path):
    sums = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise ValueError(f"{path}: the stream ends inside a record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise ValueError(f"{path}: record {records} has the length {length}")
            data = stream.read(length - 4)
            if len(data) != length - 4:
                raise ValueError(f"{path}: the stream ends inside record {records}")
            sums.update(header)
            sums.update(bytes(len(data)) if kind in DATED else data)
            records += 1
            if kind == 0x0400:
                break
    if records == 0:
        raise ValueError(f"{path} holds no record")
    return sums.hexdigest(), records


def main():
    parser = argparse.ArgumentParser(description="Digest a GDS file with its dates left out, or check it against a digest.")
    parser.add_argument("gds")
    parser.add_argument("--check", help="a file whose first word is the digest that the GDS must give")
    arguments = parser.parse_args()
    try:
        value, records = digest(arguments.gds)
        print(f"{value}  {arguments.gds} ({records} records, dates left out)")
        if arguments.check:
            expected = open(arguments.check).read().split()[0]
            if value != expected:
                print(f"FAIL GDS digest: {arguments.gds} gives {value}, not {expected} of {arguments.check}")
                return 1
            print(f"GDS digest: {arguments.gds} matches {arguments.check}")
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL GDS digest: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
