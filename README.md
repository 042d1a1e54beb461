# Gatun-SAR

Gatun-SAR is the message segmentation, path-spraying and reassembly engine
of an AI-cluster NIC. It cuts 256-bit send descriptors into packets of up to
4 KB, sprays them over 256 network paths with per-path sequence numbers and
tokens, reassembles incoming messages in per-context bitmaps, infers loss
from per-path sequence gaps and answers with ACKs and NACKs that drive
retransmission. It carries one packet per direction per cycle at 1.0 GHz and
is hardened flat on ASAP7 with the metal stack cut to M1-M7, as one L-shaped
level, `gatun_sar`, with three reassembly banks and 14 SRAM macros.

![Floorplan of gatun_sar: macros, cells by unit and pins by side](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes are in [doc/integration.rst](doc/integration.rst) and the
design review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The block is **signed off** and **released as 1.0** (tag `v1.0`, commit
a599f41). The release run `so_release` rebuilt the level from a clean
checkout of a599f41 to GDS and ran `make signoff` with the release bars
(`signoff run --release`, nothing pending), then the project's own
checks. It ends with

    SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and all seven own checks pass: floorplan and utilization, strap shares,
layers, Vt share, the clock tree (skew and insertion), scan shift through
all 16 chains and the four-state reset check. Its record check found every
main figure within 2% of `runs/signoff.csv`, which the clean-checkout run
`so_clean` on commit fd81158 had written with `--record`
(`SIGNOFF PASS gatun_sar: 27 passed`). The two commits build the same
final DEF, byte for byte, because the commits between them change only
documents, run records, the bench and the picture script. The run records
are in [runs/signoff_full.rst](runs/signoff_full.rst).

The last changes before run `so_clean` moved the core clock pin over the
register centroid, copied clock gates by register cluster and limited
each tree net to one SRAM clock buffer (skew 41.1 ps to 19.1 ps at SS,
mean insertion 371.7 ps to 273.4 ps), removed the 389 router markers at
the notch edge at the pin and macro scripts, and guarded the RTL's reads
past array ends so that the equivalence check passes with x left free.
A session that reads the final DEF back rebuilds the notch obstruction
from the die polygon and shows 388 pin markers again; the router's check
on the flow's database and sign-off's routing and DRC checks show none.

Three reassembly banks are built (NUM_BANKS = 3, 14 macros), because
three banks came nearest the planned 50,000 cells at the first synthesis
(61,100 cells against 67,100 at four banks, 16 macros). The RTL now
synthesizes to 69,824 cells with the 14 macros (sign-off counts 69,810
without them), which is the planned size of about 69,000 cells at three
banks: the send-slot generation and the deeper receive
queues that the bench and the protocol models called for added about
8,000 cells, and the guards on reads past array ends (commit d720eb1,
made for the equivalence check) about 500. The run table and records are
in [runs/](runs/README.rst).

## Targets and results

The table gives each target of the hand-off sheet and the locked limits
against the measured result. Unless noted, the figures come from the
release run `so_release` on commit a599f41, whose figures equal those of
`so_clean` on fd81158 but for the mutants.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | met, worst setup slack +64.1 ps (func), +191.8 ps at TT, +254.5 ps at FF | `so_release`, a599f41 |
| Hold at FF | 8 ps uncertainty | met, worst hold slack +8.7 ps (func FF), +15.1 ps at TT, +27.4 ps at SS | `so_release`, a599f41 |
| Scan shift mode | 100 MHz | met, setup +705 ps at SS | `so_release`, a599f41 |
| Port budgets | per interface, 350 to 1,100 ps | met (sdc and constrained checks) | `so_release`, a599f41 |
| Outline | at most 52,488 um2 (W = 324 um, H = 162 um) | 52,488 um2 | `so_release`, a599f41 |
| Utilization of the L | 52% at RTL freeze | 52.3% placed, 54.5% routed | own check, `so_release`, a599f41 |
| SLVT share | at most 32% of cells | 0% (LVT only) | own check, `so_release`, a599f41 |
| Signal layers | M2 to M7, nothing above M7 | met in DEF and GDS | own check and `so_release`, a599f41 |
| Strap tracks | M7 at most 25%, M6 at most 15% | M7 16.3%, M6 7.7% | own check, `so_release`, a599f41 |
| Static IR drop | 3% per rail | VDD 1.18%, VSS 1.08% (SRAM power counted twice, see below) | `so_release`, a599f41 |
| Slew, capacitance | Liberty limits | met, worst slew 0.301 ns of 0.32 at SS | `so_release`, a599f41 |
| Clock skew | 30 ps (timing budget) | 19.1 ps at SS, 17.4 ps at FF | own check, `so_release`, a599f41 |
| Clock insertion | about 300 ps, at most 360 ps | 273.4 ps mean at SS (263.9 to 282.9) | own check, `so_release`, a599f41 |
| Port-register skew | within 30 ps of the mean | 7.8 ps at SS (own check), 8.1 ps (sign-off) | `so_release`, a599f41 |
| Clock slew | 60 ps at the registers | 28.1 ps | `so_release`, a599f41 |
| DRC, LVS | kit deck clean, LVS clean | DRC clean on the 113 windows sign-off draws, LVS clean (0 shorts, 0 opens) | `so_release`, a599f41 |
| Router markers | none | 0 on the final database | flow of `so_release`, a599f41 |
| Equivalence | netlist equal to the RTL | pass, placed netlist with x left free (CI), final netlist (sign-off) | `so_release`, a599f41 |
| Throughput | 1.0 packet per cycle each way | tx 1.0, rx 1.0 | bench workload run in `so_release`, a599f41 |
| First NACK after its header | at most 8 cycles | 7 cycles (bench assertion) | bench loss run in `so_release`, a599f41 |
| Coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | `so_release`, a599f41 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 17 of 20 (85%) | `so_release`, a599f41 |
| Cells | about 50,000 | 69,810 synthesized, 14,356 registers (3 banks) | `so_release`, a599f41 |
| Macros | 16 at four banks | 14 at three banks | `so_release`, a599f41 |
| Power at the workload | none set | 106.0 mW (estimate: typical-only SRAM views) | `so_release`, a599f41 |

Sign-off computes the static drop with 81 mW of SRAM power, because it adds
the specification's SRAM figures (25.1 mW in all) to each macro's own
power from its Liberty view, so each SRAM's power counts twice. The drop
meets its limit at that power too.

## Known limits

- Receive rate: the block takes one header per cycle as long as no bank
  receives more than one header every second cycle for longer than its
  FIFO absorbs. The workload run at seed 3 with three banks loads one bank
  at 5/8 of the header rate for 150 cycles and receives 2,975 headers in
  3,000 cycles (commit 2888683). Seeds 1 to 12 at three, four and six
  banks otherwise receive 3,000 in 3,000.
- Mutants: three mutants of the control set survive every bench run and
  are judged equivalent to the design by reading the RTL (the retransmit
  length and T2 path registers loading every cycle, and an inverted bit of
  the table initialization counter). The reasoning, and the bench check
  that kills so_clean's fourth survivor, are in
  [runs/mutants_survivors.rst](runs/mutants_survivors.rst).
- The SRAM timing views are typical only, so paths through the SRAMs carry
  a 10% derate and the figures that rest on them, power included, are
  estimates.
- The hand-off SDC references port delays to a register picked on the
  flow's own extraction, which can differ from the one sign-off picks on
  its extraction (doc/integration.rst).

## Release 1.0

Release 1.0 is commit a599f41, tagged `v1.0`. Its release run `so_release`
(`make signoff SIGNOFF_FLAGS=--release` on a fresh clone with `build/`
linked to an empty folder, 152 min 40 s at three sign-off jobs) gives
SIGNOFF PASS with nothing pending, and the own checks pass 7 of 7.
`make views check-views` on the same clone then wrote and read back every
hand-off view in 1 min 34 s. The views equal those of `so_clean` but for
the commit in their headers.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs Verilator's lint and the check for reads past array ends at
three to six banks, the sign-off command on the RTL and bench (lock,
design, bench, coverage and mutants), the reference-model tests, the
four-state reset check, the project's own checks on their bad cases, the
flow through placement with its floorplan, constraint and supply checks,
the equivalence check of the placed netlist and `signoff run --early`, and
the scan shift simulation on the placed netlist. It ends with a pass
count.

`make` builds every result from the committed files, through the GDS, the
layout picture and the hand-off views of the block (`make views`: abstract,
timing models at SS, TT and FF, netlist, parasitics, plain hand-off SDCs
and the stack script, in `build/gatun_sar/views/`, read back by
`make check-views`). From a clean checkout at eight threads, `make` took
about 9 minutes for fd81158: 5.5 minutes to the GDS and picture, and 3.5
minutes for the views and their check. `make signoff` rebuilds the level
and runs the whole sign-off with `--record` and the project's own checks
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
| `flow/`, `scripts/` | layout scripts by stage, views, stack derivation, own checks |
| `tools/` | tool command lines, synthesis script, hooks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, integration notes, review |
| `tests/` | reference-model tests and the checks' bad cases |
