#!/usr/bin/env python3
# ----------------------------------------------------------------------
# derive_stack.py
# Seven-layer ASAP7 views from the installed kit
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

DROPPED_METALS = ["M8", "M9", "Pad"]
DROPPED_CUTS = ["V7", "V8", "V9"]
DROPPED = set(DROPPED_METALS + DROPPED_CUTS)
TOP_METAL = 7


# ======================================================================
# Technology LEF
# ======================================================================

def derive_lef(text):
    """Drop every LAYER, VIA and VIARULE block that names a dropped layer."""
    output = []
    block = None
    block_name = None
    dropped = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if block is None:
            if (len(words) >= 2 and words[0] in ("LAYER", "VIA", "VIARULE")
                    and not line.rstrip().endswith(";")):
                block = [line]
                block_name = words[1]
                continue
            output.append(line)
            continue
        block.append(line)
        if words[:2] == ["END", block_name]:
            names = {block_name}
            for inner in block:
                match = re.match(r"\s*LAYER\s+(\S+)\s*;", inner)
                if match:
                    names.add(match.group(1))
            if names & DROPPED:
                dropped.append(block_name)
            else:
                output.extend(block)
            block = None
    if block is not None:
        sys.exit("derive_stack: technology LEF ends inside " + block_name)
    return "".join(output), dropped


# ======================================================================
# RC set
# ======================================================================

def derive_set_rc(text):
    output = []
    for line in text.splitlines(keepends=True):
        match = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in DROPPED:
            continue
        output.append(line)
    return "".join(output)


# ======================================================================
# Extraction rules
# ======================================================================

def derive_rules(text):
    """Keep pattern tables of M1 to M7 that see no layer above M7.

    Tables are keyed 'Metal N KIND a [UNDER b]', with metal 10 the kit's
    Pad layer.  The new top metal keeps empty UNDER and DIAGUNDER headers and
    loses OVERUNDER, as the kit writes its own top metal.
    """
    lines = text.splitlines()
    head = []
    blocks = []
    index = 0
    while index < len(lines) and not lines[index].startswith("Metal "):
        head.append(lines[index])
        index += 1
    tail = []
    while index < len(lines):
        line = lines[index]
        if line.startswith("END DensityModel"):
            tail = lines[index:]
            break
        if line.startswith("Metal "):
            blocks.append([line])
        else:
            blocks[-1].append(line)
        index += 1

    kept = []
    for block in blocks:
        words = block[0].split()
        metal = int(words[1])
        others = [int(word) for word in words[3:] if word.isdigit()]
        section = len(words) == 3
        if metal > TOP_METAL or any(other > TOP_METAL for other in others):
            continue
        if metal == TOP_METAL and section:
            kind = words[2]
            if kind == "OVERUNDER":
                continue
            if kind in ("UNDER", "DIAGUNDER"):
                block = [block[0], "WIDTH Table 0 entries: ", ""]
        kept.append(block)

    head = [re.sub(r"^LayerCount\s+\d+", "LayerCount %d" % TOP_METAL, line)
            for line in head]
    body = [line for block in kept for line in block]
    return "\n".join(head + body + tail) + "\n"


# ======================================================================
# Tracks
# ======================================================================

def derive_tracks(text):
    output = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) >= 2 and words[0] == "make_tracks" and words[1] in DROPPED:
            continue
        output.append(line)
    return "".join(output)


# ======================================================================
# KLayout technology
# ======================================================================

def derive_lyt(path, tech_lef, layer_properties):
    tree = ElementTree.parse(path)
    root = tree.getroot()

    root.find("base-path").text = os.path.dirname(layer_properties)
    root.find("layer-properties_file").text = os.path.basename(layer_properties)

    lefdef = root.find("reader-options/lefdef")
    lefdef.find("lef-files").text = tech_lef
    layer_map = lefdef.find("layer-map")
    entries = re.findall(r"'([^']*)'", layer_map.text)
    entries = [entry for entry in entries
               if entry.split(":")[0].strip().split(".")[0] not in DROPPED]
    layer_map.text = "layer_map(" + ";".join("'%s'" % entry for entry in entries) + ")"

    connectivity = root.find("connectivity")
    for element in list(connectivity):
        if element.tag == "connection":
            layers = {name.strip() for name in element.text.split(",")}
        else:
            layers = {element.text.split("=")[0].strip()}
        if layers & DROPPED:
            connectivity.remove(element)

    return ElementTree.tostring(root, encoding="unicode")


# ======================================================================
# Main
# ======================================================================

def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Derive the M1-M7 ASAP7 stack")
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = args.platform
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as handle:
        lef, dropped = derive_lef(handle.read())
    for layer in DROPPED:
        if re.search(r"\bLAYER\s+%s\b" % layer, lef):
            sys.exit("derive_stack: %s is still in the technology LEF" % layer)
    tech_lef = os.path.join(out, "asap7_tech_m7.lef")
    write(tech_lef, lef)

    with open(os.path.join(platform, "setRC.tcl")) as handle:
        write(os.path.join(out, "setRC.tcl"), derive_set_rc(handle.read()))

    with open(os.path.join(platform, "rcx_patterns.rules")) as handle:
        write(os.path.join(out, "rcx_patterns.rules"), derive_rules(handle.read()))

    with open(os.path.join(platform, "openRoad", "make_tracks.tcl")) as handle:
        write(os.path.join(out, "make_tracks.tcl"), derive_tracks(handle.read()))

    layer_properties = os.path.join(platform, "KLayout", "asap7.lyp")
    lyt = derive_lyt(os.path.join(platform, "KLayout", "asap7.lyt"),
                     tech_lef, layer_properties)
    write(os.path.join(out, "asap7.lyt"), lyt)

    print("derive_stack: dropped %s" % " ".join(sorted(dropped)))
    print("derive_stack: wrote %s" % out)


if __name__ == "__main__":
    main()
