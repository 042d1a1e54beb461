#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_scan_bench.py
# Scan shift testbench from a netlist and its chains
# ----------------------------------------------------------------------

import argparse
import collections
import glob
import os
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SCAN_MASTER = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
RESET_FLOP = re.compile(r"^DFFASR")
TRAILER = re.compile(r"^#\s*chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)\s+scan_out_inversions\s+(\d+)\s*$")
KIT_SUFFIX = "_ASAP7_75t_R"
SHIFT_PERIOD_NS = 10.0
MARGIN_BITS = 96


class BenchError(Exception):
    pass


# ======================================================================
# Chain file
# ======================================================================

def read_chains(path):
    """Chains as {number: {"flops": [...], "clock", "length", "inversions"}}."""
    chains = collections.OrderedDict()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                match = TRAILER.match(text)
                if match:
                    chain = chains.setdefault(int(match.group(1)), {"flops": []})
                    if "length" in chain:
                        raise BenchError("%s:%d: second summary for chain %s" % (path, number, match.group(1)))
                    chain["clock"] = match.group(2)
                    chain["length"] = int(match.group(3))
                    chain["inversions"] = int(match.group(4))
                continue
            words = text.split()
            if len(words) != 4 or not (words[0].isdigit() and words[1].isdigit()
                                       and words[3].lstrip("-").isdigit()):
                raise BenchError("%s:%d: cannot read '%s'" % (path, number, text))
            chain = chains.setdefault(int(words[0]), {"flops": []})
            if int(words[1]) != len(chain["flops"]) + 1:
                raise BenchError("%s:%d: chain %s position %s out of order"
                                 % (path, number, words[0], words[1]))
            chain["flops"].append(words[2])
    for number, chain in chains.items():
        if "length" not in chain:
            raise BenchError("%s: chain %d has no summary line" % (path, number))
        if chain["length"] != len(chain["flops"]):
            raise BenchError("%s: chain %d lists %d flops but states length %d"
                             % (path, number, len(chain["flops"]), chain["length"]))
        if chain["length"] == 0:
            raise BenchError("%s: chain %d is empty" % (path, number))
    return chains


# ======================================================================
# Netlist
# ======================================================================

def read_instances(path):
    """Instance name (without escape) to master, and the module name."""
    instances = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master == "module":
                if module is not None:
                    raise BenchError("%s holds more than one module; give a flat netlist" % path)
                module = name
                continue
            if master in KEYWORDS:
                continue
            instances[name.lstrip("\\")] = master
    if module is None:
        raise BenchError("%s holds no module" % path)
    return module, instances


def check_coverage(chains, instances):
    """Every chained instance is a scan flop, and every scan flop is chained."""
    chained = collections.Counter()
    for number, chain in chains.items():
        for flop in chain["flops"]:
            if flop not in instances:
                raise BenchError("chain %d: %s is not in the netlist" % (number, flop))
            if not SCAN_MASTER.match(instances[flop]):
                raise BenchError("chain %d: %s is a %s, not a scan flop" % (number, flop, instances[flop]))
            chained[flop] += 1
    twice = [flop for flop, count in chained.items() if count > 1]
    if twice:
        raise BenchError("%d flops sit in more than one chain place, first %s" % (len(twice), twice[0]))
    scan = [name for name, master in instances.items() if SCAN_MASTER.match(master)]
    loose = [name for name in scan if name not in chained]
    if loose:
        raise BenchError("%d scan flops are in no chain, first %s" % (len(loose), loose[0]))
    others = collections.Counter(master for name, master in instances.items()
                                 if FLOP_MASTER.match(master) and not SCAN_MASTER.match(master))
    unscanned = {master: count for master, count in others.items() if not RESET_FLOP.match(master)}
    if unscanned:
        raise BenchError("flops outside every chain: %s"
                         % ", ".join("%s x %d" % item for item in sorted(unscanned.items())))
    return len(scan), others


# ======================================================================
# Cell models
# ======================================================================

def write_cell_models(kit_dir, masters, path):
    """Copy the kit's models once for each threshold suffix in use."""
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(kit_dir, "empty.v"))
    for source in sources:
        if not os.path.isfile(source):
            raise BenchError("kit model %s is missing" % source)
    suffixes = sorted({re.sub(r".*(_ASAP7_75t_\w+)$", r"\1", master)
                       for master in masters if "_ASAP7_75t_" in master})
    texts = []
    for source in sources:
        with open(source) as handle:
            texts.append(handle.read())
    modules = set()
    with open(path, "w") as handle:
        for suffix in suffixes:
            for text in texts:
                renamed = text.replace(KIT_SUFFIX, suffix)
                modules.update(re.findall(r"^\s*module\s+(\w+)", renamed, flags=re.M))
                handle.write(renamed)
                handle.write("\n")
    return modules


# ======================================================================
# Testbench
# ======================================================================

def bit_string(bits):
    return "".join(str(bit) for bit in reversed(bits))


def write_bench(path, module, chains, count, seed):
    longest = max(chain["length"] for chain in chains.values())
    shifts = longest + MARGIN_BITS
    generator = random.Random(seed)
    patterns = {number: [generator.randint(0, 1) for _ in range(shifts)] for number in chains}

    lines = []
    emit = lines.append
    emit("// Written by gen_scan_bench.py; rebuilt from the netlist and chain file")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit("  localparam int CHAINS = %d;" % count)
    emit("  localparam int SHIFTS = %d;" % shifts)
    emit("  localparam real HALF  = %.3f;" % (SHIFT_PERIOD_NS / 2))
    emit("")
    emit("  int          length     [CHAINS];")
    emit("  bit          inverted   [CHAINS];")
    emit("  string       clock_name [CHAINS];")
    emit("  bit [SHIFTS-1:0] pattern [CHAINS];")
    emit("")
    emit("  logic clock = 1'b0;")
    emit("  logic [15:0] scan_in = '0;")
    emit("  wire  [15:0] scan_out;")
    emit("")
    emit("  always #(HALF) clock = ~clock;")
    emit("")
    emit("  %s dut (" % module)
    ports = [
        ("core_clk", "clock"), ("fabric_clk", "clock"),
        ("core_rst_n", "1'b1"), ("fabric_rst_n", "1'b1"),
        ("scan_en", "1'b1"), ("scan_mode", "1'b1"),
        ("scan_in", "scan_in"), ("scan_out", "scan_out"),
        ("sd_valid", "1'b0"), ("sd_data", "256'h0"), ("sd_ready", ""),
        ("ai_valid", "1'b0"), ("ai_data", "64'h0"), ("ai_ready", ""),
        ("rx_valid", "1'b0"), ("rx_data", "128'h0"), ("rx_ready", ""),
        ("ao_valid", ""), ("ao_data", ""), ("ao_ready", "1'b1"),
        ("pd_valid", ""), ("pd_data", ""), ("pd_ready", "1'b1"),
        ("ahb_hsel", "1'b0"), ("ahb_haddr", "12'h0"), ("ahb_htrans", "2'b0"),
        ("ahb_hwrite", "1'b0"), ("ahb_hsize", "3'd2"), ("ahb_hwdata", "32'h0"),
        ("ahb_hready", "1'b1"), ("ahb_hreadyout", ""), ("ahb_hresp", ""), ("ahb_hrdata", "")]
    for index, (port, signal) in enumerate(ports):
        emit("    .%-14s(%s)%s" % (port, signal, "," if index < len(ports) - 1 else ""))
    emit("  );")
    emit("")
    emit("  initial begin")
    for number in range(count):
        chain = chains.get(number)
        if chain is None:
            emit("    length[%d] = 0;" % number)
            continue
        emit("    length[%d] = %d;" % (number, chain["length"]))
        emit("    inverted[%d] = 1'b%d;" % (number, chain["inversions"] % 2))
        emit("    clock_name[%d] = \"%s\";" % (number, chain["clock"]))
        emit("    pattern[%d] = %d'b%s;" % (number, shifts, bit_string(patterns[number])))
    emit("  end")
    emit("")
    emit("""  // Pattern bit k enters before edge k+1, so after edge k the chain's
  // output shows bit k - length.
  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  logic first_value [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && shift >= length[chain]) begin
          logic expected;
          expected = pattern[chain][shift - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = shift;
              first_value[chain] = scan_out[chain];
            end
          end
        end
        if (shift < SHIFTS)
          scan_in[chain] = length[chain] > 0 ? pattern[chain][shift] : 1'b0;
      end
    end
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    $display("scan_shift: chain  clock       length  checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      if (length[chain] == 0) begin
        $display("scan_shift: %5d  (no chain)", chain);
        failed++;
        continue;
      end
      verdict = errors[chain] == 0 && checked[chain] > 0 ? "pass" : "FAIL";
      if (verdict != "pass")
        failed++;
      $display("scan_shift: %5d  %-10s %7d  %7d  %6d  %s", chain, clock_name[chain], length[chain],
               checked[chain], errors[chain], verdict);
      if (first_error[chain] >= 0)
        $display("scan_shift:        first mismatch after shift %0d: got %b, expected %b",
                 first_error[chain], first_value[chain],
                 pattern[chain][first_error[chain] - length[chain]] ^ inverted[chain]);
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d chains failed the shift", failed);
      $display("SCAN SHIFT FAIL");
    end
  endtask

endmodule""")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return shifts


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench from a netlist and its chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file written by the scan stitch")
    parser.add_argument("--out", required=True, help="build folder for the testbench")
    parser.add_argument("--count", type=int, default=16, help="scan ports, each with one chain")
    parser.add_argument("--macro-models", nargs="*", default=[],
                        help="simulation models of the macros")
    parser.add_argument("--kit-models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.chains] + args.macro_models:
            if not os.path.isfile(path):
                raise BenchError("%s does not exist" % path)
        chains = read_chains(args.chains)
        numbers = sorted(chains)
        if numbers != list(range(args.count)):
            raise BenchError("chains %s found, %d expected (0 to %d)"
                             % (numbers, args.count, args.count - 1))
        module, instances = read_instances(args.netlist)
        scan_flops, others = check_coverage(chains, instances)

        os.makedirs(args.out, exist_ok=True)
        cells = os.path.join(args.out, "cell_models.v")
        modules = write_cell_models(args.kit_models, set(instances.values()), cells)
        macro_modules = set()
        for path in args.macro_models:
            with open(path) as handle:
                macro_modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
        missing = sorted(set(instances.values()) - modules - macro_modules)
        if missing:
            raise BenchError("no model for %s" % ", ".join(missing))

        bench = os.path.join(args.out, "scan_shift_tb.sv")
        shifts = write_bench(bench, module, chains, args.count, args.seed)
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            for path in [cells] + args.macro_models + [args.netlist, bench]:
                handle.write(os.path.abspath(path) + "\n")
    except (OSError, BenchError) as error:
        print("gen_scan_bench: %s" % error)
        return 1

    print("gen_scan_bench: %d chains, %d scan flops, %d shifts of %.0f ns"
          % (len(chains), scan_flops, shifts, SHIFT_PERIOD_NS))
    for number in numbers:
        chain = chains[number]
        print("gen_scan_bench: chain %2d on %-10s %5d flops, output %s"
              % (number, chain["clock"], chain["length"],
                 "inverted" if chain["inversions"] % 2 else "true"))
    if others:
        print("gen_scan_bench: reset synchronizer flops outside the chains: %s"
              % ", ".join("%s x %d" % item for item in sorted(others.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
