# ----------------------------------------------------------------------
# unit_names.py
# Unit of a flat cell name under the core's path
# ----------------------------------------------------------------------

import os


def add_core_path_option(parser):
    parser.add_argument("--core-path", default=os.environ.get("CORE_PATH", ""),
                        help="instance path of the core in front of every cell, such as u_core.")


def core_name(name, core_path):
    """The name below the core, without the netlist's escapes."""
    name = name.replace("\\", "")
    if core_path and name.startswith(core_path):
        return name[len(core_path):]
    return name


def unit_of(name, core_path=""):
    """First level below the core, with a generate block and its instance.

    Cells of the top level itself give None.
    """
    parts = core_name(name, core_path).split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g") and "[" in parts[0] and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]
