==============================
Bank loops and bank counts
==============================

.. sectnum::

The design review asks for the placed timing of every bank loop and for
legal macro placement at three and six banks (finding DR-11).


Bank loops at placement
=======================

The freeze flow (commit 62d98c2, W = 324 um, three banks) was placed with
scan flops, clock gates, 5 % derates, 10 % on the macros and 30 ps of
uncertainty at SS, with ideal clocks. The table gives each bank's worst
path into its R3 result register, from the placement report of the 100
worst endpoints (``placed_worst.tsv``).

======  =============  ===========================  ==============================
Bank    Slack (ps)     Start                        End
======  =============  ===========================  ==============================
0       +76.7          ``op_packet[0]``             ``result_context[2]``
1       +84.8          ``current[2]``               ``result_context[0]``
2       +87.3          ``current[1]``               ``result_context[3]``
======  =============  ===========================  ==============================

No path of the path picker's pick loop is among the endpoints within
100 ps of the clock, so that loop has more than 100 ps of slack at
placement. The worst placed path of the design is inside the send intake
(+68.6 ps).


Floorplans at three and six banks
=================================

``make check-banks`` synthesized the frozen RTL at NUM_BANKS 3 and 6 and
built the floorplan to the scan swap at W = 324 um. The floorplan check
passed for both: every macro legal, keep-outs of 14 um from pin edges,
channels of at least 10 um, and the bank columns inside the west leg. The
earlier runs at W = 312, 320 and 352 um are in the floorplan record.

Not run: placement and routing at six banks.
