#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock_tree.py
# Skew and insertion delay of the built clock trees
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import os
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
LIB_FAMILIES = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                ("SEQ", "220123"), ("SIMPLE", "211120"))
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = (("slow", "SS"), ("fast", "FF"))
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
PORTS = ("sd_*", "ai_*", "rx_*", "ao_*", "pd_*", "ahb_*")

SKEW_PS = 30.0
PORT_SKEW_PS = 30.0
INSERTION_PS = {"core_clk": 300.0, "fabric_clk": 150.0}
INSERTION_MARGIN_PCT = 20.0
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# ======================================================================
# Inputs
# ======================================================================

def corner_libraries(corner):
    libraries = []
    for family, date in LIB_FAMILIES:
        for flavour in FLAVOURS:
            pattern = os.path.join(LIB_DIR, "asap7sc7p5t_%s_%s_%s_nldm_%s.lib*" % (family, flavour, corner, date))
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                raise CheckError("expected one library for %s" % pattern)
            libraries.extend(found)
    # Macros last, because the first library sets the time unit
    for macro in MACROS:
        libraries.append(os.path.join(LIB_DIR, "%s.lib" % macro))
    return libraries


def lef_files(tech_lef):
    files = [os.path.abspath(tech_lef)]
    for flavour in ("L", "R", "SL"):
        files.append(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour))
    files.extend(os.path.join(PLATFORM, "lef", "%s.lef" % macro) for macro in MACROS)
    return files


# ======================================================================
# Measurement
# ======================================================================

def measure(args, corner_name, corner, out_dir):
    output = os.path.abspath(os.path.join(out_dir, "sinks_%s.txt" % corner_name))
    log = os.path.join(out_dir, "clock_tree_%s.log" % corner_name)
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_TREE_LEFS": " ".join(lef_files(args.lef)),
        "CLOCK_TREE_LIBS": " ".join(corner_libraries(corner)),
        "CLOCK_TREE_DEF": os.path.abspath(args.def_file),
        "CLOCK_TREE_SDC": os.path.abspath(args.sdc),
        "CLOCK_TREE_SPEF": os.path.abspath(args.spef) if args.spef else "",
        "CLOCK_TREE_RC": os.path.abspath(args.rc),
        "CLOCK_TREE_PORTS": " ".join(args.ports),
        "CLOCK_TREE_MACROS": " ".join("%s*" % macro for macro in MACROS),
        "CLOCK_TREE_OUT": output,
    })
    command = ["openroad", "-no_init", "-no_splash", "-exit",
               os.path.join(ROOT, "scripts", "clock_tree.tcl")]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, cwd=out_dir, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("%s corner timed out after %d s (log %s)" % (corner_name, args.timeout, log))
    if status != 0:
        raise CheckError("%s corner exited with %d (log %s)" % (corner_name, status, log))
    return read_sinks(output, log)


def read_sinks(path, log):
    if not os.path.exists(path):
        raise CheckError("no sink list (log %s)" % log)
    clocks = {}
    unclocked = []
    parasitics = None
    scale = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "clock" and len(words) == 3:
                clocks[words[1]] = []
            elif words[0] == "sink" and len(words) == 5 and words[1] in clocks:
                clocks[words[1]].append((float(words[2]), words[3], words[4]))
            elif words[0] == "unclocked" and len(words) == 3:
                unclocked.append(words[2])
            elif words[0] == "parasitics" and len(words) == 2:
                parasitics = words[1]
            elif words[0] == "units" and len(words) == 2:
                scale = float(words[1])
            elif words[0] == "end":
                ended = True
            else:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    if not ended or scale is None:
        raise CheckError("%s is incomplete (log %s)" % (path, log))
    factor = scale / 1e-12
    for name in clocks:
        clocks[name] = [(latency * factor, kind, pin) for latency, kind, pin in clocks[name]]
    return clocks, unclocked, parasitics


# ======================================================================
# Judgement
# ======================================================================

def judge(args, corner_name, clocks, unclocked, failures):
    rows = []
    for name in args.clocks:
        sinks = clocks.get(name)
        if sinks is None:
            failures.append("%s: clock %s is not defined" % (corner_name, name))
            continue
        registers = [sink for sink in sinks if sink[1] != "macro"]
        macros = [sink for sink in sinks if sink[1] == "macro"]
        if not registers:
            failures.append("%s: clock %s reaches no register" % (corner_name, name))
            continue
        latencies = [sink[0] for sink in registers]
        mean = statistics.fmean(latencies)
        early = min(registers)
        late = max(registers)
        skew = late[0] - early[0]
        ports = [sink for sink in registers if sink[1] == "port"]
        worst_port = max(ports, key=lambda sink: abs(sink[0] - mean)) if ports else None
        port_offset = abs(worst_port[0] - mean) if worst_port else 0.0
        row = {"corner": corner_name, "clock": name, "registers": len(registers),
               "ports": len(ports), "macros": len(macros), "min": early[0], "mean": mean,
               "max": late[0], "skew": skew, "port_offset": port_offset,
               "macro_range": (min(sink[0] for sink in macros), max(sink[0] for sink in macros)) if macros else None}
        rows.append(row)

        if skew > args.skew:
            failures.append("%s %s: skew %.1f ps over %.0f ps (earliest %s, latest %s)"
                            % (corner_name, name, skew, args.skew, early[2], late[2]))
        if worst_port and port_offset > args.port_skew:
            failures.append("%s %s: port register %s is %.1f ps from the mean (limit %.0f ps)"
                            % (corner_name, name, worst_port[2], port_offset, args.port_skew))
        if not ports:
            failures.append("%s %s: no register found on a port path" % (corner_name, name))
        planned = args.insertion.get(name)
        if corner_name == "slow" and planned is not None:
            bound = planned * (1 + args.insertion_margin / 100.0)
            row["insertion_bound"] = bound
            if mean > bound:
                failures.append("slow %s: mean insertion %.1f ps over %.0f ps (%.0f ps planned + %.0f%%)"
                                % (name, mean, bound, planned, args.insertion_margin))
    if unclocked:
        failures.append("%s: %d register clock pins have no clock arrival, first %s"
                        % (corner_name, len(unclocked), unclocked[0]))
    return rows


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay of the built clock trees")
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the clock tree")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated from placement")
    parser.add_argument("--rc", default="build/kit/setRC.tcl", help="layer RC for estimated wires")
    parser.add_argument("--lef", default="build/kit/asap7_tech_m7.lef", help="technology LEF")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fabric_clk"])
    parser.add_argument("--ports", nargs="+", default=list(PORTS), help="data port patterns")
    parser.add_argument("--skew", type=float, default=SKEW_PS)
    parser.add_argument("--port-skew", type=float, default=PORT_SKEW_PS)
    parser.add_argument("--insertion", nargs="*", default=[], metavar="CLOCK=PS")
    parser.add_argument("--insertion-margin", type=float, default=INSERTION_MARGIN_PCT)
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S)
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--report")
    args = parser.parse_args()

    insertion = dict(INSERTION_PS)
    for item in args.insertion:
        name, value = item.split("=")
        insertion[name] = float(value)
    args.insertion = insertion

    lines = []
    failures = []
    rows = []
    notes = []
    try:
        needed = [args.def_file, args.sdc, args.lef] + ([args.spef] if args.spef else [args.rc])
        for path in needed:
            if not os.path.isfile(path):
                raise CheckError("%s does not exist" % path)
        os.makedirs(args.out, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {name: pool.submit(measure, args, name, corner, args.out) for name, corner in CORNERS}
            results = {name: job.result() for name, job in jobs.items()}
        for name, _ in CORNERS:
            clocks, unclocked, parasitics = results[name]
            if parasitics != "spef":
                notes.append("%s corner: wires estimated from placement, not extracted." % name)
            rows.extend(judge(args, name, clocks, unclocked, failures))
    except (OSError, CheckError) as error:
        failures.append("cannot run: %s" % error)

    lines.append("Clock tree of %s" % args.def_file)
    lines.append("")
    lines.append("%-6s %-11s %9s %6s %8s %8s %8s %7s %9s %11s"
                 % ("corner", "clock", "registers", "ports", "min ps", "mean ps", "max ps",
                    "skew", "port off", "insert max"))
    for row in rows:
        bound = row.get("insertion_bound")
        lines.append("%-6s %-11s %9d %6d %8.1f %8.1f %8.1f %7.1f %9.1f %11s"
                     % (row["corner"], row["clock"], row["registers"], row["ports"], row["min"],
                        row["mean"], row["max"], row["skew"], row["port_offset"],
                        "%.0f" % bound if bound else "-"))
    for row in rows:
        if row["macro_range"]:
            lines.append("%s %s: %d macro clock pins from %.1f to %.1f ps (not in the skew)"
                         % (row["corner"], row["clock"], row["macros"], row["macro_range"][0],
                            row["macro_range"][1]))
    lines.append("Limits: skew %.0f ps, port registers within %.0f ps of the mean, insertion at the "
                 "slow corner at most %.0f%% over plan." % (args.skew, args.port_skew, args.insertion_margin))
    lines.extend(notes)
    lines.append("")
    lines.extend(failures)
    lines.append("check_clock_tree: %s" % ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
