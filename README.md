# Gatun-SAR

Gatun-SAR is the message segmentation, path-spraying and reassembly engine
of an AI-cluster NIC. It cuts 256-bit send descriptors into packets of up to
4 KB, sprays them over 256 network paths with per-path sequence numbers and
tokens, reassembles incoming messages in per-context bitmaps, infers loss
from per-path sequence gaps and answers with ACKs and NACKs that drive
retransmission. It carries one packet per direction per cycle at 1.0 GHz and
is hardened flat on ASAP7 with the metal stack cut to M1-M7. It comes as two
L-shaped levels with the same ports: `gatun_sar`, with three reassembly
banks, 14 SRAM macros and 768 contexts, and the derivative
`gatun_sar_4bank`, with four banks, 16 SRAM macros and 1,024 contexts.

![Floorplan of gatun_sar: macros, cells by unit and pins by side](doc/layout.png)

The picture shows `gatun_sar`, and the derivative's is
[doc/layout_4bank.png](doc/layout_4bank.png), both from the layouts of
release 1.3. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are
in [doc/integration.rst](doc/integration.rst) and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are **signed off** and **released as 1.3**. Release 1.3
repairs the slot sweep of the send intake, which could probe a send less
than one whole tick after its last ACK or NACK or after its intake while
the age walk was held by a probe request: an ACK or NACK now also sets the
slot's epoch bit, and the interval counter waits while a tick waits for a
walk (run records, Age restart and held tick repairs). The repair moves
both layouts, and the clock tree settings of the derivative are now those
of both levels, so release 1.3 replaces release 1.2 of both.

The release is commit 2250ffa. Its release runs
`so_rel13` (`make level-signoff DESIGN=<level> SIGNOFF_FLAGS=--release`
on a fresh clone beside the lock for each level, `build/` linked to an
empty folder, three sign-off jobs, both side by side, and `make
check-release` on the three-bank clone) rebuilt each level from RTL to
GDS and gave

    SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gatun_sar_4bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the seven own checks passing at each level, every recorded figure
within its tolerance (record 17 of 17 at each level, against the figures
of run `rec13` on the same layouts) and the three-bank final DEF equal to
the release checksum (29c32fbf...). The derivative's final DEF is
d3017e69.... `make views check-views` on the same clones wrote and read
back the hand-off views of both levels, and every rule of the views
check passes.

## Targets and results

The table gives each target of the hand-off sheet and the locked limits
against the measured result for each level, from the release runs of
release 1.3 (`so_rel13`) and the own checks on the same layouts, unless
another run is named. Both columns are the layouts that commit 2250ffa
builds, the same as those of run `lay13` (commit e7e8414). The rows from
Throughput to Mutants are from run `func14` (the sign-off's bench,
coverage and mutant checks on commit ba17376, with the bench as it
stands); its figures equal those of `so_rel13`.

| Target | Specification | `gatun_sar` (`so_rel13`) | `gatun_sar_4bank` (`so_rel13`) |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | met, +65.4 ps (func SS), +190.2 ps TT, +255.0 ps FF | met, +55.6 ps (func SS), +186.8 ps TT, +251.3 ps FF |
| Hold at FF | 8 ps uncertainty | met, +4.9 ps (func FF), +22.0 ps at SS | met, +10.1 ps (func FF), +28.8 ps at SS |
| Scan shift mode | 100 MHz | met, setup +723 ps at SS | met, setup +751 ps at SS |
| Port budgets | per interface, 350 to 1,100 ps | met (output setup +140.7 ps at SS, output hold +50.0 ps at FF) | met (output setup +98.1 ps at SS, output hold +47.4 ps at FF) |
| Outline | 52% of the L at RTL freeze | 52,488 um2 (W = 324 um), locked | 61,222 um2 (W = 349.92 um), locked |
| Utilization of the L | 52% | 54.4% placed, 56.7% routed (Known limits) | 53.1% placed, 55.6% routed (Known limits) |
| SLVT share | at most 32% of cells | 0% (LVT only) | 0% (LVT only) |
| Signal layers | M2 to M7, nothing above M7 | met in DEF and GDS | met in DEF and GDS |
| Strap tracks | M7 at most 25%, M6 at most 15% | M7 16.3%, M6 7.7% | M7 16.2%, M6 7.7% |
| Static IR drop | 3% per rail | VDD 1.18%, VSS 1.08% | VDD 1.18%, VSS 1.05% |
| Slew, capacitance | Liberty limits | met, worst slew 0.293 ns of 0.32, every data input buffered | met, worst slew 0.287 ns of 0.32, every data input buffered |
| Clock skew | 30 ps | 24.5 ps at SS, 23.8 ps at FF (own check; sign-off's unjudged figure 24.9 ps) | 25.8 ps at SS, 22.3 ps at FF (own check, after two trim passes; sign-off's unjudged figure 28.6 ps) |
| Clock insertion | at most 360 ps mean at SS | 263.6 ps | 284.1 ps |
| Port-register skew | within 30 ps of the mean | 9.3 ps (own check); sign-off 10.8 ps of 50 | 11.8 ps at SS (own check); sign-off 13.4 ps of 50 |
| DRC, LVS | kit deck clean, LVS clean | clean | clean |
| Router markers | none | 0 | 0 |
| Equivalence | netlist equal to the RTL | pass (final netlist; placed netlist in CI) | pass (final netlist; placed netlist in CI) |
| Throughput | 1.0 packet per cycle each way | tx 1.0, rx 1.0 | tx 1.0, rx 1.0 (bench at four banks) |
| NACK dispatch | one message per cycle | 48 single-hole NACKs give 48 retransmits within 61 cycles of the first (bench, bound 64) | the same bench case at four banks |
| First NACK after its header | at most 8 cycles | within 8 cycles (bench assertion) | within 8 cycles (the same assertion at four banks) |
| Probe time | at least probe_intervals - 1 whole ticks after the last ACK, NACK or intake | met in every probe of the bench, held walks and held ticks included (scoreboard check) | the same bench at four banks |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | 99.8% lines, 99.6% branches (bench at four banks) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20 | 26 of 30 and 15 of 20 |
| Cells | about 50,000 | 76,153 synthesized in `lay13` (76,139 counted by `so_rel13`), 15,606 registers | 83,776 synthesized in `lay13` (83,760 counted by `so_rel13`), 17,171 registers |
| Macros | 16 at four banks | 14 at three banks | 16 |

Sign-off computes the static drop with each SRAM's power counted twice,
because it adds the specification's SRAM figures to each macro's own power
from its Liberty view (81 mW at three banks, about 91 mW at four). Both
levels meet the drop limit at that power too.

## Known limits

- Utilization: the RTL of release 1.3 synthesizes to 76,153 cells at three
  banks and 83,776 at four. The outlines stay at their locked die areas,
  so the L is 54.4% used when placed at three banks and 53.1% at four,
  above the 52% that the plan sets at RTL freeze. Both layouts close
  timing and route with no marker at these figures.
- Receive rate: the block takes one header per cycle as long as no bank
  receives more than one header every second cycle for longer than its
  FIFO absorbs. The overload case of the `bank_conflict` run offers 150
  headers at one per cycle with five of every eight to one bank, and the
  block takes them at 0.852 headers per cycle over 176 cycles at both
  three and four banks, with no header lost.
- Sign-off memory: a whole sign-off of one level at three jobs reached
  46.5 GB of the machine's 47 GB (the sign-off process 29.5 GB and two
  mutant proofs 9.5 and 7.5 GB), and once the kernel's out-of-memory
  killer ended it. The release runs of both levels run side by side with
  a swap file of 48 GB on the machine (run records, Whole sign-off runs,
  Release 1.3 run).
- Clock trees: the skew meets 30 ps at SS with 5.5 ps to spare at three
  banks (24.5 ps) and 4.2 ps at four (25.8 ps), at four banks only after
  two passes of the detailed route stage's clock trim, which resized eight
  tree buffers at the two ends of the spread. The first layouts of the
  repaired RTL gave 34.1 and 30.1 ps (run records, Age restart and held
  tick repairs). A change that moves a placement needs the tree looked at
  again.
- Derivative register placement: the path picker's eligibility and
  pointer-mask registers and the receive steering FIFO are not where the
  plan puts them (medians in the specification, Four-bank derivative).
  Guides that held them there doubled the global-route overflow or
  starved the tree near the send tables (run records, Four-bank
  derivative layout).
- Mutants: at three banks 29 of 30 and 18 of 20 are caught, and at four banks
  26 of 30 and 15 of 20, at the bar of 26 over all modules. The survivors
  are at the sites of release 1.2. Of them, one is caught only by the unit
  benches, which the mutant check does not run, seven are judged
  equivalent by reading the RTL, two change the design's behaviour unseen
  by the bench (a strip or refill in T3 held a cycle instead of merged,
  and the age of slot 443 written every cycle), and two were not judged
  ([runs/mutants_survivors.rst](runs/mutants_survivors.rst), Release 1.3
  draws).
- Bench: the window run's 64-cycle bound on 48 retransmits leaves 3
  cycles over the repaired dispatch (61 cycles). The scoreboard's probe
  check measures from an ACK/NACK's transfer rather than its dispatch, and
  its sweep NACK delay check leaves out packets that land within eight
  cycles before an entry, the receive stages' limit from a header to its
  first entry. An entry held longer than that behind ao_ready low could
  give a false report, and no run has given one. The unit bench of the
  reset crossings models one flop missing the edge in each direction (the
  slave's request, the bank's acknowledge). Run records, Dispatch, slot age, reset view and token
  repairs, and Age restart and held tick repairs.
- Crossings: the sign-off's crossings check takes the output of a reset
  synchronizer as a signal of its own clock, so it cannot see a far reset
  view used as data. The unit bench of the reset crossings checks that
  both far views change only on an edge of their own clock.
- The SRAM timing views are typical only, so paths through the SRAMs carry
  a 10% derate and the figures that rest on them, power included, are
  estimates.
- The hand-off SDC references port delays to a register picked on the
  flow's own extraction, which can differ from the one sign-off picks on
  its extraction (doc/integration.rst).

## Releases

Release 1.3 is commit 2250ffa with its runs `so_rel13`: the release runs
of `gatun_sar` (77 min 56 s with its rebuild and own checks) and of
`gatun_sar_4bank` (96 min 47 s), both with `--release`, on two fresh
clones side by side. The final DEFs are 29c32fbf... for `gatun_sar`,
which `make check-release` compares, and d3017e69... for the derivative.
The commits after 2250ffa change documents, run records and one bound of
the scoreboard (commit ba17376), whose bench, coverage and mutant checks
passed again as run `func14` with the figures of `so_rel13`. Run records,
Whole sign-off runs, Release 1.3 run.

Releases 1.0 (commit a599f41, run `so_release`, `gatun_sar` only), 1.1
(commit c7fd288, run `so_rel11`, both levels) and 1.2 (commit 58c7a9f,
run `so_rel12`, both levels) carry the early probe that release 1.3
repairs, and their final DEFs differ from those of release 1.3. Releases
1.0 and 1.1 also carry the four defects that release 1.2 repaired. A tag
made in a release clone does not reach main, so each release is named by
its commit and run.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs Verilator's lint and the check for reads past array ends at
three to six banks, and then for both levels side by side: the sign-off
command on the three-bank RTL and bench (lock, design, bench, coverage
and mutants) and on the derivative's (lock, design, bench), and the flow
of each level through placement with its floorplan, constraint and supply
checks, the equivalence check of the placed netlist and
`signoff run --early`. The reference-model tests, the four-state reset
check at three and four banks, the unit benches of the reset
synchronizers, the register file and the reset crossings at the register
file (`tools/run_unit_benches.sh`), the project's own checks on their bad
cases and the
scan shift simulation of each placed netlist follow. It ends with a pass
count.

`make` builds every result of both levels from the committed files,
through the GDS, the layout picture and the hand-off views (`make views`:
abstract, timing models at SS, TT and FF, netlist, parasitics, plain
hand-off SDCs and the stack script, in `build/<level>/views/`, read back
by `make check-views`), and ends with `make check-release`. One level is
built with `make level DESIGN=gatun_sar` or `DESIGN=gatun_sar_4bank`.
From a clean checkout at eight threads, both levels built side by side
from RTL to GDS and picture in 6 min 13 s (`gatun_sar`) and 14 min 14 s
(`gatun_sar_4bank`, with two passes of the clock trim) in run `so_rel13`.
`make eco DESIGN=<level>` runs the timing ECO stage (`flow/eco.tcl`) on a
level's routed database into `build/<level>_eco`, optionally on sign-off's
parasitics (`ECO_SPEF`). It stays outside the build and CI, because
neither layout of release 1.3 needs it. At commit e7e8414 it ran on the
layout of `gatun_sar`, added or resized 928 cells for hold and left no
router marker (hold at FF +5.4 to +10.3 ps in the flow's timing).
`make signoff` rebuilds both levels and runs the whole sign-off of each
with `--record` and the project's own checks (`scripts/own_checks.sh`),
one level after the other, then `make check-release`. `make model` runs
the Murphi models (Debian's rumur). Build results go to `build/`, which is
best made a link to a folder outside the checkout.

The tools and their versions, and which tool runs each step, are listed in
[tools/README.rst](tools/README.rst). The installed `signoff` command is
the project's sign-off and is needed to run CI.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the derivative's wrapper |
| `tb/` | top-level testbench, unit benches, macro and cell models |
| `model/`, `protocol/` | Python reference model, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | layout scripts by stage, views, stack derivation, own checks |
| `tools/` | tool command lines, synthesis script, hooks |
| `signoff/` | sign-off configurations of both levels, locked limits, release checksum |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, integration notes, review, layout pictures |
| `tests/` | reference-model tests and the checks' bad cases |
| `designs/` | design file of the derivative (generated by `scripts/gen_design_json.py`) |
