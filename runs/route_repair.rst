======================
Repair at global route
======================

.. sectnum::

From run4 the back end worked on the real three-bank database (placed at
23:21, commit c1ddcd9, 60,871 cells, 14 macros). Run4 to run7 settled how
timing is repaired on global routes and how the pin-edge blockage is cut.


Cause
=====

In run4 the setup pass at global route reached +33 ps, but the hold pass
then resized 790 cells. Among them an AND5x1 was left driving 22.9 fF with
a 297 ps slew on u_tx_output.head_select to the path table's raddr_in[0],
and setup ended at -80.7 ps on 14 endpoints. The blockage clearance of
24 nm was also below the wide-metal spacing, which added 3 markers.

Run5 lowered the layer adjustments (M2 .45, M3 .25, M4-M5 .15, M6 0,
M7 .05). M6 took the load at the notch's inner corner, the detailed route
did not close (2,442 violations after 4 starts, more nets than tracks at
(185.8, 113.8)) and extraction refused the layout.

Run6 added a second setup pass after hold repair. Inside the incremental
session the resized nets were timed on estimates, so the pass found
nothing and setup stayed at -80.7 ps. The blockage also vanished, because
the minimum piece width took the new 0.1 um clearance, and 2,070
violations were left at the path and loss table pins.


Fix
===

* The adjustments stay at run4's values, and extraction keeps going past
  faults, which the route checks count instead.
* The blockage clearance is 0.1 um and the minimum piece width is M5's.
* Repair at global route runs in up to three rounds while setup or hold
  fails. Each round is closed by ``-end_incremental`` and timed on its own
  routes.

Run7 took three rounds and left the routed repair with nothing to do.


Figures
=======

The table gives the runs from the clock tree of run4.

==============================  ========  ========  ========  ========
Figure                          run4      run5      run6      run7
==============================  ========  ========  ========  ========
setup at global route (ps)      -80.7     -33.6     -80.7     +16.0
setup, final at SS (ps)         +16.8     \-        -8.6      +26.6
setup TNS, final (ps)           0         \-        -16.4     0
hold, final at FF (ps)          +8.1      \-        +8.3      +9.3
edges over adjusted capacity    419       174       as run4   579
router markers                  419       2,442     2,070     416
cell and macro area (um2)       21,386    \-        21,386    21,447
==============================  ========  ========  ========  ========

Every edge over the adjusted capacity in run4 and run7 still had free
tracks. Run7's global-route rounds read -80.7, -45.4 and +16.0 ps. The
round reports of run7 read::

   func_slow        -80.7     -871.7     14      20.2        0.0      0
   func_slow        -45.4     -475.4     14      26.0        0.0      0
   func_slow         16.0        0.0      0      25.9        0.0      0

The ECO stage run on run4's final database (``run4_eco``) resized 84 cells
and added 420 hold buffers, so 1,002 nets were routed again in 22 s. Setup
went from +16.8 to +16.7 ps and hold at FF from +8.1 to +10.2 ps, with the
419 markers unchanged.


Open points
===========

Run5's congestion at the notch's inner corner was not studied beyond going
back to run4's adjustments. The run4_eco stage used the flow's own
extraction, and its result was not checked by sign-off.
