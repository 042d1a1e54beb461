#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_medians.py
# Register medians by unit of a placed DEF
# ----------------------------------------------------------------------

import argparse
import collections
import fnmatch
import re
import statistics
import sys

import unit_names

REGISTER = re.compile(r"^(SDFH|DFFH|DFFL|DFFASR)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_registers(path, core_path):
    """Name below the core and location in um of every placed register."""
    registers = []
    dbu = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and REGISTER.match(match.group(2)):
                    name = unit_names.core_name(match.group(1), core_path)
                    registers.append((name, int(match.group(3)) / dbu, int(match.group(4)) / dbu))
    if dbu is None or not inside:
        sys.exit("unit_medians: %s has no units or components" % path)
    return registers


def row(label, points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return "%-34s %6d %8.1f %8.1f %8.1f %8.1f" % (
        label, len(points), statistics.median(xs), statistics.median(ys),
        statistics.quantiles(xs, n=4)[2] - statistics.quantiles(xs, n=4)[0] if len(xs) > 1 else 0.0,
        statistics.quantiles(ys, n=4)[2] - statistics.quantiles(ys, n=4)[0] if len(ys) > 1 else 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=PATTERN[,PATTERN], registers below the core by name")
    unit_names.add_core_path_option(parser)
    args = parser.parse_args()

    registers = read_registers(args.def_path, args.core_path)
    units = collections.defaultdict(list)
    for name, x, y in registers:
        units[unit_names.unit_of(name) or "(top)"].append((x, y))

    print("%-34s %6s %8s %8s %8s %8s" % ("unit", "flops", "x um", "y um", "x iqr", "y iqr"))
    for unit in sorted(units):
        print(row(unit, units[unit]))
    for entry in args.group:
        label, _, patterns = entry.partition("=")
        points = [(x, y) for name, x, y in registers
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(","))]
        if not points:
            sys.exit("unit_medians: group %s finds no register" % label)
        print(row(label, points))
    return 0


if __name__ == "__main__":
    sys.exit(main())
