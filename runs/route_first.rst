===================
First routed layout
===================

.. sectnum::

The first routes of Gatun-SAR ran on an early placed database (23:11, four
banks, 16 macros, 49,397 cells at synthesis) in ``build/backend/run1`` to
``run3``. They set the hold repair, the pin-edge blockages, the fill cells
and the GDS merge, and they found the router markers that every later run
still shows.


Cause
=====

The clock tree of run1 put the SRAM clock pins on the leaf nets of the
nearest register, which was often a bank clock gate clocked 137 ps before
its flops. Hold repair then inserted 7,614 buffers (+3.3 % area) and still
left -58.8 ps on scan SI pins. Placing one clock buffer per SRAM at a
timed source net fixed this, and the stage ended at +10.7 ps setup and
+10.1 ps hold at FF with 2,963 hold buffers (+1.2 %). The tree itself is
recorded in ``clock_tree_skew.rst``.

The first detailed route left 1,781 markers. Of these, 1,340 were on M4 at
the pin edges of the four ``fakeregfile_128x64`` macros, where the router
drops V4 onto the 24 nm pins and the M4 enclosure of the via reaches the
macro's own M4 supply bars 24 nm away. Another 388 were on M5 at the notch
(``pd_*`` pins), and the rest lay between abutting macros. On extracted
wires setup fell to -38.0 ps on 53 endpoints.

In run2 the first finish filled with FILLER and FILLERxp5 only, which gave
613,326 fill instances and a 120 MB DEF. The first GDS merge lost every
signal via, because the layout viewer read relative LEF paths from the
DEF's folder and the LEF/DEF options came back as copies.


Fix
===

* An M5 blockage covers the pin edge of every macro, cut back from the M5
  straps that cross a pin edge. A blockage over the strap at x = 14.07 um,
  which lies over the ACK in queue's pins, showed as a VDD short.
* Setup and hold are repaired in one call, with SLVT loaded for repair
  (run2). No VT swap was needed.
* Fill places DECAPx10, x6, x4, x2 and x1 before the filler cells.
* The GDS merge takes absolute LEF paths and assigns the options back.

Run2 ended with 5,270 hold buffers: 2,320 before SRAM pins, 1,147 before
scan SI pins, 1,122 before D pins and 681 inside logic.


Figures
=======

The table compares the first route with the fixed runs.

=================================  ============  ============  ============
Figure                             run1          run2          run3
=================================  ============  ============  ============
setup WNS at SS, routed (ps)       -38.0         +1.6          +1.6
setup TNS at SS, routed (ps)       -697.0        0             0
hold WNS at FF (ps)                +10.0         +11.0         +11.0
edges over adjusted capacity       5             11            as run2
router markers                     1,781         422           421
fill instances                     \-            95,196        not recorded
signal vias in the GDS             \-            all           \-
=================================  ============  ============  ============

The M5 blockage trial on run1 alone cut the markers from 1,781 to 407 and
the route from 138 s to 38 s. Run2's first fill gave 613,326 instances
before the change to decap cells. After the GDS fix the top cell held
1,310,238 instances with nothing on M8, M9, V7, V8 or V9.

The routed timing report of run1 reads::

   scene        setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
   func_slow        -38.0     -697.0     53      21.5        0.0      0
   func_fast        215.0        0.0      0      10.0        0.0      0


Markers left
============

The 416 markers of run7 and of ``build/gatun_sar_backend`` come from the
floorplan and the macro views, not from the back-end scripts. Their
breakdown in run7 is given below.

==========================================================  ======
Marker                                                      Count
==========================================================  ======
M5 short and end-of-line at the ``pd_*`` pins on the notch  388
VDD straps and vias ending on the notch edge (y = 80.0)     24
send-table pair 0.04 um apart (x = 52.0)                    1
bank bitmap/context stacks (context pin 48 nm above the     3
bitmap's M4 obstruction, wide-metal spacing 72 nm)
==========================================================  ======

The notch markers read, in the final DRC report of run7::

   violation type: Lef58SpacingEndOfLine
   	srcs: net:pd_data[0] obstruction:
   	bbox = (202.2320, 80.0000) - (202.3360, 80.0000) on Layer M5

Run3 had 421 markers of the same kinds, 4 of them at the context SRAM's
lowest pin and 5 between macros 0.04 um apart (send tables at x = 52.0,
bank columns at x = 130.24). The router reports that no wire can mend the
notch markers.


Open points
===========

Run1 to run3 used a four-bank database that predates the real RTL, so
their timing is not that of the delivered block. The 416 markers are
unresolved. They need pins moved off the notch edge, the straps ended short
of it and the abutting macros spaced apart. Whether the sign-off DRC deck
flags the same shapes was not known when this record was written.
