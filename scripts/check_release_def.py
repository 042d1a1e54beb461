#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_release_def.py
# Rebuilt final DEF against its release's checksum
# ----------------------------------------------------------------------

import argparse
import hashlib
import sys


def released_sum(path):
    """The checksum line of a release file, and the comment above it."""
    note = ""
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("#"):
                note = line.lstrip("# ")
            elif line:
                return line.split()[0], note
    sys.exit("check_release_def: %s holds no checksum" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sum", dest="sum_path", required=True)
    args = parser.parse_args()

    wanted, note = released_sum(args.sum_path)
    digest = hashlib.sha256()
    with open(args.def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    found = digest.hexdigest()

    print("release DEF: %s" % note)
    print("release DEF: wanted %s" % wanted)
    print("release DEF: built  %s (%s)" % (found, args.def_path))
    if found != wanted:
        print("release DEF: FAIL, the rebuilt DEF differs from the release")
        return 1
    print("release DEF: PASS, equal to the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
