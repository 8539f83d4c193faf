#!/usr/bin/env python3
"""SHA-256 of a final DEF, or of a GDS with its library and cell dates cleared."""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(path):
    # The stream writer stamps each library and cell with the time it was
    # written, so two builds of the same layout differ only there.
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if not head:
                break
            if len(head) < 4:
                raise ValueError(f"{path}: cut-off record header")
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                raise ValueError(f"{path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise ValueError(f"{path}: cut-off record")
            if kind in (BGNLIB, BGNSTR):
                body = bytes(len(body))
            digest.update(head + body)
            records += 1
            if kind == 0x0400:
                break
    if records == 0 or kind != 0x0400:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="NAME=PATH, a .def or .gds")
    args = parser.parse_args()
    for item in args.files:
        name, _, path = item.partition("=")
        try:
            value = gds_digest(path) if path.endswith(".gds") else file_digest(path)
        except (OSError, ValueError) as error:
            print(f"layout_digest: {error}", file=sys.stderr)
            return 1
        print(f"{value}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
