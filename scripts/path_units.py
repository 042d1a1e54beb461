#!/usr/bin/env python3
# ----------------------------------------------------------------------
# path_units.py
# Worst setup paths grouped by the units they join
# ----------------------------------------------------------------------

import argparse
import collections

import unit_names


def unit_of(name, core_path):
    unit = unit_names.unit_of(name, core_path)
    if unit is None:
        return "port " + name.split("[")[0]
    if unit.startswith("g") and "[" in unit:
        return unit.split("[")[0] + "." + unit.split(".", 1)[1]
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--limit", type=float, default=0.0, help="slack in ps below which a path counts")
    parser.add_argument("--rows", type=int, default=0, help="most unit pairs to print")
    unit_names.add_core_path_option(parser)
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    with open(args.paths) as handle:
        next(handle)
        for line in handle:
            slack, start, end = line.rstrip("\n").split("\t")
            slack = float(slack)
            if slack >= args.limit:
                continue
            groups[(unit_of(start, args.core_path), unit_of(end, args.core_path))].append((slack, start, end))

    print("%-28s %-28s %6s %9s  %s" % ("from", "to", "paths", "worst ps", "worst endpoint"))
    ranked = sorted(groups.items(), key=lambda item: min(item[1])[0])
    if args.rows:
        ranked = ranked[:args.rows]
    for (start, end), paths in ranked:
        worst = min(paths)
        print("%-28s %-28s %6d %9.1f  %s" % (start, end, len(paths), worst[0], worst[2]))


if __name__ == "__main__":
    main()
