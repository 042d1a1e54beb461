==========================
DR-11 floorplans by banks
==========================

.. sectnum::

Gatun-SAR sits on an L-shaped die, and its reassembly banks stand in a
row of macro columns along the south side. Finding DR-11 of the design
review requires every macro to abut its neighbour or keep a 10 um channel,
with the segmenter channel and the corner gap held as well. The floorplans
at three and six banks were built first on a stand-in netlist (W = 320 um)
to prove the macro placer before the real RTL existed.


Cause
=====

At three banks the first attempt passed with 14 um in every bank channel,
14 um at the segmenter and a 14 um corner gap. Six banks failed twice.

In the first attempt bank 0 stood 2.5 um from loss table 1, which is
neither abutting nor a channel. The bank columns also overlapped once the
mirrored macros were put on the routing track. In the second attempt the
send table's pin edge faced bank 0 across 9.92 um, because the mirrored
table had snapped inward.


Fix
===

The macro placer was changed in three ways:

* banks abut the south-west macros or keep 10 um from them, and any spare
  width under 10 um goes into the bank channels (10.84 um at six banks),
* mirrored (MY) macros snap with their own track offset,
* the east send table is placed first and snapped down.

A separate change moved the core polygon one row height (0.27 um) inside
the die on every side. With core equal to die the M1/M2 rails and the M7
strap ends reached 9 nm past the die edge (y = -0.009), which at the notch
would lie inside the neighbouring block. Flush macros now stand at the
row edge (y = 0.288 after the 0.048 um grid).


Figures
=======

The table gives the channels of each run in um.

=============================  =====  ==================  ======  ======
Run                            Banks  Bank channel        Corner  Result
                                                          gap
=============================  =====  ==================  ======  ======
stand-in, first attempt        3      14                  14      PASS
stand-in, first attempt        6      2.5 (bank 0)        \-      FAIL
stand-in, second attempt       6      9.92 (send table)   \-      FAIL
stand-in, third attempt        6      10.84               \-      PASS
real RTL (``gatun_sar``)       3      14                  14      PASS
real RTL, 81,177 cells         6      10.75               0       PASS
=============================  =====  ==================  ======  ======

Outlines of W = 312 um and 352 um at three banks also passed. The check
report of ``build/gatun_sar_banks6`` on the real RTL reads::

   pins           north 124, notch 194, south 196, west 324
   macros         20 placed
   straps M6      7.8 % of the track length (limit 15 %)
   straps M7      13.3 % of the track length (limit 25 %)
   floorplan check: PASS


Open points
===========

Six banks were taken only to the floorplan. No placement, timing or route
was run at six banks, and the 0 um corner gap there was not examined
further. The floorplan check reads channels from the DEF and does not
measure routability between the columns.
