#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_design_json.py
# Generates each level's design file from the sources
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BENCH_TOP = "gatun_sar_tb"
FLOW_CONFIG = "flow/config.tcl"
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]
# Released level, and the derivative that wraps it with four banks. The
# bench takes the derivative's top and bank count from its defines.
LEVELS = {
    "gatun_sar": {"path": "design.json", "defines": None},
    "gatun_sar_4bank": {"path": "designs/gatun_sar_4bank.json",
                        "defines": {"BENCH_TOP": "gatun_sar_4bank", "BENCH_BANKS": 4}},
}
RUNS = ["workload", "loss", "reorder", "bank_conflict", "backpressure", "window",
        "total_loss", "strip", "sweep", "ahb", "core_reset", "fabric_reset"]

KEYWORDS = {"module", "endmodule", "if", "else", "for", "case", "begin", "end", "assign",
            "always", "always_ff", "always_comb", "logic", "input", "output", "inout", "wire",
            "reg", "typedef", "struct", "enum", "localparam", "parameter", "import", "return",
            "function", "task", "generate", "initial", "assert", "property", "int", "bit"}


# ======================================================================
# Source order
# ======================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def units_and_uses(path):
    """Modules and packages that a file defines, and the names that it uses."""
    code = strip_comments(path.read_text())
    defined = set(re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+)?(\w+)", code, re.M))
    used = set(re.findall(r"\b(\w+)\s*::", code))
    used |= set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(", code, re.M | re.S))
    return defined, (used - defined - KEYWORDS)


def dependency_order(paths, top=None):
    """Packages and leaf modules first, each file after the files it depends on.

    With a top, only the files that the top needs are listed, so that other
    benches beside it stay out.
    """
    info = {path: units_and_uses(path) for path in paths}
    owner = {unit: path for path, (defined, _) in info.items() for unit in defined}
    ordered, visiting = [], set()

    def visit(path):
        if path in ordered:
            return
        if path in visiting:
            sys.exit(f"gen_design_json: circular dependency through {path.name}")
        visiting.add(path)
        for name in sorted(info[path][1]):
            if name in owner:
                visit(owner[name])
        visiting.discard(path)
        ordered.append(path)

    if top is not None:
        if top not in owner:
            return []
        visit(owner[top])
    else:
        packages = [path for path in paths if path.name.endswith("_pkg.sv")]
        for path in packages + [path for path in paths if path not in packages]:
            visit(path)
    return [path.relative_to(ROOT).as_posix() for path in ordered]


def existing(name):
    return name if (ROOT / name).exists() else None


# ======================================================================
# Design description
# ======================================================================

def design(top, defines):
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    bench_models = sorted((ROOT / "tb" / "models").glob("*.v"))
    bench_sources = sorted((ROOT / "tb").glob("*.sv"))

    bench = {
        "top": BENCH_TOP,
        "files": [path.relative_to(ROOT).as_posix() for path in bench_models] + dependency_order(bench_sources, BENCH_TOP),
        "inc": [],
        "plusargs": [f"+test={run}" for run in RUNS],
    }
    if defines:
        bench["defines"] = defines

    return {
        "top": top,
        "files": dependency_order(rtl, top),
        "inc": [],
        "clocks": [
            {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": False}],
        "bench": bench,
        "spec": existing("doc/specification.rst"),
        "model": existing("model/gatun_sar_model.py"),
        "macros": MACROS,
        "platform": "asap7",
        "flow": {"config": existing(FLOW_CONFIG), "sdc": ["constraints/func.sdc"]},
        "goal": [
            {"figure": "bench_tx_packets_per_cycle", "claimed": None},
            {"figure": "bench_rx_packets_per_cycle", "claimed": None},
        ],
        "lineage": {"kind": "own", "documents": []},
    }


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Write each level's design file from the sources")
    parser.add_argument("--check", action="store_true", help="fail if a design file is out of date")
    args = parser.parse_args()

    for top, level in LEVELS.items():
        text = json.dumps(design(top, level["defines"]), indent=2) + "\n"
        target = ROOT / level["path"]
        if args.check:
            if not target.exists() or target.read_text() != text:
                sys.exit(f"gen_design_json: {level['path']} is out of date, run scripts/gen_design_json.py")
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)


if __name__ == "__main__":
    main()
