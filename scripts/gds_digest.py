"""SHA-256 of a GDS file without its date fields.

Usage: gds_digest.py FILE [OTHER]

The writer stamps the time of writing into every BGNLIB and BGNSTR record,
so two writes of the same layout differ byte for byte. This digest leaves
those two record types out and keeps every other record. With two files it
prints both digests and exits 1 when they differ; a file that ends before
its ENDLIB record, or holds a record shorter than its header, stops the
script with an error.
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR
ENDLIB = 0x0400


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    index = 0
    while True:
        if index + 4 > len(data):
            sys.exit("gds_digest: %s ends before ENDLIB" % path)
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            sys.exit("gds_digest: %s has a bad record at byte %d" % (path, index))
        if kind not in DATED:
            sha.update(data[index:index + length])
        index += length
        if kind == ENDLIB:
            return sha.hexdigest()


def main():
    paths = sys.argv[1:]
    if len(paths) not in (1, 2):
        sys.exit(__doc__)
    digests = [digest(path) for path in paths]
    for path, value in zip(paths, digests):
        print("%s  %s" % (value, path))
    if len(digests) == 2 and digests[0] != digests[1]:
        print("gds_digest: the layouts differ")
        sys.exit(1)


main()
