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
It is **not signed off**. The whole sign-off run on that layout (run
`so_final`) passes timing in both modes at SS, TT and FF, the clock, SDC
and constraint checks, equivalence, the RTL check, gate-level simulation of
every bench run, crossings, structure, placement, grid, DRC, LVS and
coverage, and it leaves these open, each listed in `signoff/pending` with
its figure and cause:

- static IR drop on VSS, 5.11% against 3%, at the ACK/NACK out-queue macro;
- slew on 8 pins at SS, 0.394 ns against 0.32 ns;
- the specification's 30 ps clock skew over all registers, 39.9 ps measured
  by the project's own check.

That run used the bench of the freeze commit, so its mutation figure (19 of
30) predates the stronger bench that CI now runs, which passes the mutation
check (run `so_mut2`, see the table). The
router's own check also leaves 389 markers where the `pd_` pins and some
supply shapes end on the notch edge, which sign-off's routing check does
not count. The project's own checks (`scripts/own_checks.sh`) pass on the
frozen layout except the clock skew: floorplan and utilization, strap
shares, layers, Vt share, scan shift through all 16 chains and the
four-state reset check.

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
| Core clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | met, worst setup slack +67.5 ps (func) | `so_final`, 62d98c2 |
| Hold at FF | 8 ps uncertainty | met, worst hold slack +8.1 ps (func FF), +26.0 ps at SS | `so_final`, 62d98c2 |
| Scan shift mode | 100 MHz | met | `so_final`, 62d98c2 |
| Port budgets | per interface, 350 to 1,100 ps | met (sdc and constrained checks) | `so_final`, 62d98c2 |
| Utilization of the L | 52% at RTL freeze | 52.2% placed, 54.5% routed | freeze flow, 62d98c2 |
| SLVT share | at most 32% of cells | 0% (LVT only) | own check, 62d98c2 |
| Signal layers | M2 to M7, nothing above M7 | met in DEF and GDS | own check and `so_final`, 62d98c2 |
| Strap tracks | M7 at most 25%, M6 at most 15% | M7 12.2%, M6 7.8% | own check, 62d98c2 |
| Static IR drop | 3% per rail | VDD 2.96%, **VSS 5.11%** | `so_final`, 62d98c2 |
| Slew, capacitance | Liberty limits | **8 pins over slew** at SS | `so_final`, 62d98c2 |
| Clock skew | 30 ps (timing budget) | **39.9 ps** at SS, 29.0 ps at FF | own check, 62d98c2 |
| Port-register skew | within 30 ps of the mean | 14.2 ps at SS | own check, 62d98c2 |
| DRC, LVS | kit deck clean, LVS clean | DRC clean on the 113 windows sign-off draws, LVS clean | `so_final`, 62d98c2 |
| Throughput | 1.0 packet per cycle each way | tx 1.0, rx 1.0 | bench workload run in `so_mut2`, fe2b607 |
| First NACK after its header | at most 8 cycles | 7 cycles (bench assertion) | bench loss run in `so_mut2`, fe2b607 |
| Coverage | 90% of lines and branches | 99.5% lines, 98.3% branches | `so_mut`, 7fa8902 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%) and 16 of 20 (80%), pass | `so_mut2`, fe2b607 (bench of 7550323) |
| Cells | about 50,000 | 69,283 synthesized, 14,356 flops (3 banks) | flow, 62d98c2 |
| Macros | 16 at four banks | 14 at three banks | flow, 62d98c2 |
| Power at the workload | none set | 107 mW (estimate: typical-only SRAM views) | `so_final`, 62d98c2 |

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
