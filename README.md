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

The picture shows `gatun_sar`. The derivative's, from the layout of
commit fca2b07, is [doc/layout_4bank.png](doc/layout_4bank.png). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are
in [doc/integration.rst](doc/integration.rst) and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

**`gatun_sar`** is **signed off** and **released as 1.0** at commit
a599f41. Its release run `so_release` rebuilt the level from a
clean checkout of a599f41 and gave

    SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with all seven own checks passing (run records, Whole sign-off runs).
Release 1.0 rebuilds from commit a599f41. The current lock also holds the
derivative's limits, which that commit lacks, so a release run of 1.0
beside the current lock fails its lock check. The current main rebuilds
the same final DEF byte for byte: `make check-release` compares it with
the SHA-256 of release 1.0 (9badc9c8...), and `make` and `make signoff`
fail on a difference. The bench changes for the derivative (bank count by
define, STATUS read, overload and context-walk cases) run at three banks
in CI with coverage and mutants. On commit eb18f9f the clean run `so5`
signed it off again with the same figures:

    SIGNOFF PASS gatun_sar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the own checks 7 of 7 and `check-release` passing. Its first
sign-off in that run was killed for lack of memory and was run again in
the same clone (`make level-signoff DESIGN=gatun_sar`, 148 min). The
release run `so_rel11` of release 1.1 (below) signed it off once more
with the release bars and the same figures:

    SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**`gatun_sar_4bank`** is **signed off** and **released as 1.1** at
commit c7fd288, whose RTL, constraints and flow are those of eb18f9f.
The clean sign-off run `so5` (`make signoff` on a fresh clone of
eb18f9f, `build/` linked to an empty folder beside the lock) built it
from RTL to GDS and gave

    SIGNOFF PASS gatun_sar_4bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with all seven own checks passing and the clock tree at 29.5 ps of skew
at SS and 22.7 ps at FF (run records, Four-bank derivative layout, Clean
sign-off of both levels on eb18f9f). The release run `so_rel11` rebuilt
the same final DEF (b6550c2c...) from a fresh clone of c7fd288 and gave

    SIGNOFF PASS gatun_sar_4bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the own checks 7 of 7 and every recorded figure within its
tolerance (Release 1.1). Its hand-off views fail one rule of the
project's views check, and its clock tree meets the skew limit with
0.5 ps to spare; these and the other open items are listed under Known
limits.

## Targets and results

The table gives each target of the hand-off sheet and the locked limits
against the measured result for each level. The `gatun_sar` figures come
from the release run `so_release` on commit a599f41. The
`gatun_sar_4bank` figures come from the clean sign-off run `so5` on
commit eb18f9f and its own checks, unless another run is named. The
release run `so_rel11` on commit c7fd288 rebuilt both final DEFs byte
for byte and gave the same figures for both levels (Release 1.1).

| Target | Specification | `gatun_sar` (`so_release`, a599f41) | `gatun_sar_4bank` (`so5`, eb18f9f) |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | met, +64.1 ps (func), +191.8 ps TT, +254.5 ps FF | met, +57.2 ps (func SS), +253.9 ps (func FF) |
| Hold at FF | 8 ps uncertainty | met, +8.7 ps (func FF) | met, +10.0 ps (func FF), +25.6 ps at SS |
| Scan shift mode | 100 MHz | met, setup +705 ps at SS | met, setup +758 ps at SS |
| Port budgets | per interface, 350 to 1,100 ps | met | met (output setup +118.7 ps at SS, output hold +51.1 ps at FF) |
| Outline | 52% of the L at RTL freeze | 52,488 um2 (W = 324 um) | 61,222 um2 (W = 349.92 um), goal in its configuration |
| Utilization of the L | 52% | 52.3% placed, 54.5% routed | 51.6% placed (52.0% with taps) |
| SLVT share | at most 32% of cells | 0% (LVT only) | 0% (LVT only) |
| Signal layers | M2 to M7, nothing above M7 | met in DEF and GDS | met in DEF and GDS |
| Strap tracks | M7 at most 25%, M6 at most 15% | M7 16.3%, M6 7.7% | M7 16.2%, M6 7.7% |
| Static IR drop | 3% per rail | VDD 1.18%, VSS 1.08% | VDD 1.18%, VSS 1.05% |
| Slew, capacitance | Liberty limits | met, worst slew 0.301 ns of 0.32 | met, worst slew 0.305 ns of 0.32; every data input buffered (2 were not in `so4_b`, before fca2b07) |
| Clock skew | 30 ps | 19.1 ps at SS, 17.4 ps at FF | 29.5 ps at SS, 22.7 ps at FF (own check; sign-off's unjudged figure is 31.2 ps); 29.5 to 44 ps on other placements |
| Clock insertion | at most 360 ps mean at SS | 273.4 ps | 287.2 ps |
| Port-register skew | within 30 ps of the mean | 7.8 ps | 14.7 ps at SS (own check); sign-off 15.3 ps of 50 |
| DRC, LVS | kit deck clean, LVS clean | clean | clean |
| Router markers | none | 0 | 0 |
| Equivalence | netlist equal to the RTL | pass | pass (final netlist; placed netlist with x left free in CI) |
| Throughput | 1.0 packet per cycle each way | tx 1.0, rx 1.0 | tx 1.0, rx 1.0 (bench at four banks) |
| First NACK after its header | at most 8 cycles | 7 cycles (bench assertion) | within 8 cycles (the same bench assertion at four banks) |
| Coverage | 90% of lines and branches | 99.6% lines, 98.8% branches | 99.6% lines, 98.8% branches (bench at four banks) |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 17 of 20 | 26 of 30 and 16 of 20 |
| Cells | about 50,000 | 69,810 synthesized, 14,356 registers | 78,145 synthesized (sign-off's count; 78,161 in the synthesis log), 15,921 registers |
| Macros | 16 at four banks | 14 at three banks | 16 |

Sign-off computes the static drop with each SRAM's power counted twice,
because it adds the specification's SRAM figures to each macro's own power
from its Liberty view (81 mW at three banks, about 91 mW at four). The
drop of `gatun_sar` meets its limit at that power too.

## Known limits

- Receive rate: the block takes one header per cycle as long as no bank
  receives more than one header every second cycle for longer than its
  FIFO absorbs. The overload case of the `bank_conflict` run offers 150
  headers at one per cycle with five of every eight to one bank, and the
  block takes them at 0.852 headers per cycle over 176 cycles at both
  three and four banks, with no header lost.
- Sign-off memory: a whole sign-off of one level takes up to about
  42 GB of the machine's 47 GB at three jobs. The first three-bank
  sign-off of `so5` was killed for lack of memory by a check run beside
  it and was run again in the same clone (run records, Whole sign-off
  runs). During `so_rel11` the memory in use reached 46.3 GB once with
  two small trials beside the sign-off, which were set to be stopped
  first; anything run beside a sign-off must be small and so protected.
- Derivative clock tree: the skew meets 30 ps with 0.5 ps to spare at SS
  (29.5 ps) on the layout of main. It needs settings of its own (gate
  copies split at SRAMs, 45 um gate span, leaf clusters of 12), found by
  trials on one placed design; the three-bank settings give 46.2 ps. On a
  second placement (scan chains restitched) the same settings gave
  43.9 ps, and no setting, balance or trim tried gives margin on both:
  the free tree spans 18 to 26 ps and the 108 gated branches' means 22 to
  32 ps (run records, Clock tree skew, A new placement of the
  derivative). On the routed layout of main, the router's own tree repair
  changed nothing, two sizing trims lost their gain when the changed
  nets were routed again (29.7 and 33.2 ps), and so did a balance of the
  gated branches by sizes after global route (34.7 ps with trunks
  buffered every 90 um; run records, Clock tree skew, Trims on the routed
  layout of main). A change that moves the
  derivative's placement therefore needs the tree looked at again.
- Derivative views: `make check-views` fails one rule on the SS and TT
  models: `scan_in[13]` (-33.8 ps at SS) and `scan_in[11]` have hold arcs
  at or below zero, because the head of scan chain 13 lies 346 um from its
  pin. The median hold arc (148.0 ps at SS on the layout of `so5`) shows
  the insertion is in the models; the rule is kept (doc/integration.rst,
  Four-bank derivative, Views). Chains stitched in horizontal bands pass
  the check (every head within 182 um of its pin) but move the placement,
  and with it the tree's skew to 43.9 ps, so they are not on main.
- Derivative register placement: the path picker's eligibility and
  pointer-mask registers and the receive steering FIFO are not where the
  plan puts them (medians in the specification, Four-bank derivative).
  Guides that held them there doubled the global-route overflow or
  starved the tree near the send tables (run records, Four-bank
  derivative layout).
- Derivative mutants: 26 of 30 over all modules and 16 of 20 in control
  logic are caught at four banks, exactly the bar. Two of the survivors are
  real and unseen by the bench (a strip or refill in T3 held a cycle
  instead of merged, and the refill walk starting at path 8 after a core
  reset), and six are judged equivalent by reading the RTL
  ([runs/mutants_survivors.rst](runs/mutants_survivors.rst)).
- Mutants at three banks: three mutants of the control set survive every
  bench run and are judged equivalent to the design by reading the RTL
  (the retransmit length and T2 path registers loading every cycle, and an
  inverted bit of the table initialization counter). The reasoning is in
  [runs/mutants_survivors.rst](runs/mutants_survivors.rst).
- The SRAM timing views are typical only, so paths through the SRAMs carry
  a 10% derate and the figures that rest on them, power included, are
  estimates.
- The hand-off SDC references port delays to a register picked on the
  flow's own extraction, which can differ from the one sign-off picks on
  its extraction (doc/integration.rst).

## Release 1.0

Release 1.0 is commit a599f41 with its release run `so_release`. A tag
made in the release clone does not reach main, so the release is named
by its commit and run. The run `so_release`
(`make signoff SIGNOFF_FLAGS=--release` on a fresh clone with `build/`
linked to an empty folder, 152 min 40 s at three sign-off jobs) gives
SIGNOFF PASS with nothing pending, and the own checks pass 7 of 7.
`make views check-views` on the same clone then wrote and read back every
hand-off view in 1 min 34 s. The views equal those of `so_clean` but for
the commit in their headers.

## Release 1.1

Release 1.1 is commit c7fd288 with its release run `so_rel11`; it releases
the derivative `gatun_sar_4bank` and keeps `gatun_sar` as release 1.0
(the same final DEF, 9badc9c8...). The commits from eb18f9f to c7fd288
change only documents and run records, so the RTL, constraints and flow
are those that the clean run `so5` signed off. The run `so_rel11`
(`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of c7fd288
beside the lock, `build/` linked to a new empty folder, three sign-off
jobs, with clock tree trials of at most 5.8 GB beside it that the kernel was
set to stop first) rebuilt both levels from RTL to GDS
in 194 min 30 s and gave, with nothing pending:

    SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gatun_sar_4bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed 7 of 7 on each level, `check-release` found the
three-bank DEF equal to release 1.0, and the derivative's final DEF
equals that of `so5` (b6550c2c...). Every figure of runs/signoff.csv was
met again within its tolerance (record, 17 of 17 on each level), the
mutants at 30 of 30 and 17 of 20 at three banks and 26 of 30 and 16 of 20
at four. On the same clone, `make views check-views` wrote and read back
the hand-off views of both levels (49 s and 54 s): `gatun_sar` passes,
and `gatun_sar_4bank` fails the one rule named under Known limits
(`scan_in[13]` at -33.8 ps at SS). Run records, Whole sign-off runs,
Release 1.1 run. The commits after c7fd288 change only documents and run
records, so main builds release 1.1.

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
check at three and four banks, the unit bench of the reset crossings at
the register file, the project's own checks on their bad cases and the
scan shift simulation of each placed netlist follow. It ends with a pass
count.

`make` builds every result of both levels from the committed files,
through the GDS, the layout picture and the hand-off views (`make views`:
abstract, timing models at SS, TT and FF, netlist, parasitics, plain
hand-off SDCs and the stack script, in `build/<level>/views/`, read back
by `make check-views`), and ends with `make check-release`. One level is
built with `make level DESIGN=gatun_sar` or `DESIGN=gatun_sar_4bank`.
From a clean checkout at eight threads, `make level` took about
9 minutes for `gatun_sar` (commit fd81158), and the derivative took
11 minutes to its GDS and picture at 14 threads (run `gds4_e`).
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
