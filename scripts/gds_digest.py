#!/usr/bin/env python3
"""sha256 of a GDS file with the time stamps of its library and structure records zeroed.

Two GDS files written from the same layout at different times differ only in those stamps (BGNLIB and BGNSTR
records); this digest makes them comparable. Fails on a file whose records cannot be walked to the end.
"""
import hashlib
import sys


def digest(path):
    data = bytearray(open(path, "rb").read())
    if len(data) < 4 or data[2] != 0x00:
        raise SystemExit(f"{path}: does not start with a GDS HEADER record")
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: truncated record at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or length % 2 or offset + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {offset}")
        if kind in (0x01, 0x05):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x04:
            ended = True
            break
    if not ended or any(data[offset:]):
        raise SystemExit(f"{path}: no ENDLIB record at the end")
    return hashlib.sha256(bytes(data)).hexdigest(), len(data)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE...")
    for name in sys.argv[1:]:
        value, size = digest(name)
        print(f"{value} {size} {name}")
