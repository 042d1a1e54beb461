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
release 1.2. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are
in [doc/integration.rst](doc/integration.rst) and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are **signed off** and **released as 1.2**. Release 1.2
repairs four defects of function that both earlier releases carry: the
ACK/NACK in queue dispatched one NACK every seven cycles, a send accepted
during an age walk held by a probe took that walk's step and was probed
early, a core reset next to a fabric edge could leave the AHB slave's
request high and hang the bus, and a refill with `token_max` 0 left an
eligible path armed. It also narrows the crossing entry of the reset pins
to the reset synchronizers (run records, Dispatch, slot age, reset view
and token repairs). The repairs move both layouts, so release 1.2
replaces release 1.0 of `gatun_sar` and release 1.1 of
`gatun_sar_4bank`.

**`gatun_sar`** is released as 1.2 at commit 58c7a9f. Its release run
`so_rel12` (`make level-signoff DESIGN=gatun_sar SIGNOFF_FLAGS=--release`
and `make check-release` on a fresh clone beside the lock, `build/`
linked to an empty folder, three sign-off jobs) rebuilt the level from RTL
to GDS and gave

    SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the seven own checks passing, every recorded figure within its
tolerance and the final DEF equal to the release checksum (7a03d75a...).

**`gatun_sar_4bank`** is released as 1.2 at the same commit. Its run
`so_rel12` (`make level-signoff DESIGN=gatun_sar_4bank` with `--record`,
on a fresh clone as above) rebuilt the level and gave

    SIGNOFF PASS gatun_sar_4bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the seven own checks passing and the clock tree at 23.6 ps of skew at
SS and 23.7 ps at FF. The command takes no `--record` together with
`--release`, and the derivative's new figures had to be recorded first,
so no run with the release bars was made for it: its release rests on
this whole sign-off with `--record`, in which every check ran and passed
and the record was written rather than compared. The hand-off views of
both levels were written again and fail one rule of the project's views
check (Known limits).

## Targets and results

The table gives each target of the hand-off sheet and the locked limits
against the measured result for each level, from the release runs of
release 1.2 (`so_rel12`) and the own checks on the same layouts, unless
another run is named. Both columns are the layouts that commit 58c7a9f
builds. No later commit changes RTL, constraints or bench, and the one
later change to the flow scripts (commit ff129ba, shared procs) rebuilds both
final DEFs byte for byte.

| Target | Specification | `gatun_sar` (`so_rel12`) | `gatun_sar_4bank` (`so_rel12`) |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | met, +51.7 ps (func SS), +176.7 ps TT, +244.9 ps FF | met, +54.7 ps (func SS), +196.6 ps TT, +251.6 ps FF |
| Hold at FF | 8 ps uncertainty | met, +9.1 ps (func FF), +15.7 ps at SS | met, +7.7 ps (func FF), +18.3 ps at SS |
| Scan shift mode | 100 MHz | met, setup +742 ps at SS | met, setup +719 ps at SS |
| Port budgets | per interface, 350 to 1,100 ps | met (output setup +112.3 ps at SS, output hold +43.2 ps at FF) | met (output setup +135.0 ps at SS, output hold +48.0 ps at FF) |
| Outline | 52% of the L at RTL freeze | 52,488 um2 (W = 324 um), locked | 61,222 um2 (W = 349.92 um), locked |
| Utilization of the L | 52% | 54.7% placed, 56.9% routed (Known limits) | 53.5% placed (Known limits) |
| SLVT share | at most 32% of cells | 0% (LVT only) | 0% (LVT only) |
| Signal layers | M2 to M7, nothing above M7 | met in DEF and GDS | met in DEF and GDS |
| Strap tracks | M7 at most 25%, M6 at most 15% | M7 16.3%, M6 7.7% | M7 16.2%, M6 7.7% |
| Static IR drop | 3% per rail | VDD 1.18%, VSS 1.05% | VDD 1.18%, VSS 1.05% |
| Slew, capacitance | Liberty limits | met, worst slew 0.300 ns of 0.32, every data input buffered | met, worst slew 0.245 ns of 0.32, every data input buffered |
| Clock skew | 30 ps | 22.1 ps at SS, 24.9 ps at FF (own check; sign-off's unjudged figure 28.3 ps) | 23.6 ps at SS, 23.7 ps at FF (own check, after the clock trim; sign-off's unjudged figure 27.7 ps) |
| Clock insertion | at most 360 ps mean at SS | 278.3 ps | 308.6 ps |
| Port-register skew | within 30 ps of the mean | 6.9 ps (own check); sign-off 8.8 ps of 50 | 7.6 ps at SS (own check); sign-off 14.8 ps of 50 |
| DRC, LVS | kit deck clean, LVS clean | clean | clean |
| Router markers | none | 0 | 0 |
| Equivalence | netlist equal to the RTL | pass (final netlist; placed netlist in CI) | pass (final netlist; placed netlist in CI) |
| Throughput | 1.0 packet per cycle each way | tx 1.0, rx 1.0 | tx 1.0, rx 1.0 (bench at four banks) |
| NACK dispatch | one message per cycle | 48 single-hole NACKs give 48 retransmits within 61 cycles of the first (bench, bound 64) | the same bench case at four banks |
| First NACK after its header | at most 8 cycles | within 8 cycles (bench assertion) | within 8 cycles (the same assertion at four banks) |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches | 99.8% lines, 99.4% branches (bench at four banks) |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20 | 26 of 30 and 15 of 20 |
| Cells | about 50,000 | 75,551 synthesized, 15,606 registers | 85,132 synthesized, 17,171 registers |
| Macros | 16 at four banks | 14 at three banks | 16 |

Sign-off computes the static drop with each SRAM's power counted twice,
because it adds the specification's SRAM figures to each macro's own power
from its Liberty view (81 mW at three banks, about 91 mW at four). Both
levels meet the drop limit at that power too.

## Known limits

- Utilization: the repaired RTL adds about 5,700 cells at three banks
  (75,551 synthesized against 69,810) and 7,000 at four, with 1,250 more
  registers, among them the retransmit unit's buffers and the 512 slot
  epoch bits. The outlines stay
  at their locked die areas, so the L is 54.7% used when placed at three
  banks and 53.5% at four, above the 52% that the plan sets at RTL freeze.
  Both layouts close timing and route with no marker at these figures.
- Receive rate: the block takes one header per cycle as long as no bank
  receives more than one header every second cycle for longer than its
  FIFO absorbs. The overload case of the `bank_conflict` run offers 150
  headers at one per cycle with five of every eight to one bank, and the
  block takes them at 0.852 headers per cycle over 176 cycles at both
  three and four banks, with no header lost.
- Sign-off memory: a whole sign-off of one level at three jobs reached
  46.5 GB of the machine's 47 GB (the sign-off process 29.5 GB and two
  mutant proofs 9.5 and 7.5 GB), and once the kernel's out-of-memory
  killer ended it. The release runs of release 1.2 then ran side by side
  with a swap file of 48 GB on the machine, of which up to 29 GB was in
  use (run records, Whole sign-off runs, Release 1.2 run).
- Derivative clock tree: the skew meets 30 ps with 6.4 ps to spare
  at SS (23.6 ps) only after the detailed route stage's clock trim, which
  resized four tree buffers at the two ends of the spread. The tree
  without the trim gave 31.1 ps, and earlier placements gave 29.5 to
  46.2 ps with the same settings (run records, Clock tree skew). A change
  that moves the derivative's placement needs the tree looked at again.
- Views: `make check-views` fails one rule at each level. At three banks
  `scan_in[14]` has a hold arc at or below zero at SS (-40.4 ps) and TT
  (-15.7 ps), and at four banks `scan_in[13]` at SS (-7.2 ps), because the
  path from the pin to the head of its chain is longer than the clock
  insertion there. The median hold arcs (155.2 ps at SS at three banks,
  181.1 ps at four) show that the models carry the insertion; the rule
  is kept (doc/integration.rst, Views). Chains stitched in horizontal
  bands passed the rule at four banks on an earlier layout but moved the
  placement and the tree (run records, Four-bank derivative layout).
- Derivative register placement: the path picker's eligibility and
  pointer-mask registers and the receive steering FIFO are not where the
  plan puts them (medians in the specification, Four-bank derivative).
  Guides that held them there doubled the global-route overflow or
  starved the tree near the send tables (run records, Four-bank
  derivative layout).
- Mutants: at three banks 29 of 30 and 18 of 20 are caught, and at four banks
  26 of 30 and 15 of 20, at the bar of 26 over all modules. Of the
  survivors, one is caught only by the unit benches, which the mutant
  check does not run, seven are judged equivalent by reading the RTL, two
  change the design's behaviour unseen by the bench (a strip or refill in
  T3 held a cycle instead of merged, and the age of slot 443 written every
  cycle), and two were not judged
  ([runs/mutants_survivors.rst](runs/mutants_survivors.rst), Release 1.2
  draws).
- Bench: the window run's 64-cycle bound on 48 retransmits leaves 3
  cycles over the repaired dispatch (61 cycles). On the repaired RTL the
  sweep run's case of a send accepted after a tick no longer finds the
  walk held, because the NACK flood is done before the tick, so the slot
  epoch bits are exercised only by the random runs. The scoreboard's probe
  check measures from an ACK/NACK's transfer rather than its dispatch.
  The unit bench of the reset crossings models one flop missing the edge
  in each direction (the slave's request, the bank's acknowledge). Run
  records, Dispatch, slot age, reset view and token repairs.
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

Release 1.2 is commit 58c7a9f with its runs `so_rel12`: the release run of
`gatun_sar` (`--release`, 83 min 41 s with its rebuild and own checks)
and the whole sign-off of `gatun_sar_4bank` with `--record`, which ran
beside it on a second fresh clone. The final DEFs are 7a03d75a... for
`gatun_sar`, which `make check-release` compares, and 8f5823ad... for
the derivative. `make views check-views` on the same clones wrote and
read back the hand-off views of both levels, and both fail the one rule
named under Known limits. The commits after 58c7a9f change documents,
run records and `runs/signoff.csv`, whose derivative rows that run
wrote, and move repeated procs of the flow into one place (commit ff129ba),
after which both levels rebuild the same final DEFs. Run records, Whole sign-off runs, Release 1.2 run.

Releases 1.0 (commit a599f41, run `so_release`, `gatun_sar` only) and 1.1
(commit c7fd288, run `so_rel11`, both levels) carry the four defects that
release 1.2 repairs, and their final DEFs differ from those of release 1.2.
A tag made in a release clone does not reach main, so each release is
named by its commit and run.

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
from RTL to GDS and picture in about 9 minutes each (run `lay12`).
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
