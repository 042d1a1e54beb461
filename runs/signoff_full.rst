=====================
Whole sign-off runs
=====================

.. sectnum::

The whole sign-off runs on routed layouts are recorded below: the first
on the outline of W = 320 um before RTL freeze, the later ones on the
frozen outline, then the clean-checkout run that signs the block off, the
release run of 1.0, the clean run of both levels and last the release run
of 1.1.


First run, before freeze
========================

``so_full1`` ran on the layout of commit e250b9a (W = 320 um, setup
+55.0 ps at SS and hold +7.4 ps at FF by the flow's own timing) with six
parallel jobs. It was stopped after 18 checks, because the RTL check's read
of the design grew to 14.7 GB while other jobs ran, and the kernel stopped
it for lack of memory:

::

    OPEN  rtl   0 of 1 items passed, 923 s
          error run: read_slang: ... exited with -9: no output

Up to then, antenna, placement, grid, crossings, LVS, equivalence, slack,
electrical, parasitics, corners, design, size and coverage passed but for
stale pending rows. Structure found 174 unread inputs, all reserved bits of
the send descriptor and the RX header and the ignored AHB address and
transfer bits, which commit a3407f6 lists under ``[[allow]]`` with their
reasons. Crossings passed after the reset bypass fix of ea255c5.

The table compares the two runs on the items that decided the next step.

===================  ==================  ===================================
Item                 ``so_full1``        ``so_final``
===================  ==================  ===================================
Outline W            320 um              324 um
Parallel jobs        6 (others running)  3 (alone)
structure            174 unread inputs   pass
rtl                  stopped, memory     pass (1 point on random cycles)
ir                   not reached         VDD 2.96 %, VSS 5.11 %
electrical           pass                8 pins over slew at SS
===================  ==================  ===================================


Run on the frozen design
========================

``so_final`` ran on the layout of commit 62d98c2 (RTL freeze, W = 324 um)
with three parallel jobs and nothing else on the machine, and recorded its
figures with ``--record``. Timing passes in both modes at SS, TT and FF.
The RTL check proved all but one of 45,155 compare points, and that one
(``u_rx_steering.r1_select[0]``) rests on 20,000 random cycles. Gate-level
simulation passed every bench run on the synthesized and the final netlist
from three random starts and from all ones.

Two items failed. The static drop on VSS is 5.11 % (35.8 mV) against 3 %,
worst at the ACK/NACK out-queue macro at the east end of the south-east
leg, while VDD reads 2.96 %:

::

    fail drop/VSS: 5.1136 % (at most 3), 35.8 mV at
         u_ack_out_queue.u_queue.g_64x64.u_macro (319.54, 27.936)

The M5 straps alternate every 5.4 um, so the 8.36 um wide register file is
crossed by one VSS strap (x = 319.17 um) and two VDD straps (316.47 and
321.87 um). The fix is a macro grid, or a finer M5 pitch, over the
south-east leg's register files; it needs a new layout and was not made in
this session.

Eight pins at SS exceed Liberty's 0.32 ns slew limit, worst 0.394 ns at
``rebuffer304/A``. The flow's own extraction reports none, and the ECO
stage, given sign-off's SS parasitics (``make eco ECO_SPEF=...``), also
found none to repair, so the difference between the two timing sessions is
not yet traced.

The table gives the timing and power figures of ``so_final``.

========================  ==========================================
Figure                    Value
========================  ==========================================
Setup, func SS            +67.5 ps (flow's own: +59.5 ps)
Setup, func TT and FF     +198.3 ps and +259.7 ps
Hold, func FF             +8.1 ps (flow's own: +8.3 ps)
Hold, func SS             +26.0 ps
Shift mode                the same endpoints pass at 10 ns
Power at the workload     107 mW, an estimate on typical-only SRAMs
Static drop               VDD 2.96 %, VSS 5.11 %
========================  ==========================================


Not run
=======

The mutation check of ``so_final`` used the bench of commit 62d98c2. The
bench was strengthened after that (commits 7fa8902 and 7550323) without any
RTL change, and its mutation figures come from the runs named in the
README's table.


Run so_grid3
============

Run ``so_grid3`` (2026-12-20, commit 02cb59b, ``-j 3 --record``) took the
layout of run grid3, with the register-file grid and the scan-enable
repair. Every check of the command passed. The verdict line read::

   SIGNOFF FAIL gatun_sar (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item of ``ir`` was the pending row of the VSS drop, which
was still listed when the run started and which the new drop no longer
needed (``nothing fails under the pending row gatun_sar:ir:drop/VSS``). The
row was removed after the run. The run took 2 h 23 min.

========================  ==========================================
Figure                    Value
========================  ==========================================
Setup, func SS            +59.6 ps (flow's own: +50.3 ps)
Setup, func TT            +182.7 ps
Hold, func FF             +7.2 ps (flow's own: +7.1 ps)
Hold, func SS             +23.4 ps
Static drop               VDD 1.18 % (8.3 mV), VSS 1.05 % (7.4 mV)
Slew                      no pin over the limit
Port-register skew, SS    18.6 ps
Clock skew, SS            41.1 ps
Power at the workload     106.8 mW, an estimate on typical-only SRAMs
Mutants                   28 of 30 and 15 of 20
Coverage                  99.5 % of lines, 98.5 % of branches
DRC                       0 violations on the windows drawn
========================  ==========================================

The seven mutants that survived led to the bench checks of commit
e754155; its mutation figures come from the function run named in the
README's table.


Clean-checkout run
==================

``so_clean`` ran ``make signoff`` on a fresh clone of commit fd81158, with
``build/`` linked to a new empty folder and an empty HOME: synthesis,
floorplan, placement, tree, routing, GDS and picture from the committed
files, then the sign-off command with ``--record`` at three jobs, then the
project's own checks. It took 122 min 48 s in all. An earlier clean run on
986f313 was stopped during sign-off once ck8's late clock subtree had been
traced to the SRAM clock step, and is not counted.

The verdict and the lines that decided it read::

   SIGNOFF PASS gatun_sar: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed, 2561 s
   PASS  ir           2 of 2 items passed, 2875 s
         drop/VDD   1.181 % (at most 3), 8.27 mV at u_ack_out_queue.u_queue.g_64x64.u_macro
         drop/VSS   1.0774 % (at most 3), 7.54 mV at clkbuf_macro_1116991
   PASS  electrical   13 of 13 items passed, 2551 s
         slew/func/SS   0 pins over; worst rebuffer380/A 0.3007 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 6498 s
         port_skew/func/SS/core_clk   0.0081103 ns (at most 0.05)
   PASS  drc          3 of 3 items passed, 5899 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  equiv        6 of 6 items passed, 1517 s
   PASS  rtl          6 of 6 items passed, 2379 s
   PASS  gatesim      24 of 24 items passed, 4022 s
   PASS  mutants      2 of 2 items passed, 6356 s
   PASS  routing      6 of 6 items passed, 6677 s
   PASS  goals        3 of 3 items passed, 0 s
         die_area_um2   52488 (at most 52488)

The own checks that followed all passed (7 passed, 0 failed): floorplan
and utilization, straps (M7 16.29%, M6 7.73%), layers, Vt share (LVT only),
clock tree (skew 19.1 ps at SS and 17.4 ps at FF, mean insertion 273.4 ps),
scan shift through all 16 chains and the four-state reset check.

The table compares the figures of ``so_grid3`` and ``so_clean`` as
recorded in ``runs/signoff.csv``.

===========================  ==============  ==============
Figure                       ``so_grid3``    ``so_clean``
===========================  ==============  ==============
Setup slack, func SS         +59.6 ps        +64.1 ps
Hold slack, func FF          +7.2 ps         +8.7 ps
Static drop VDD / VSS        1.18 / 1.05 %   1.18 / 1.08 %
Clock skew, own check SS     41.1 ps         19.1 ps
Mean insertion, own check    371.7 ps        273.4 ps
Router markers               389             0
Synthesized cells            69,283          69,810
Cell area                    12,299.7 um2    12,161.5 um2
Wire length                  720,369 um      761,627 um
Power at the workload        106.8 mW        106.0 mW
Coverage, lines / branches   99.5 / 98.5 %   99.6 / 98.8 %
Mutants, all / control       28/30, 15/20    29/30, 17/20
===========================  ==============  ==============

The lock check was not applicable in the clone, which has no lock folder
beside it. The lock check of the working copy passes with the outline goal
(``signoff run --only lock``). DRC ran on 113 of the die's 561 windows,
as the command draws them, and 58,443 markers in 14 rules that stock
blocks also break were not judged. One mutant of the 30 drawn over the
whole design survived that had not survived before: bit 1 of the constant
slot index in the send intake's generation read (survivor 30).


Release run
===========

``so_release`` ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit a599f41, beside the lock folder, with ``build/`` linked to
a new empty folder and an empty HOME. The commits after fd81158 change only
documents, run records, one bench case (``total_loss``) and the picture
script, so the flow rebuilt the final DEF of ``so_clean`` byte for byte
(SHA-256 9badc9c8...). Nothing was pending. The run took 152 min 40 s in
all at three sign-off jobs, against 122 min 48 s for ``so_clean``.

The verdict and the lines that decided it read::

   SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 7133 s
         all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
         control   85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
         setup_slack_ns   0.064111, recorded as 0.064111 (within 0.02)
         hold_slack_ns    0.008717, recorded as 0.008717 (within 0.02)

Every other item gave the same text as in ``so_clean``, except the bench's
reset share (core reset low for 0.0774 % to 2.65 % of a run, against
0.0958 % to 2.65 %), which the new bench case changed. The survivors of the control
set are the three judged equivalent in ``mutants_survivors.rst``. The own
checks passed 7 of 7 with the figures of ``so_clean``. On the same clone,
``make views check-views`` wrote and read back every hand-off view in
1 min 34 s. The views equal those written on ``so_clean`` except for the
commit named in the Liberty and SDC headers.

The table compares the two runs on the items that differ.

===========================  ==============  ==============
Item                         ``so_clean``    ``so_release``
===========================  ==============  ==============
Commit                       fd81158         a599f41
Flags                        ``--record``    ``--release``
Lock                         not applicable  pass
Record                       not applicable  17 of 17 pass
Mutants, all / control       29/30, 17/20    30/30, 17/20
Checks passed                27              29
Run time                     122 min 48 s    152 min 40 s
===========================  ==============  ==============


Clean run of both levels
========================

``so5`` is ``make signoff`` on a fresh clone of commit eb18f9f beside the
lock, ``build/`` linked to an empty folder, three sign-off jobs and
``--record``. The three-bank sign-off was killed by the kernel for lack of
memory 22 minutes in (after ``crossings``), because a clock tree check ran
beside it; ``make signoff`` went on with the derivative (SIGNOFF PASS,
run records of the four-bank derivative layout) and ended with
``check-release`` passing. The three-bank level's sign-off then ran again
in the same clone with nothing beside it (``make level-signoff
DESIGN=gatun_sar``, then ``make check-release``, 148 min 14 s
together)::

   PASS  drc          3 of 3 items passed, 7034 s
   PASS  routing      6 of 6 items passed, 8481 s
   SIGNOFF PASS gatun_sar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   7 passed, 0 failed
   release DEF: PASS, equal to the release

Its recorded figures equal those of the record before (runs/signoff.csv
unchanged for ``gatun_sar``): setup +64.1 ps at SS, hold +8.7 ps at FF,
shift setup +705.2 ps, static drop VDD 1.18 % and VSS 1.08 %, mutants 30 of
30 and 17 of 20, clock tree 19.1 ps at SS and 17.4 ps at FF.


Release 1.1 run
===============

``so_rel11`` ran ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
of commit c7fd288 beside the lock folder, with ``build/`` linked to a new
empty folder and three sign-off jobs. Clock tree trials (layouts, trims
and clock tree checks, each at most 5.8 GB by the router's own peak figure)
ran beside it in a scratch checkout, each set to be the first that the
kernel stops for lack of memory. None was stopped, but the memory in use
reached 46.3 GB of the machine's 47.2 GB once (13:51, a trim and a clock
tree check beside the three-bank sign-off), so the margin was thin. The commits after eb18f9f change only
documents and run records. Nothing was pending. The run began at
13:19:40 and ended at 16:34:10: the three-bank sign-off took 84 min (its
last item, ``mutants``, at 5,039 s), the derivative's 92 min
(``routing`` at 5,519 s), and the rest was the two layouts, the own
checks and ``check-release``.

The verdicts and the lines that decide a release read::

   SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   7 passed, 0 failed
   SIGNOFF PASS gatun_sar_4bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   7 passed, 0 failed
   release DEF: PASS, equal to the release

The final DEFs equal those of ``so5`` (``gatun_sar`` 9badc9c8..., the
release 1.0 DEF; ``gatun_sar_4bank`` b6550c2c...), and the figures of
both reports equal those recorded from ``so5``: setup +64.1 and
+57.2 ps at SS, hold +8.7 and +10.0 ps at FF, static drop 1.18 % on both,
mutants 100 % and 85 % at three banks and 86.7 % and 80 % at four, the
sign-off's unjudged clock skew figure 19.1 and 31.2 ps. The own clock tree
check gave 19.1 and 17.4 ps at three banks and 29.5 and 22.7 ps at four
(SS and FF). The derivative's surviving mutants are the eight of ``so5``
(``mutants_survivors.rst``).

``make views check-views`` then ran on the same clone for each level:
``gatun_sar`` wrote and read back its views in 49 s and passed;
``gatun_sar_4bank`` took 54 s and failed the one rule known from ``so5``
(input hold arcs at or below zero: ``scan_in[13]`` -33.8 ps and
``scan_in[11]`` -4.4 ps at SS, ``scan_in[13]`` -13.5 ps at TT; medians
148.0, 122.8 and 109.2 ps).

===========================  ==============  ==============  ==================
Item                         ``so5``         ``so_rel11``    ``so_rel11``
                             (both levels)   ``gatun_sar``   ``gatun_sar_4bank``
===========================  ==============  ==============  ==================
Commit                       eb18f9f         c7fd288         c7fd288
Flags                        ``--record``    ``--release``   ``--release``
Lock                         pass            pass            pass
Record                       not applicable  17 of 17 pass   17 of 17 pass
Checks passed                28 each         29              29
Own checks                   7 of 7 each     7 of 7          7 of 7
Sign-off time                148, 153 min    84 min          92 min
===========================  ==============  ==============  ==================

The sign-off times of ``so5`` are the three-bank rerun with
``check-release`` (148 min 14 s) and the derivative's last item
(``routing`` at 9,166 s); ``so_rel11`` ran the same checks in less time,
for reasons this record does not trace.


Release 1.2 run
===============

``so_rel12`` signed off both levels of the repaired RTL on commit 58c7a9f,
each on a fresh clone beside the lock folder with ``build/`` linked to a
new empty folder and three sign-off jobs. ``gatun_sar`` ran
``make level-signoff DESIGN=gatun_sar SIGNOFF_FLAGS=--release`` and
``make check-release`` from 02:00:42 (83 min 41 s with its rebuild and own
checks). ``gatun_sar_4bank`` ran ``make level-signoff
DESIGN=gatun_sar_4bank SIGNOFF_FLAGS=--record`` from 02:15:42 beside it
(104 min 30 s), because the command refuses ``--record`` together with
``--release`` and the derivative's recorded figures were those of release
1.1. The machine had a swap file of 48 GB, of which up to 29 GB was in use
while both ran. The earlier attempts of the same night are in
``function_repairs.rst``.

The verdicts and the lines that decide a release read::

   SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   7 passed, 0 failed
   release DEF: PASS, equal to the release
   SIGNOFF PASS gatun_sar_4bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   7 passed, 0 failed

The three-bank record compares with the figures of ``rec12``, recorded on
the layout before the repair of the scan-enable tree, and all 17 lie
within their tolerance. The final DEFs are 7a03d75a... (``gatun_sar``) and
8f5823ad... (``gatun_sar_4bank``).

===================================  ==================  ==================
Figure                               ``gatun_sar``       ``gatun_sar_4bank``
===================================  ==================  ==================
Setup at SS, TT, FF (ps)             +51.7, +176.7,      +54.7, +196.6,
                                     +244.9              +251.6
Hold at FF and SS (ps)               +9.1, +15.7         +7.7, +18.3
Shift setup at SS (ps)               +742                +719
Static drop VDD, VSS                 1.18%, 1.05%        1.18%, 1.05%
Worst slew (ns, limit 0.32)          0.300               0.245
Power on the workload (mW)           108.2               121.1
Sign-off clock skew, unjudged (ps)   28.3                27.7
Own clock tree check SS, FF (ps)     22.1, 24.9          23.6, 23.7
Mean insertion at SS (ps)            278.3               308.6
Lines, branches                      99.8%, 99.4%        99.8%, 99.4%
Mutants, all and control             29 of 30, 18 of 20  26 of 30, 15 of 20
Synthesized cells, registers         75,551, 15,606      85,132, 17,171
DRC, router markers                  0, 0                0, 0
===================================  ==================  ==================

``make views check-views`` then ran on each clone. ``gatun_sar`` wrote
and read back its views in 48 s and failed one rule: ``scan_in[14]`` has
a hold arc of -40.4 ps at SS and -15.7 ps at TT (medians 155.2, 127.6 and
110.5 ps at SS, TT and FF). ``gatun_sar_4bank`` failed the same rule for
``scan_in[13]`` at SS (-7.2 ps; medians 181.1, 149.7 and 132.4 ps), in 56 s.


Release 1.3 run
===============

``so_rel13`` signed off both levels of the repaired slot sweep on commit
2250ffa, each on a fresh clone beside the lock folder with ``build/``
linked to a new empty folder and three sign-off jobs.
``gatun_sar`` ran ``make level-signoff DESIGN=gatun_sar
SIGNOFF_FLAGS=--release`` and ``make check-release`` from 07:18:10 (77 min
56 s with its rebuild and own checks). ``gatun_sar_4bank`` ran ``make
level-signoff DESIGN=gatun_sar_4bank SIGNOFF_FLAGS=--release`` from
07:19:10 beside it (96 min 47 s). Both compare with the figures that run
``rec13`` recorded on the layouts of commit e7e8414 (records, Age restart
and held tick repairs). The machine had a swap file of 48 GB, of which up
to 35 GB was in use while both ran.

The verdicts and the lines that decide a release read::

   SIGNOFF PASS gatun_sar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   7 passed, 0 failed
   release DEF: PASS, equal to the release
   SIGNOFF PASS gatun_sar_4bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   7 passed, 0 failed

The rebuilt final DEFs equal those of ``lay13``: 29c32fbf... (``gatun_sar``)
and d3017e69... (``gatun_sar_4bank``).

===================================  ==================  ==================
Figure                               ``gatun_sar``       ``gatun_sar_4bank``
===================================  ==================  ==================
Setup at SS, TT, FF (ps)             +65.4, +190.2,      +55.6, +186.8,
                                     +255.0              +251.3
Hold at FF and SS (ps)               +4.9, +22.0         +10.1, +28.8
Shift setup at SS (ps)               +723                +751
Static drop VDD, VSS                 1.18%, 1.08%        1.18%, 1.05%
Worst slew (ns, limit 0.32)          0.293               0.287
Power on the workload (mW)           109.1               120.7
Sign-off clock skew, unjudged (ps)   24.9                28.6
Sign-off port-register skew (ps)     10.8                13.4
Own clock tree check SS, FF (ps)     24.5, 23.8          25.8, 22.3
Mean insertion at SS (ps)            263.6               284.1
Lines, branches                      99.8%, 99.6%        99.8%, 99.6%
Mutants, all and control             29 of 30, 18 of 20  26 of 30, 15 of 20
Synthesized cells, registers         76,139, 15,606      83,760, 17,171
DRC, router markers                  0, 0                0, 0
===================================  ==================  ==================

``make views check-views`` then ran on each clone and passed at both
levels, in 39 s and 41 s. No input hold arc is at or below zero (medians
167.9, 133.2 and 114.0 ps at SS, TT and FF at three banks, and 162.9,
131.9 and 113.8 ps at four). The uncovered branch of the send intake is
the saturation of a slot's age at 15, which no run reaches.
