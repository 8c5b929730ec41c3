#!/usr/bin/env python3
"""SHA-256 of a GDSII file with the dates of its library and cells left out, so that two writes of one layout compare equal."""
import hashlib
import struct
import sys

DATED = (0x01, 0x05)  # BGNLIB and BGNSTR carry the modification and access dates


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds_digest: {path}: record header cut at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds_digest: {path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        position += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        raise SystemExit(f"gds_digest: {path}: no ENDLIB record")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE.gds ...")
    for name in sys.argv[1:]:
        print(digest(name), name)
