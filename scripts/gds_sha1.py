#!/usr/bin/env python3
"""SHA-1 of GDS streams with their library and structure dates zeroed, since every stream
records when it was written. Prints lines as sha1sum does, or checks such lines (--check)."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    checksum = hashlib.sha1()
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            break
        record = data[at:at + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        checksum.update(record)
        at += length
    checksum.update(data[at:])
    return checksum.hexdigest()


def main():
    if sys.argv[1:2] == ["--check"]:
        failed = 0
        for line in open(sys.argv[2]):
            if not line.strip() or line.startswith("#"):
                continue
            expected, path = line.split(None, 1)
            path = path.strip()
            try:
                same = digest(path) == expected
            except OSError as error:
                print(f"{path}: FAILED ({error.strerror})")
                failed += 1
                continue
            print(f"{path}: {'OK' if same else 'FAILED'}")
            failed += not same
        if failed:
            print(f"gds_sha1: {failed} stream(s) differ")
        sys.exit(1 if failed else 0)
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
