#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_vt_share.py
# Threshold-flavour counts and the SLVT share of cells
# ----------------------------------------------------------------------

import argparse
import collections
import gzip
import os
import re
import sys

import def_reader

LIMIT_PCT = 32.0
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("SRAM", "_ASAP7_75t_SRAM"),
            ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram|fakeregfile)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[^\s;,()]*|\d[\w.']*|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "wand", "wor", "logic", "parameter", "localparam", "defparam", "genvar",
                "integer", "assign", "specparam", "timeunit", "timeprecision"}


class ParseError(Exception):
    pass


# ======================================================================
# Netlist
# ======================================================================

def read_tokens(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def skip_group(tokens, index):
    """Index after the parenthesis group that opens at index."""
    depth = 0
    while index < len(tokens):
        if tokens[index] == "(":
            depth += 1
        elif tokens[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError("unbalanced parentheses")


def read_netlist(path):
    """Instances of every module, as {module: Counter(master)}."""
    tokens = read_tokens(path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise ParseError("expected 'module' but found '%s'" % tokens[index])
        name = tokens[index + 1]
        index = tokens.index(";", index) + 1
        instances = collections.Counter()
        while True:
            if index >= len(tokens):
                raise ParseError("module %s has no endmodule" % name)
            word = tokens[index]
            if word == "endmodule":
                index += 1
                break
            if word in DECLARATIONS:
                index = tokens.index(";", index) + 1
                continue
            master = word
            position = index + 1
            if tokens[position] == "#":
                position = skip_group(tokens, position + 1)
            while True:
                instance = tokens[position]
                position += 1
                while tokens[position] == "[":
                    position = tokens.index("]", position) + 1
                if tokens[position] != "(":
                    raise ParseError("cannot read the statement at '%s %s' in module %s"
                                     % (master, instance, name))
                position = skip_group(tokens, position)
                instances[master] += 1
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ";":
                    raise ParseError("expected ';' after instance %s in module %s"
                                     % (instance, name))
                break
            index = position + 1
        modules[name] = instances
    return modules


def flatten(modules, top):
    counts = collections.Counter()
    for master, count in modules[top].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master).items():
                counts[leaf] += count * leaf_count
        else:
            counts[master] += count
    return counts


def netlist_masters(path, top):
    modules = read_netlist(path)
    if not modules:
        raise ParseError("%s holds no module" % path)
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ParseError("no single top module (%s); give --top" % ", ".join(roots))
        top = roots[0]
    if top not in modules:
        raise ParseError("module %s is not in %s" % (top, path))
    return flatten(modules, top), top


def def_masters(path):
    layout = def_reader.read_def(path, wanted=("COMPONENTS",))
    return collections.Counter(component["master"] for component in layout.components), layout.design


# ======================================================================
# Counting
# ======================================================================

def flavour_of(master):
    for flavour, suffix in FLAVOURS:
        if master.endswith(suffix):
            return flavour
    return None


def main():
    parser = argparse.ArgumentParser(description="Threshold-flavour counts and the SLVT share")
    parser.add_argument("design", help="netlist (.v, .v.gz) or DEF")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="SLVT share limit in percent")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        if not os.path.isfile(args.design):
            raise ParseError("%s does not exist" % args.design)
        if args.design.endswith((".def", ".def.gz")):
            masters, top = def_masters(args.design)
        else:
            masters, top = netlist_masters(args.design, args.top)

        flavours = collections.Counter()
        physical = 0
        others = collections.Counter()
        for master, count in masters.items():
            if PHYSICAL.match(master):
                physical += count
                continue
            flavour = flavour_of(master)
            if flavour is None:
                others[master] += count
                if not MACROS.match(master):
                    failures.append("cannot run: %s is neither a kit cell nor a macro" % master)
            else:
                flavours[flavour] += count
        cells = sum(flavours.values())
        if cells == 0:
            raise ParseError("no standard cell found")
        share = 100.0 * flavours["SLVT"] / cells

        lines.append("Threshold flavours of %s (top %s)" % (args.design, top))
        lines.append("")
        lines.append("%-8s %8s %8s" % ("flavour", "cells", "share"))
        for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
            lines.append("%-8s %8d %7.2f%%" % (flavour, flavours[flavour],
                                              100.0 * flavours[flavour] / cells))
        lines.append("%-8s %8d" % ("total", cells))
        lines.append("")
        lines.append("Left out: %d tap, fill and decap cells; %d macros (%s)."
                     % (physical, sum(others.values()),
                        ", ".join("%s x %d" % item for item in sorted(others.items())) or "none"))
        lines.append("SLVT share %.2f%%, limit %.1f%%." % (share, args.limit))
        if share > args.limit:
            failures.append("SLVT cells are %.2f%% of %d cells (limit %.1f%%)" % (share, cells, args.limit))
    except (OSError, ParseError, def_reader.ReadError, IndexError, ValueError) as error:
        failures.append("cannot run: %s" % error)

    lines.append("")
    lines.extend(failures)
    lines.append("check_vt_share: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
