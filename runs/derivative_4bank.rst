=============================
Four-bank derivative layout
=============================

.. sectnum::

The derivative ``gatun_sar_4bank`` wraps the core with four reassembly
banks, 16 SRAM macros and 1,024 contexts. It is built by the same scripts
as ``gatun_sar``, in ``build/gatun_sar_4bank``, with every cell name under
``u_core.``. These runs of 2026-12-20 and 12-21 set its outline, its
placement, its clock step and its clock tree, and checked that the
three-bank level still builds its release DEF.


Released level unchanged
========================

Every change of this work that reaches the three-bank build was followed
by a rebuild of ``gatun_sar`` and a comparison of its final DEF with the
SHA-256 of release 1.0 (``make check-release``). Synthesis gave the same
netlist byte for byte (69,824 cells) after the STATUS field, the wrapper
and the SDC variable went in, and the final DEF stayed equal after each of
the flow changes below.

=========================================================  ======================
Change reaching the three-bank build                        Final DEF
=========================================================  ======================
STATUS field, SDC and sign-off core path, make levels      9badc9c8..., equal
Placement guides for the derivative only                   9badc9c8..., equal
SRAM clock step: stop without a net in reach, share of 2   9badc9c8..., equal
Global route writes its guides, guides taken back          9badc9c8..., equal
Back-to-back bank columns keep M4 wide spacing              9badc9c8..., equal
Clock gate split at SRAMs and tree settings per level      9badc9c8..., equal
=========================================================  ======================

``check_release_def.py`` fails on its bad case ``tests/cases/release``,
which CI runs among the project's bad cases.


Outline
=======

The derivative synthesizes to 78,161 cells, 15,921 of them registers,
against 69,824 and 14,356 at three banks. At the plan's estimate of
W = 349.92 um (H = 174.96 um, notch from x = 209.95 um and y = 87.48 um),
the placed design after the scan swap holds 12,433 um2 of cells and
12,828 um2 of macros, 51.6% of the L of 48,978 um2 (52.0% with the taps).
The next step down, W = 347.76 um, would hold about 52.3%. W = 349.92 um
was kept, and the configuration's goal is a die of at most 61,222 um2.

The macro script placed the 16 macros by the three-bank rules without a
change. The west leg holds, from the west, the 14 um keep-out, an intake
band of 39.2 um, the send tables at x = 53.23 um and 70.04 um, the 14 um
segmenter channel, the two bank pairs from x = 100.76 um to 195.66 um with
14 um channels, and the 14 um corner gap. The contexts end at
y = 126.58 um, which leaves a north channel of 48 um.


Placement guides
================

The plan places the path picker's 512 eligibility and pointer-mask
registers between its tables and the ``pd_`` pins, and the steering FIFO
between the ``rx_`` pins and the bank columns. Unguided, placement repeats
the three-bank layout's departure from the plan (register medians in um).

==================  ================  ================  ==================
Registers           Three banks       Four, unguided    Plan
==================  ================  ================  ==================
Picker, 512         (174.0, 142.3)    (154.2, 153.1)    tables at (312, 57)
Steering FIFO       (249.4, 54.0)     (272.5, 69.4)     x 59 to 101, south
==================  ================  ================  ==================

Four ways to hold them were tried, each to global route or further.

==========  ==========================================  ========  ===================================
Run         Guide                                       Placed    Global route
==========  ==========================================  ========  ===================================
``rg1``     placement regions, picker and steering      +32.3     not run; send intake and AHB
                                                                  registers moved far from their pins
``rg1b``    fixed registers in dense columns, picker    +66.0     not run; intake moved east of the
            and steering                                          send tables
``rg2``     as ``rg1b`` with the intake in its band     +51.1     83,446 tracks at the first routes,
                                                                  1,866 after 20 iterations
``gds4_c``  as ``rg2``, registers spread evenly         +45.1     137,343 tracks at the first routes
``vA``      placement regions, all three                -214.6    not run
``vD``      spread evenly, picker and steering          +65.9     stopped at the SRAM clock step: no
                                                                  tree net within 60 um of send table 0
``vC``      none                                        +27.4     44,416 at the first routes, 2 at the
                                                                  end, none in the final report
==========  ==========================================  ========  ===================================

Fixed registers pulled their logic apart, so the guided runs needed two to
three times the unguided run's routing at the first routes, with the worst
gcells in the intake band behind the ``sd_`` pins and in the picker box
under the ``pd_`` pins. With the registers guided, the tree also lost its
inner nets near the send tables. The derivative is therefore placed
unguided (``vC``, then ``gds4_e`` with the column spacing below), and the placement of the picker and steering registers
by plan stays open, with the medians above as its figures. The guide code
stands in commit d06b3c7 and was taken back in c0a2e86.


SRAM clock step
===============

The first full run of the derivative stopped at the new check of the SRAM
clock step, which replaced the fall-back to the pre-tree net::

   cts:   clknet_3_3__f_core_clk         26.3 um, u_core.g_bank\[2\].u_bank.u_bitmap...
   cts:   clknet_3_4__f_core_clk         50.5 um, u_core.g_bank\[1\].u_bank.u_bitmap...
   cts:   clknet_5_18__f_core_clk        56.6 um, u_core.g_bank\[2\].u_bank.u_context...
   cts:   clknet_5_5__f_core_clk         80.7 um, u_core.g_bank\[1\].u_bank.u_context...
   cts:   clknet_0_core_clk              87.0 um, free
   Error: cts.tcl, 365 cts: no free tree net within 80 um of the clock pins of
          u_core.g_bank\[3\].u_bank.u_context.g_256x64.u_macro

Eight bank SRAMs stand within 96 um of each other, and the tree has only
three inner nets within 60 um of the fourth context. A reach of 80 um did
not help. A net now takes a second SRAM buffer when no free net is in
reach, and only then, so the three-bank picks are unchanged. Context 3
shares ``clknet_3_4__f_core_clk`` with bitmap 1 and lands 21.4 ps from its
target.


Back-to-back bank columns
=========================

With two bank pairs, bank 1 (R0) and bank 2 (mirrored) stand back to back,
and snapping left them 0.04 um apart, against M4's wide-metal spacing. The
router's check on the final database showed two markers::

   violation type: Metal Spacing
       srcs: inst:u_core.g_bank\[1\].u_bank.u_bitmap... inst:u_core.g_bank\[2\].u_bank.u_bitmap...
       bbox = (148.2400, 0.2880) - (148.2800, 84.2880) on Layer M4

Back-to-back columns now keep the spacing that the send tables keep
(bank 2 at x = 148.328 um, 0.088 um from bank 1). Three banks have no
back-to-back column, so their layout does not move.


CI dry run
==========

A dry run of ``.ci/run`` from a clean clone of 151df18 with an empty HOME
passed 12 of 13 steps in 18 min 18 s. The derivative's placement step
failed its floorplan check with 60.1% of an L of 41,990 um2: the calling
``make ci`` had exported the three-bank outline W = 324 um, and the
derivative's outline was only a default that an exported value overrides.
Each level now sets its bank count and outline outright (commit
91b3045), and the derivative's step, rerun in the same clone with the
three-bank values in its environment, placed it at W = 349.92 um in
8 min 10 s. The equivalence check found the placed netlist equal to the
RTL, and the floorplan check and early sign-off read::

   utilization    51.6 % of the L (48978 um2): cells 12423 um2, macros 12828 um2, taps 228 um2
   floorplan check: PASS
   PASS  constrained  19 of 19 items passed, 337 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  sdc          23 of 23 items passed, 338 s


A second dry run from a clean clone of 0eaecd2, with the bench checks for
the four-bank mutants, passed all 13 steps in 18 min 14 s (function
1,010 s beside the two placements, 389 s and 487 s, and the derivative's
bench, 73 s). A third, from a clean clone of fca2b07 (the tree settings,
the views rule with its new bad case and the port buffer step), passed
all 13 steps in 20 min 37 s while an electrical sign-off check ran beside
it (function 1,112 s, placements 510 s and 542 s).

Partial sign-off
================

Run ``so4_a`` ran every check of ``signoff/gatun_sar_4bank.toml`` but
coverage, mutants and record, at three jobs, on the layout of ``gds4_e``.
The kernel's out-of-memory killer ended it after 29 min 40 s, when the
mutant proofs of a CI dry run (9 GB each) and its own RTL check (12 GB)
ran side by side, so only the checks below had reported.

===========  ===================================================
Check        Result
===========  ===================================================
lock         PASS, 2 of 2
size         PASS, 2 of 2
placement    PASS, 4 of 4
structure    PASS, 7 of 7
design       PASS, 14 of 14
grid         PASS, 7 of 7
lvs          PASS, 7 of 7
equiv        PASS, 6 of 6, with scan_en and scan_mode at 0
crossings    PASS, 9 of 9, the crossing entries under ``u_core.``
===========  ===================================================

Coverage and mutants at four banks ran on their own. The bench of
6f430d7 caught 22 of 30 mutants over all modules (26 needed) and 14 of 20
in control logic. Six further bench checks (0eaecd2) raised that to 26 of
30 and 16 of 20, with 99.6% of lines and 98.8% of branches covered
(mutants record). Timing, IR drop, electrical, DRC and the gate-level
simulation of the derivative were judged by the clean run ``so4_b``
below.


Clock tree
==========

With the three-bank tree settings the derivative's skew was 46.2 ps at SS
and 43.9 ps at FF (``gds4_e``). The cause, the nine trials and the
settings chosen for the derivative (gate copies split at SRAMs, 45 um gate
span, leaf clusters of 12) are in the clock tree record (Clock tree skew,
Settings for the derivative). Trial ``s45z12`` gave 29.5 ps at SS and
22.7 ps at FF. Commit 9507c61 sets these for the derivative only, and the
three-bank rebuild after it gave the release DEF again.


Clean sign-off run
==================

``so4_b`` is ``make level-signoff DESIGN=gatun_sar_4bank`` on a fresh
clone of commit 9507c61, with ``build/`` linked to an empty folder and
the clone beside the lock, and nothing else running. It rebuilt the level
from the RTL to GDS (its final DEF is byte-identical to that of trial
``s45z12``), ran the whole sign-off with ``--record`` at three jobs and
then the own checks, in 147 min. The verdict and the lines that decided
it read::

   SIGNOFF FAIL gatun_sar_4bank (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   12 of 13 items passed, 2877 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rx_data[23], rx_data[40]
   PASS  slack        39 of 39 items passed, 2882 s
   PASS  ir           2 of 2 items passed, 3809 s
   PASS  gatesim      24 of 24 items passed, 4730 s
   PASS  drc          3 of 3 items passed, 6818 s
   PASS  clocks       16 of 16 items passed, 7388 s
   PASS  mutants      2 of 2 items passed, 7562 s
   PASS  routing      6 of 6 items passed, 7742 s
   PASS  goals        3 of 3 items passed, 0 s

The own checks passed 7 of 7. The figures that matter for hand-off:

===============================  ==============================================
Item                             ``so4_b``
===============================  ==============================================
Setup, func                      +57.2 ps at SS, +253.9 ps at FF
Hold, func                       +25.6 ps at SS, +10.0 ps at FF
Shift                            setup +758.0 ps at SS
Ports                            output setup +118.7 ps at SS, output hold
                                 +51.1 ps at FF
Port-register skew (sign-off)    15.3 ps at SS of 50 ps
Clock slew at the registers      22.9 ps at TT of 60 ps
Static drop                      VDD 1.18%, VSS 1.05% (limit 3%)
Slew, capacitance                worst 0.305 ns of 0.32 ns, 10.5 fF of 23.0 fF
Mutants                          26 of 30 and 16 of 20
Coverage                         99.6% of lines, 98.8% of branches
Die area                         61,222 um2 (goal at most 61,222 um2)
Own clock tree check             skew 29.5 ps SS, 22.7 ps FF, mean 287.2 ps
===============================  ==============================================


Port buffers
------------

Placement puts a buffer on every data input, and its repair after that
took the buffers of ``rx_data[23]`` and ``rx_data[40]`` out again, so
each input drove an AO32 gate straight from its pin. The three-bank
netlists have none such (the only inputs reaching logic there are
``scan_en`` and ``scan_mode``, held by case analysis). Commit fca2b07 adds
a step after the routed repair: each input other than the clocks and the
case-analysis ports that reaches a cell other than a buffer or inverter
gets a BUFx2 two microns inside its pin edge; only the new cells move in
legalisation, and the touched nets are routed again. At three banks it
finds no input and leaves the database as it is: the rebuilt
``gatun_sar`` DEF is again that of release 1.0. On the derivative (trial
``pb``, the layout of fca2b07) it buffered the two inputs, with no router
marker, setup +43.2 ps and hold +10.2 ps in the flow, the same clock tree
(29.5 ps and 22.7 ps) and the own checks 7 of 7.

Run ``so4_c`` ran the electrical check alone on that layout
(``signoff run signoff/gatun_sar_4bank.toml --only electrical -j 2``,
26 min 43 s)::

   PASS  electrical   13 of 13 items passed, 1601 s
   SIGNOFF PARTIAL gatun_sar_4bank (not signed off): 1 passed; not run: lock, design, ...
           port_buffers   0 ports meet logic with no buffer or pad between
           slew/func/SS   0 pins over; worst _100867_/A2 0.3051 ns (at most 0.32)

Until the clean run ``so5`` (next section), no whole sign-off had run on
the layout of fca2b07.


Clean sign-off of both levels on eb18f9f
----------------------------------------

Run ``so5`` is ``make signoff`` on a fresh clone of commit eb18f9f beside
the lock, with ``build/`` linked to an empty folder, three sign-off jobs
and ``--record``. The three-bank level was built first (its final DEF
equal to release 1.0), and its sign-off was killed by the kernel's
out-of-memory handler 22 minutes in, after ``crossings``: a clock tree
check started beside it took the memory that the sign-off's timing
needed (the sign-off process held 27 GB). ``make signoff`` went on to the
derivative, which it built (12 minutes) and signed off alone::

   PASS  drc          3 of 3 items passed, 7332 s
   PASS  mutants      2 of 2 items passed, 8065 s
   PASS  clocks       16 of 16 items passed, 8585 s
   PASS  routing      6 of 6 items passed, 9166 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gatun_sar_4bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is that of trial ``pb`` (final DEF b6550c2c..., byte for
byte), and the own checks passed 7 of 7: clock tree 29.5 ps at SS and
22.7 ps at FF, scan shift through all 16 chains, the four-state reset
check at four banks. The figures equal those of ``so4_b`` but for the two
port buffers: setup +57.2 ps at SS, hold +10.0 ps at FF and +25.6 ps at
SS, shift setup +758.0 ps, port-register skew 15.3 ps at SS, static drop
VDD 1.18 %, mutants 26 of 30 and 16 of 20, coverage 99.6 % and 98.8 %,
and ``port_buffers`` finds no input without a buffer. The recorded
figures differ from those of ``so4_b`` by the two buffers alone (cell
area 13,588.9 um2, power 118.282 mW, wire 862,121 um). Sign-off's report
also carries a skew figure of 31.2 ps for ``core_clk`` at SS, which no
check of it judges; the specification's 30 ps is judged by the project's
clock tree check, which takes each register's arrival midway between its
early and late arrival so that the constraints' derates do not count as
skew.

The three-bank level's sign-off was run again in the same clone
(``make level-signoff DESIGN=gatun_sar``, then ``make check-release``),
nothing else running, and gave SIGNOFF PASS with the own checks 7 of 7
and ``check-release`` passing; its record is in the whole sign-off runs,
section Clean run of both levels.


Release 1.1
-----------

The release run ``so_rel11`` (``make signoff SIGNOFF_FLAGS=--release`` on
a fresh clone of c7fd288, whose RTL, constraints and flow are those of
eb18f9f) rebuilt the derivative's final DEF of ``so5`` byte for byte
(b6550c2c...) and gave ``SIGNOFF PASS gatun_sar_4bank: 29 passed``, with
the lock and all 17 recorded figures passing and the own checks 7 of 7
(whole sign-off runs, section Release 1.1 run). The views check fails as
on ``so5``.


Scan chain heads and the views
------------------------------

The views check fails the derivative's SS and TT models on two scan
inputs whose hold arcs are at or below zero (doc/integration.rst, section
Derivative). The chains are stitched in vertical slices of the core clock's
flops, each running down the west half of its slice and back up the east
half, so that both ends face the north edge; the scan pins sit together at
x = 10.5 to 15.3 um on that edge. At four banks the five eastern slices
lie under the notch, whose north edge is at y = 87.5 um, and their heads
start 295 to 358 um from their pins on the placed design (chain 13:
347 um).

A trial in a scratch checkout of eb18f9f stitched the chains in
horizontal bands instead (each chain east along the north half of its
band and back west along the south half, a derivative-only setting). The
heads then lay 35 to 182 um from their pins, and the views check passed at
all three corners: no input hold arc at or below zero, median 153.3 ps at
SS, 123.9 ps at TT and 107.8 ps at FF. Scan shift, the floorplan check and
the other own checks passed, but the clock tree check failed at 43.9 ps
of skew at SS (run ``bands`` in the clock tree record, section A new
placement of the derivative). The change is not on main: it moves the
derivative's layout and with it the tree, whose skew lands on either
side of the limit with the placement, and it waits for the trim of the
tree that the clock tree record names. The views miss stays open.


Release 1.2
===========

The repaired RTL of release 1.2 moved the derivative's placement (run
``lay12``). Its clock tree check gave 31.1 ps at SS until the detailed
route stage's clock trim resized four tree buffers at the ends of the
spread (run ``lay12t``, 23.6 ps at SS and 23.7 ps at FF; run records,
Clock tree skew, Layout of release 1.2 and the clock trim). The scan-enable
repair after detailed routing found nothing to change at four banks, so
the final DEF stayed 8f5823ad.... The whole sign-off with ``--record`` on a
fresh clone of commit 58c7a9f gave::

   SIGNOFF PASS gatun_sar_4bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +54.7 ps at SS, hold +7.7 ps at FF, static drop 1.18% on VDD
and 1.05% on VSS, mutants 26 of 30 and 15 of 20, and the own checks 7 of
7. The placed design uses 53.5% of the L at the locked outline of
61,222 um2. The views check fails one rule, ``scan_in[13]`` at -7.2 ps at
SS.
