#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stamp.py
# Content stamps that drive make's rebuilds
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

RULE = re.compile(r"^#\s*=+\s*$")


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def section_sum(path, titles):
    """Checksum of the sections of a settings file under the given titles.

    A section starts at a title between two ruled lines and runs to the
    next such title.
    """
    with open(path) as handle:
        lines = handle.read().splitlines()
    sections = {}
    current = None
    index = 0
    while index < len(lines):
        if (RULE.match(lines[index]) and index + 2 < len(lines)
                and RULE.match(lines[index + 2])):
            current = lines[index + 1].lstrip("#").strip()
            sections.setdefault(current, [])
            index += 3
            continue
        if current is not None:
            sections[current].append(lines[index])
        index += 1
    digest = hashlib.sha256()
    for title in titles:
        if title not in sections:
            sys.exit("stamp: %s has no section '%s'" % (path, title))
        body = [line for line in sections[title] if line.strip()]
        digest.update(("\n".join([title] + body) + "\n").encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--section", action="append", default=[])
    parser.add_argument("--var", action="append", default=[])
    args = parser.parse_args()

    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit("stamp: missing input %s" % path)
        lines.append("%s  %s" % (file_sum(path), path))
    for entry in args.section:
        path, _, titles = entry.partition(":")
        titles = [title for title in titles.split(",") if title]
        lines.append("%s  %s:%s" % (section_sum(path, titles), path, ",".join(titles)))
    for entry in args.var:
        lines.append("var  %s" % entry)
    text = "\n".join(lines) + "\n"

    # The stamp is rewritten only when a checksum changes, so make redoes a
    # stage on content and not on dates
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
