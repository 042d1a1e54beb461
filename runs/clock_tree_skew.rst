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


Open points
===========

Four settings of the tree have missed the 30 ps over all registers
(``-max_skew`` 12, routed repair, the clustering of run10 and the full
double-width rule). The row stays in ``signoff/pending`` with grid3's
figure. The mean insertion at SS also lies 12 ps over its limit on grid3.


Run10 brings the port registers within the 30 ps that the sign-off clock
check allows, which run7 did not. The specification's 30 ps over all
registers is still missed, since the 5th to 95th percentile of the SS
latencies spans 306 to 345 ps. Run10's tree was not run through sign-off,
and the specification figure has not been changed.
