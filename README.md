# Gatun-SAR

Gatun-SAR is the message segmentation, path-spraying and reassembly engine
of an AI-cluster NIC. It cuts 256-bit send descriptors into packets of up to
4 KB, sprays them over 256 network paths with per-path sequence numbers and
tokens, reassembles incoming messages in per-context bitmaps, infers loss
from per-path sequence gaps and answers with ACKs and NACKs that drive
retransmission. It carries one packet per direction per cycle at 1.0 GHz and
is hardened flat on ASAP7 with the metal stack cut to M1-M7, as one L-shaped
level, `gatun_sar`, with three reassembly banks and 14 SRAM macros.

![Layout of gatun_sar](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen (commit 62d98c2) and the block is laid out at the frozen
outline, W = 324 um, to a routed database and a GDS with nothing above M7.
It is **not signed off**. The whole sign-off run on the layout of commit
02cb59b (run `so_grid3`) passes every check of the command: timing in both
modes at SS, TT and FF, slew and capacitance, the clock, SDC and constraint
checks, equivalence, the RTL check, gate-level simulation of every bench
run, crossings, structure, placement, grid, routing, static IR drop
(1.18% on VDD, 1.05% on VSS), DRC, LVS, the bench, coverage and mutants.
Its only failing item was the pending row of the VSS drop, which was
listed when the run started and has since been removed because the drop
now passes. One target stays open, listed in `signoff/pending` with its
figure and cause:

- the specification's 30 ps clock skew over all registers, 41.1 ps at SS
  measured by the project's own check, whose mean insertion of 371.7 ps
  is also 12 ps over its 360 ps limit.

The project's own checks (`scripts/own_checks.sh`) pass on that layout
except the clock tree check: floorplan and utilization, strap shares,
layers, Vt share, scan shift through all 16 chains and the four-state reset
check. The router's own check also leaves 389 markers where the `pd_` pins
and some supply shapes end on the notch edge, which sign-off's routing
check does not count.

Three reassembly banks are built (NUM_BANKS = 3, 14 macros), because
three banks came nearest the planned 50,000 cells at the first synthesis
(61,100 cells against 67,100 at four). The frozen RTL synthesizes to 69,283
cells: the send-slot generation and the deeper receive queues that the
bench and the protocol models called for added about 8,000. The run
table and records are in [runs/](runs/README.rst).

## Targets and results

The table gives each target of the hand-off sheet and the locked limits
against the measured result, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | met, worst setup slack +59.6 ps (func) | `so_grid3`, 02cb59b |
| Hold at FF | 8 ps uncertainty | met, worst hold slack +7.2 ps (func FF), +23.4 ps at SS | `so_grid3`, 02cb59b |
| Scan shift mode | 100 MHz | met | `so_grid3`, 02cb59b |
| Port budgets | per interface, 350 to 1,100 ps | met (sdc and constrained checks) | `so_grid3`, 02cb59b |
| Utilization of the L | 52% at RTL freeze | 52.2% placed at freeze, 54.8% routed | freeze flow, 62d98c2; own check, `grid3`, 02cb59b |
| SLVT share | at most 32% of cells | 0% (LVT only) | own check, `grid3`, 02cb59b |
| Signal layers | M2 to M7, nothing above M7 | met in DEF and GDS | own check and `so_grid3`, 02cb59b |
| Strap tracks | M7 at most 25%, M6 at most 15% | M7 16.3%, M6 7.7% | own check, `grid3`, 02cb59b |
| Static IR drop | 3% per rail | VDD 1.18%, VSS 1.05% (SRAM power counted twice, see below) | `so_grid3`, 02cb59b |
| Slew, capacitance | Liberty limits | met | `so_grid3`, 02cb59b |
| Clock skew | 30 ps (timing budget) | **41.1 ps** at SS, 29.7 ps at FF | own check, `grid3`, 02cb59b |
| Clock insertion | about 300 ps, at most 360 ps | **371.7 ps** mean at SS | own check, `grid3`, 02cb59b |
| Port-register skew | within 30 ps of the mean | 18.6 ps at SS | `so_grid3`, 02cb59b |
| DRC, LVS | kit deck clean, LVS clean | DRC clean on the windows sign-off draws, LVS clean | `so_grid3`, 02cb59b |
| Throughput | 1.0 packet per cycle each way | tx 1.0, rx 1.0 | bench workload run in `so_grid3`, 02cb59b |
| First NACK after its header | at most 8 cycles | 7 cycles (bench assertion) | bench loss run in `so_grid3`, 02cb59b |
| Coverage | 90% of lines and branches | 99.6% lines, 98.7% branches | CI function step run `ci_function`, e754155 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 17 of 20 (85%), pass; the 3 survivors are equivalent to the design | CI function step run `ci_function`, e754155 |
| Cells | about 50,000 | 69,283 synthesized, 14,356 flops (3 banks) | `so_grid3`, 02cb59b |
| Macros | 16 at four banks | 14 at three banks | flow, 62d98c2 |
| Power at the workload | none set | 106.8 mW (estimate: typical-only SRAM views) | `so_grid3`, 02cb59b |

Sign-off computes the static drop with 81 mW of SRAM power, because it adds
the specification's SRAM figures (25.1 mW in all) to each macro's own
power from its Liberty view. The drop meets its limit at that power too.
The hand-off views (abstract, timing models, netlist, parasitics and
constraints) come from the same layout through `make views`.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command on the RTL and bench (lock, design, bench,
coverage and mutants), the reference-model tests, the four-state reset
check, the project's own checks on their bad cases, the flow through
placement with its floorplan, constraint and supply checks, the
equivalence check of the placed netlist and `signoff run --early`, and the
scan shift simulation on the placed netlist. It ends with a pass count.

`make` builds every result from the committed files, through the GDS, the
layout picture and the hand-off views of the block (`make views`: abstract,
timing models at SS, TT and FF, netlist, parasitics and constraints, in
`build/gatun_sar/views/`). `make signoff` rebuilds the level from a clean
checkout and runs the whole sign-off and the project's own checks
(`scripts/own_checks.sh`). `make model` runs the Murphi models (Debian's
rumur). Build results go to `build/`, which is best made a link to a
folder outside the checkout.

The tools and their versions, and which tool runs each step, are listed in
[tools/README.rst](tools/README.rst). The installed `signoff` command is
the project's sign-off and is needed to run CI.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, unit benches, macro and cell models |
| `model/`, `protocol/` | Python reference model, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | layout scripts by stage, stack derivation, own checks |
| `tools/` | tool command lines, synthesis script, hooks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, integration notes, review |
| `tests/` | reference-model tests and the checks' bad cases |
