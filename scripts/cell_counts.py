#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_counts.py
# Cell count and area by unit of a netlist
# ----------------------------------------------------------------------

import argparse
import collections
import re

import unit_names

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def unit_of(name, core_path):
    return unit_names.unit_of(name, core_path) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    unit_names.add_core_path_option(parser)
    args = parser.parse_args()

    counts = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            unit = unit_of(name, args.core_path)
            if master.startswith(("fakeram", "fakeregfile")):
                macros[unit] += 1
                continue
            counts[unit] += 1
            if master.startswith(("DFF", "SDF")):
                flops[unit] += 1

    width = max([len(unit) for unit in counts] + [4])
    print("%-*s %8s %8s %6s" % (width, "unit", "cells", "flops", "macros"))
    for unit in sorted(counts):
        print("%-*s %8d %8d %6d" % (width, unit, counts[unit], flops[unit], macros[unit]))
    print("%-*s %8d %8d %6d" % (width, "total", sum(counts.values()),
                                  sum(flops.values()), sum(macros.values())))


if __name__ == "__main__":
    main()
