=================
Clock tree skew
=================

.. sectnum::

The specification of Gatun-SAR allows 30 ps of skew over all core_clk
registers, keeps port registers within 30 ps of the mean arrival and limits
the insertion delay at the slow corner to 20 % over the plan of 300 ps.
The SRAM clock pins hang on the register tree, each behind its own buffer
at a source net chosen by timing.


Cause
=====

The clock tree check (``scripts/check_clock_tree.py`` on the final DEF and
SPEF of ``build/gatun_sar_backend``, commit 7abe13a) measured 45.8 ps of
skew at SS and 42.1 ps at FF. The tree builder had counted 28.2 ps and
warned that routing may add 18.9 ps. The latest sinks sit behind the bank
and output clock gates. Port registers were within 21.2 ps of the mean and
the insertion was within its limit, so only the all-register skew failed.


Trials
======

Three trials with ``-max_skew`` were run.

* Run8 (tree only, ``-max_skew`` 12) cut the tree's skew to 18.2 ps with
  19.7 ps of routing reserve, but latency rose to 357 to 376 ps, beyond
  the plan's 300 ps + 20 %. It was not taken.
* Run9 repaired the routed tree of the variant with ``-max_skew`` 20.
  Round 1 took hold from 10.5 to 5.7 ps and setup from 24.2 to 10.7 ps and
  was undone. It was not taken.
* Run10 (run4's placement, leaf clusters of 16 sinks within 25 um,
  ``-max_skew`` 20) gave a tree of 306.2 to 328.9 ps with 22.6 ps of skew
  and 19.0 ps of routing reserve. It finished at setup +43.2 ps at SS and
  hold +8.2 ps at FF with the same 416 markers. This setting was taken.


Figures
=======

The table compares run7 and run10 on the same placement, from the clock
tree check, in ps.

=======  ========  ========  ===============  ========
Run      Skew SS   Skew FF   Port offset SS   Mean SS
=======  ========  ========  ===============  ========
run7     71.6      45.0      44.5             317.9
run10    55.7      44.0      23.6             323.7
=======  ========  ========  ===============  ========

The check report of the variant reads::

   corner clock       registers  ports   min ps  mean ps   max ps    skew  port off  insert max
   slow   core_clk        11897   3292    282.8    305.2    328.6    45.8      21.2         360
   fast   core_clk        11897   3292    171.8    192.0    213.9    42.1      17.2           -
   check_clock_tree: FAIL

The fabric_clk tree had 5.0 ps of skew at SS, and the 14 macro clock pins
of core_clk arrived between 269.9 and 348.4 ps (outside the skew figure).


Trials on the grid of 2026-12-20
================================

Run grid3 (commit 02cb59b) builds the tree with ``-max_skew`` 20 as run10
did. The tree builder counted 18.9 ps of skew and warned that routing may
add 22.0 ps, and the routed tree read 41.1 ps of skew at SS and 29.7 ps at
FF, with port registers within 19.6 ps of the mean and a mean insertion of
371.7 ps, over the 360 ps limit.

Run grid_ndr gave every tree level above the registers the double-width
rule (``-apply_ndr full``), to take the routing reserve down. The tree
came out the same before routing, but the routed skew rose to 55.5 ps at
SS and 41.1 ps at FF, and the insertion was 369.9 ps. It was not taken.

Clock arrivals on grid3, grouped by the net that drives each leaf, show
where the skew sits. The ungated tree (8,324 registers) spans 33 ps by
itself, and the gated branches have means from 385 to 406 ps (with the
SDC's 5 % derate), so both the tree's own spread and the balance of the
gated branches add to the figure.

============  ========  ========  ===============  ========
Run           Skew SS   Skew FF   Port offset SS   Mean SS
============  ========  ========  ===============  ========
grid1         62.2      44.4      25.2             366.4
grid2         65.0      41.7      29.7             359.5
grid3         41.1      29.7      19.6             371.7
grid_ndr      55.5      41.1      22.5             369.9
============  ========  ========  ===============  ========


Structure trials of 2026-12-20
==============================

The arrival table by leaf net and clock gate (``report_clock_leaves``, now
written at the tree and after global route) showed on the baseline rebuild
of ed70f49 that the gated branches were not late as a group. Their late
arrivals at SS, SPEF of the final layout, lay between 361.8 and 380.6 ps
against 374.1 ps for the free tree. The spread sat inside the transmit
output's gated branches, whose registers stretched from x = 41 to 299 um
under one gate (``u_gate_t3``: 362 to 395 ps), and in the free tree itself
(360 to 391 ps). The builder's own tree was 8 to 10 buffers deep, with
pairs of buffers at one spot that only padded delay, and started from a
clock pin at x = 10 um on the north edge, 120 um from the registers'
centroid at (130, 67) um.

Three changes went in for that structure:

* the ``core_clk`` pin moved to x = 130 um on the north edge of the west
  leg, over the register centroid, so the trunk runs straight down;
* each clock gate moves to the centroid of its registers, and a gate whose
  registers spread over more than 60 um is copied for each k-means cluster
  of them (23 to 30 copies, mostly of the transmit output's gates);
* the tree is built on estimates that follow the extraction rules. With
  them the estimate at the tree tracked the routed arrival of each leaf
  net to a standard deviation of 3.8 ps, against 11.0 ps without.

Two further trials were taken back. A step that moved each gate's clock
input to another net of the free tree, chosen by timing at the tree,
spread the branches further (run ``ck5``, killed after the tree, and
``ck6``, 54.9 ps), because the moved gates loaded their new nets. The
router's own ``repair_clock_tree`` on the routed layout of ``ck4`` undid
every round (its skew figure rose from 50.0 to 56.8 ps).

The table gives the clock tree check after routing, in ps. All runs use
the same flow apart from the change named.

=========  ===========================================  =======  =======  =========  =======  ======
Run        Change                                       Skew SS  Skew FF  Port off.  Mean SS  Setup
=========  ===========================================  =======  =======  =========  =======  ======
baseline   ed70f49 as frozen                            41.1     29.7     19.6       371.7    +50.3
ck1        clock pin at x = 130 um                      44.8     42.3     16.1       329.8    +50.7
ck2        ck1, gates at centroids with copies          47.7     41.3     20.5       298.7    +33.2
ck3        ck2, estimates from the extraction rules     28.1     21.0     14.1       314.4    +59.2
ck3b       ck3 without copies                           38.2     33.7     17.1       285.9    +59.2
ck4        ck3 on the guarded RTL (d720eb1)             31.6     19.3     13.5       305.4    +53.7
ck6        ck4, gate inputs moved by timing, markers    54.9     33.8     27.2       287.7    +51.2
ck7        ck4 with the marker fixes (3d28bc0)          60.3     31.4     24.8       285.6    +49.4
ck8        ck7 with ``-max_skew`` 0 (986f313)           55.8     36.7     12.8       286.4    +63.6
ck9        ck8, one SRAM buffer per net within 60 um    19.1     17.4     7.8        273.4    +58.7
=========  ===========================================  =======  =======  =========  =======  ======

The mean insertion at SS fell from 371.7 ps to 286 to 314 ps in every run
with the new pin and the gate copies, inside the 360 ps limit. The skew
did not settle: ck3 passed at 28.1 ps, but the same settings gave 31.6 ps
on the guarded RTL and 60.3 ps once the pin and macro fixes for the
router's markers had moved the placement slightly. In ck7 and ck8 the 5th
to 95th percentile of the arrivals spans only 20 ps. The maximum is set by
one subtree under the north trunk (14 leaf nets, about 200 registers)
that arrives about 30 ps after the rest. Its path has two stages of about
60 ps each (``clkbuf_3_0__f`` and ``clkbuf_5_14_0``, fanout 7 each, which
run north and back south), so the builder's balance did not hold there
after routing.

With a skew limit of 20 ps the builder reported that it kept 36 ps back
for skew spent on data paths, and the repairs after the tree may change
such a tree. A limit of zero asks for none and the repairs keep the tree,
so ck8's settings were taken.

The late subtree of ck8 hung on the inner net ``clknet_3_0__f_core_clk``,
which also fed three SRAM clock buffers at (30.0, 45.9), (48.4, 45.9) and
(51.9, 161.2) um, up to 120 um from its driver at (126.6, 116.6) um. The
SRAM step had picked that net for each SRAM's own arrival alone, within a
reach of 250 um, and the added wire made every other load of the net
late. The report lines of the net in ck8 read::

   drv    clkbuf_3_0__f_core_clk    BUFx12_ASAP7_75t_L  ( 126.6, 116.6)
   load   clkbuf_leaf_10_core_clk   BUFx12_ASAP7_75t_L  ( 122.4,  94.2)
   load   clkbuf_5_14_0_core_clk    BUFx12_ASAP7_75t_L  ( 109.7, 150.4)
   load   clkbuf_macro_416984       BUFx4_ASAP7_75t_L   ( 161.2,  83.7)
   load   clkbuf_macro_816988       BUFx12_ASAP7_75t_L  (  30.0,  45.9)
   load   clkbuf_macro_916989       BUFx12_ASAP7_75t_L  (  48.4,  45.9)
   load   clkbuf_macro_1216992      BUFx8_ASAP7_75t_L   (  51.9, 161.2)

Each tree net now takes at most one SRAM buffer, from within 60 um of its
driver. Run ck9 then passed the clock tree check with 19.1 ps of skew at
SS and a mean insertion of 273.4 ps. The SRAM clock pins arrive 232.0 to
295.7 ps at SS, so some lie further from their target lead than before,
and hold repair at their inputs covers that. The same step may also have
caused the spread of the earlier runs, which was not traced run by run.


Open points
===========

The clean-checkout run of the final commit gives the figures in the
README. In that run each of the 14 SRAM buffers found its own tree net in
reach. The SRAM step used to fall back to the SRAM's net from before the
tree where no net was in reach. It now stops the flow there, and the
four-bank derivative hit that stop at once (next section). The SRAM clock
pins miss their 20 ps lead by 5 to 48 ps at the tree, and hold repair at
their inputs covers it. The skew of the earlier runs (ck1 to ck8) was not
traced to the SRAM step one by one.


Both levels
===========

The four-bank derivative is the first layout that the final tree settings
meet without being tuned to it. The clock tree check on the final DEF and
SPEF of each level gives the figures below, in ps.

==============================  ====================  ======================
Figure                          ``gatun_sar``         ``gatun_sar_4bank``
                                (``so_release``)      (``gds4_e``)
==============================  ====================  ======================
Registers on core_clk           14,259                15,824
SRAMs (clock pins)              14 (20)               16 (22)
Skew at SS (limit 30)           19.1                  46.2
Skew at FF (limit 30)           17.4                  43.9
Mean insertion at SS (360)      273.4                 302.7
Range at SS                     263.9 to 282.9        292.1 to 338.3
Port registers from the mean    7.8                   20.2
SRAM buffers sharing a net      0                     1
==============================  ====================  ======================

The settings do not carry over. At SS, 11,506 register pins of the
derivative lie within 292 and 315 ps, which alone would be 23 ps of skew,
and 113 lie above 320 ps. Of those, 93 are registers of bank 1. The
latest, ``u_core.g_bank[1].u_bank.current[36]`` at (202, 82) um, hangs
below a copy of bank 1's data clock gate at (176, 76) um, three buffer
levels and the gate below a leaf net of the main tree::

   clknet_leaf_9__017348__copy1  loads 7   driver BUFx8   (gated subtree)
   clknet_0__017348__copy1       loads 13  driver BUFx24
   _017348__copy1                loads 1   driver ICGx2   u_data_gate.u_cell_copy1
   clknet_leaf_10_core_clk       loads 6   driver BUFx12
   clknet_2_3__f_core_clk        loads 6   driver BUFx12
   clknet_1_0_0_core_clk         loads 5   driver BUFx24


Cause of the late branch
------------------------

The 126 registers of that gate copy lie on both sides of bank 3's bitmap
column (60 west of it, 33 east within its height). Before routing, the
tree builder's estimate put all 13 leaves of the copy's subtree within
3 ps of each other (337.2 to 340.2 ps with the late derate). The global
route took the subtree's trunk from its BUFx24 at (174, 78) um south to
y = 54 um, east under the column's top and north again to the leaves at
x = 204 um, round the crowded M6 and M7 tracks of the inner corner. After
global route the five eastern leaves read 407 ps against 376 to 393 ps for
the others, and on the final layout 362 ps against 342 to 350 ps. The
branch is late because its wires cross an SRAM where the upper layers are
full, not because of its spread: at three banks, 28 gate clusters also
have three or more registers on each side of an SRAM, away from a
crowded corner, and the skew is 19.1 ps.


Settings for the derivative
---------------------------

The flow gained one rule, a split of every gate cluster with at least 16
registers on each side of an SRAM within its height, and two settings that
were fixed before, the spread above which a gate is copied and the size of
the leaf clusters. The trials ran from the same placed design (the
derivative's ``placed.def`` is byte-identical in all of them) through
routing and GDS, each with only the settings in the table changed. Figures
are from the clock tree check on the final DEF and SPEF, in ps; setup at
SS and hold at FF from the flow's final report.

==========  =====  =====  =====  =======  =======  =======  =======  =======
Trial       Split  Gate   Leaf   Skew SS  Skew FF  Mean SS  Setup    Hold FF
                   span   size
==========  =====  =====  =====  =======  =======  =======  =======  =======
gds4_e      no     60     16     46.2     43.9     302.7    +50.4    +9.2
s40         no     40     16     43.2     38.5     280.6    +55.4    +10.1
ms          yes    60     16     33.0     28.0     283.4    +36.7    +10.4
mss40       yes    40     16     34.4     31.8     301.0    +40.2    +10.4
msz12       yes    60     12     31.9     26.8     287.0    +47.0    +7.1
mss50       yes    50     16     31.0     28.0     278.7    +56.2    +10.1
mss50z12    yes    50     12     30.6     25.9     313.9    +34.8    +10.2
s50z10      yes    50     10     37.1     34.9     277.4    +51.8    +7.4
s45z12      yes    45     12     29.5     22.7     287.2    +43.2    +10.2
==========  =====  =====  =====  =======  =======  =======  =======  =======

The split took the late branch away (33.0 ps, down from 46.2 ps); a smaller
gate span alone did not (43.2 ps, with one register of bank 0 at 335 ps
behind a single-register leaf). The rest of the skew at ``ms`` is spread
over many leaves (1st to 99th percentile 27.7 ps, ten leaves within 3 ps
of the latest), and smaller leaf clusters narrowed that body: at
``msz12`` the 1st to 99th percentile is 18 ps, and one leaf of 18
registers of bank 2's result gate, 70 um from its subtree root, stands
8 ps above the rest. ``s45z12`` is the only trial under 30 ps at both
corners, with 0.5 ps to spare at SS; its settings are the derivative's.

Three more trials stopped or changed nothing. Leaf clusters of 25 um
shrunk to 20 um (``msc20``) and leaf clusters of 14 registers with a 50 um
gate span (``s50z14``) stopped at the SRAM clock step: the tree nets moved
and send table 0 found no free tree net within 60 um. A length limit on
every clock net at global route left the routes unchanged, and the layout
tool's own repair of a routed tree, tried twice on the routed databases of
``gds4_e`` and ``msz12``, kept none of its rounds, because it counts the
SRAM clock pins, held 20 ps early on purpose, into the skew it evens out.

The three settings are set for the derivative only (the Makefile's
per-level block) and keep their defaults at three banks, so the released
layout is unchanged: the three-bank rebuild after the change gave the
release DEF again (``check-release``).


A new placement of the derivative (2026-12-21)
==============================================

The derivative's settings met 30 ps by 0.5 ps on one placed design. They
were tried on a second one: the scan chains restitched in horizontal
bands (see the run record of the derivative, section Views), which
changes only the scan connections, and through detailed placement every
later step. The trials ran in a scratch checkout of commit eb18f9f with
the changes named in the table, and none of them is on main. Figures are
from the tree builder's own count before routing, the flow's
leaf report after global route (late arrivals with the derate), the clock
tree check on the final DEF and SPEF, and the flow's final timing, in ps.

===========  ======  ========  =======  =======  =======  =======  ======  ======  =======
Trial        Scan    Buffer    Builder  Global   Skew SS  Skew FF  Mean    Setup   Hold FF
             chains  distance  skew     route                      SS      SS
===========  ======  ========  =======  =======  =======  =======  ======  ======  =======
``pb``       slices  none      25.9     39.9     29.5     22.7     287.2   +43.2   +10.2
``bands``    bands   none      31.3     58.4     43.9     38.6     286.5   +5.1    +10.2
``dbb60``    bands   60 um     30.4     49.1     \-       \-       \-      \-      \-
``dbb90``    bands   90 um     19.3     41.9     29.6     19.6     327.0   +45.5   +10.1
``s90``      slices  90 um     25.6     44.2     34.5     28.7     323.4   +48.9   +10.1
===========  ======  ========  =======  =======  =======  =======  ======  ======  =======

``pb`` is the layout of the current main (commit fca2b07 and later).
With bands and the same settings the skew rose to 43.9 ps: the registers
east of x = 210 um, under the notch, came 20 ps later than those in the
west (35 um tile means of 290 to 305 ps against 276 to 284 ps at SS), and the
flow's setup slack fell to +5.1 ps. Timing the same paths before and after
global route showed where the gap arises. The root's net to its south-east
branch (BUFx24 at (128.8, 84.0) um to BUFx12 at (225.2, 43.2) um, 137 um)
took 21 ps in the builder's estimate and 42 ps on its global route, and
the branch's buffer 8 ps more for the larger load, while the net to the
west branch, 60 um long, took 8 ps against 10 ps. The builder's estimate
of a long trunk falls short, and the error grows with the trunk's length.

A limit on the distance between tree cells (``-distance_between_buffers``)
buffers those trunks. At 90 um the builder's own skew fell from 31.3 to
19.3 ps and the routed tree passed with 29.6 ps at SS: the tile means
lie within 322 and 341 ps (322 to 331 ps in the west, 328 to 341 ps in
the east), at 40 ps more insertion. On the placement of main
(``s90``) the same setting gave 34.5 ps: two copies of gated clusters
now stand 10 ps early (309.5 to 311.3 ps, 50 registers of one copy) and
one 10 ps late (341.5 to 344.0 ps), while the body lies within 311.7 and
336.1 ps (1st to 99th percentile).

Two trials (``gb1``, ``gb2``) of a balance after global route, which timed
the tree on its global routes and put delay buffers (BUFx4, about 25 ps
each) at the inputs of early subtrees from the root down, made the skew
worse: 174.8 and 76.5 ps at global route against 58.4 ps before. Each
round of buffers moved the routes of the tree above them, so the next
round met other arrivals, and the latest branch set every target. They
were dropped.

Four trials of a trim on the routed database of ``s90`` (scratch scripts,
not in the flow) followed. The first three put a BUFx2 at the input of the
highest tree cell whose registers all came more than 24 ps before the
latest arrival and would still come before it with an estimated delay,
then legalised the new cells alone, routed the touched nets again and
extracted. Figures are the spread of late arrivals with the derate in the
flow's timing (37.0 ps before, against 34.5 ps of skew in the clock tree
check).

==========  ======  ========  ======  ===================================
Trial       Rounds  Delay     Cells   Spread after each round
                    estimate
==========  ======  ========  ======  ===================================
``trim1``   1       20 ps     119     41.2 (clock tree check 36.8 ps at
                                      SS, 24.6 ps at FF)
``trim3``   3       20 ps     443     41.2, 34.8, 35.3
``trim32``  2       32 ps     58      36.5, 39.5
``size3``   3       sizes     79      41.7, 41.6, 34.2
==========  ======  ========  ======  ===================================

``size3`` inserted nothing: each round it moved the driver of every leaf
within 3 ps of the latest arrival one size up and of every leaf within
3 ps of the earliest one size down (buffers from BUFx2 to BUFx24, gates
from ICGx1 to ICGx5), legalised and routed the touched nets again. Its
first round took the earliest arrival from 331.3 to 324.7 ps.

The trim does not converge. The body of ``s90``'s tree spans 24.4 ps from
the 1st to the 99th percentile, so a window of 24 ps asks for a tenth of
the leaves to move, not a few copies. Each buffer at a cell's input makes
the router redo the net above it, which moves the cell's siblings by a
few ps, and the inserted delay ran above the estimate, so the latest
arrival rose round by round (368.3 to 379.6 ps in ``trim3``).

The derivative's tree therefore lands between 29.5 and 44 ps with the
placement: the builder leaves 19 to 31 ps of its own and routing adds about
20 ps, which the builder foresees in its warning but does not balance. No
setting tried gives margin on both placements, and a trim after routing
did not converge. The body of the tree itself has to come out narrower.
Split by branch (a register's branch is the clock gate above it, or the
free tree), the routed trees compare as follows at SS, in ps:

============================  =================  =============================
Layout                        Free tree, 1st to  Gated branches: count, range
                              99th percentile    of their mean arrivals
============================  =================  =============================
``gatun_sar``, release 1.0    267.2 to 280.0     65, 264.1 to 280.0
``pb`` (main)                 272.3 to 298.5     108, 272.4 to 300.2
``s90``                       313.9 to 332.2     108, 309.9 to 342.3
``dbb90``                     318.2 to 337.4     108, 319.6 to 341.7
============================  =================  =============================

At three banks the free tree spans 12.8 ps and the gated branches' means
16 ps. In the derivative both are wider: the free tree by the long trunks
(26.2 ps on ``pb``, 18 to 19 ps with trunks buffered every 90 um), the
gated branches by where the builder hangs each gate and how deep the
gate's own subtree is (22 to 32 ps). On ``s90``, timed in the flow with
the routed parasitics, the 108 gates (all ICGx2) take their clock at 236.7
to 310.4 ps, their subtrees are one to four levels deep (84 of three),
the delay from a gate's input to its registers' mean runs from 30 to
128 ps, and the branch means land from 331.8 to 365.2 ps. Balancing the
gated branches one by one, by the size of each gate and of its subtree's
first buffer, is the next step to try.
The layout of main (``pb``) passes with 0.5 ps to spare at SS.


Trims on the routed layout of main (2026-12-21)
===============================================

Three more trials ran on the routed database of the derivative as main
builds it: a rebuild in a scratch checkout of commit c7fd288 (the flow of
eb18f9f), whose final DEF equals that of ``pb`` byte for byte
(b6550c2c...) and whose clock tree check gives 29.5 ps at SS and 22.7 ps
at FF again. Each trial opened the final database, extracted, changed the
tree, legalised the changed cells alone, routed their nets again, filled
and extracted. The scripts stayed in the scratch checkout and are not in
the flow. Figures are the flow's spread of late arrivals with the derate
(31.8 ps before) and the clock tree check on the trial's DEF and SPEF, in
ps.

=========  ===============================  ========  ========  =======  =======  =======
Trial      Change                           Spread    Spread    Skew SS  Skew FF  Hold FF
                                            timed in  after
                                            place     routing
=========  ===============================  ========  ========  =======  =======  =======
``rct1``   the router's own tree repair,    31.8      31.8      29.5     22.7     +10.2
           3 rounds (limit given as 0.025,
           in the unit of ps in effect 0)
``trimA``  sizes of the topmost tree cells  30.9      31.5      29.7     22.0     +5.6
           whose registers all lie within
           3 ps of an end, 3 rounds, 111
           cells
``trimB``  as ``trimA`` for every such      30.6      34.0      33.2     21.4     +7.0
           cell, 4 ps, 166 cells
=========  ===============================  ========  ========  =======  =======  =======

``rct1`` changed nothing: the repair counts the SRAM clock pins in the
skew it judges (168.9 ps, since those pins are led early on purpose), so
both its rounds raised that figure and were undone.

``trimA`` and ``trimB`` tried, for each cell, every buffer size (BUFx2 to
BUFx24, the f-types included) or gate size (ICGx1 to ICGx5) and kept the
one that moved its registers furthest inwards without widening the spread
or taking hold at any scene below +5 ps or setup below +30 ps, each timed
in place on the extracted wires. Timed in place, the late leaves moved by
up to 11 ps each (BUFx8 to BUFx12f or BUFx6f), the early leaves by 1 to
7 ps (BUFx8 to BUFx4 or BUFx2) and one gate by 9.8 ps (ICGx2 to ICGx1),
yet the spread fell only by 0.9 and 1.2 ps: the late end of the tree is a
body, not a few leaves (782 registers between 318 and 320 ps, 155 above),
and each leaf moved in lets the next one set the end. After legalisation
and routing the gain was gone (``trimA``) or reversed (``trimB``: the late
end rose 3.4 ps, the segmenter's ``g_moving[3]`` registers at 303.9 ps in
the check). Hold at FF fell by 3 to 5 ps in both.

A trim by sizes on the routed database thus gains less than routing moves
the tree again, as the trims of ``s90`` by inserted buffers did. The
extremes of the check on ``pb`` are the receive steering FIFO's
registers (271.1 ps, free tree) and the segmenter's ``g_moving[3]``
registers (300.6 ps, gated). The next step stays at the tree builder:
balancing the gated branches before routing, with the 6 ps of standard
deviation that global route leaves per branch against the extracted
arrivals (110 branches of ``pb``, while placement estimates leave 8.8 ps)
as the error a balance has to beat.

One trial of that balance followed (``s90b``): the placement of main with
90 um between tree cells, as ``s90``, and after the repairs at global
route each gated branch, latest off first, took the gate size (ICGx1 to
ICGx5) or the size of all the buffers its gate drives that brought its
mean nearest the free tree's mean (380.5 ps), timed in place on the
global routes; 91 of the 108 branches were more than 2 ps off and changed.
Timed in place the spread of late arrivals fell from 44.2 to 40.4 ps; once
the resized cells were legalised and their nets routed again it was
47.7 ps, and setup at SS fell to +9.9 ps at that stage. After detailed
routing the clock tree check gave 34.7 ps at SS and 25.9 ps at FF (``s90``:
34.5 and 28.7 ps), with setup +36.1 ps and hold +10.1 ps at FF in the
flow. A balance by sizes after global route thus meets the same limit as
the trims: the routes that the resized cells' nets take anew move the
branches above them by as much as the sizes gained. What is left to try
is a balance that the global router does not undo: before global route,
on estimates held to the global routes' error, or with the clock nets'
routes kept where their pins stay.


Layout of release 1.2 and the clock trim (2026-12-22)
=====================================================

The repaired RTL of release 1.2 (commits cbe64fa and b096bda, runs
``lay12`` of both levels) moves both placements.
At three banks the clock tree check gives 22.1 ps at SS and 24.9 ps at FF
with the settings as they were. At four banks it gave 31.1 ps at SS and
25.0 ps at FF, over the limit, but this time the ends were two small
groups apart from the body of the tree rather than a body:

=====================================================  ========  ===============
Group                                                  Sinks     Arrival at SS
=====================================================  ========  ===============
bank 1 ``result_context`` on two leaves of a gate      7         324.8 to 327.2
copy, 110 um from the copy's root buffer
the body of the tree                                   12,224    298.1 to 322.3
bank 0 operation registers on a gate copy whose root   11        296.1 to 296.3
buffer drives them with no leaf level
=====================================================  ========  ===============

The copy count of a gate is set from the 5% to 95% spread of its
registers, so the seven far registers of bank 1's result gate stay with
the copy 70 um away, and the small copy of bank 0's operation gate is
built with one level where the others have two.

The detailed route stage now ends with a clock trim (commit 551e60b).
Where the late, derated spread of register clock arrivals exceeds 27 ps
(the check's 30 ps is about 31 ps of that spread), each topmost tree
buffer whose registers all lie within 3 ps of one end tries every buffer
size of its threshold voltage, timed on the extracted wires, and keeps
the size that narrows the spread most while setup stays above 30 ps and
hold above 5 ps. Only those buffers move in legalisation and only their
nets are routed again. Unlike ``trimA`` and ``trimB``, the trim meets ends
of a few registers each, so the routes of the seven changed nets move
little against the gain.

======================================  ===========================  =============
Buffer                                  Change                       Late spread
======================================  ===========================  =============
``clkbuf_0__018597__copy2``             BUFx24 to BUFx2              32.1 to 30.8
``clkbuf_leaf_1__018593__copy1``        BUFx8 to BUFx2               30.8 to 30.3
``clkbuf_leaf_0__018593__copy1``        BUFx8 to BUFx12f             30.3 to 26.5
``clkbuf_leaf_0__018601__copy1``        BUFx8 to BUFx12              26.5 to 26.4
======================================  ===========================  =============

After the seven nets were routed again the late spread was 26.4 ps, and
the clock tree check gave 23.6 ps at SS (298.7 to 322.3 ps, mean 308.6 ps)
and 23.7 ps at FF, with setup +51.3 ps at SS and hold +8.4 ps at FF in
the flow (9.7 ps before) and no router marker. At three banks the spread
is below the target, so the stage changes nothing there: the final DEF is
the same with and without it (0140656f...).
