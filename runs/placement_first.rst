================
First placement
================

.. sectnum::

The first placement of the real RTL put Gatun-SAR at three banks on the L
outline with W = 320 um. It ran with LVT cells at SS, scan flops, 44 clock
gates, derates of 5 % (10 % on macros), 30 ps of uncertainty and ideal
clocks.


Cause
=====

Timing-driven global placement at a density of 0.60 left the path picker's
eligibility flops short. Repair started at WNS -160.7 ps and TNS
-34,910 ps over 291 endpoints. The scan enable also needed its own tree,
which ``repair_design`` built as 390 leaf nets of at most 64 SE pins.


Fix
===

``repair_timing -setup`` took the worst slack to +40.4 ps. Legalization and
``improve_placement`` then left +33.3 ps with TNS 0. Repair put inverters
on some scan paths (chain 9 has 847 inversions for 793 flops), so the
chain file for the shift simulation is rewritten from the placed netlist
(``scan_chains_placed.txt``).


Figures
=======

The table compares the first placement with its rerun on the RTL of 00:40.

=================================  ===================  ===================
Figure                             First placement      Rerun, RTL of 00:40
=================================  ===================  ===================
WNS before repair (ps)             -160.7               -110.9
TNS before repair (ps)             -34,910              -24,510
endpoints before repair            291                  428
WNS after repair (ps)              +40.4                +56.3
worst slack, legalized (ps)        +33.3                +59.6
utilization of the L               49.1 %               53.5 %
cell area (um2)                    9,384                11,176
macro area (um2)                   10,721               10,721
scan flops per core chain          792 to 793           950
=================================  ===================  ===================

At 52 % the outline would be near W = 311 um for the first placement and
W = 324 um for the rerun, before the clock tree and hold buffers add more.
The straps take 7.8 % of the M6 tracks (limit 15 %) and 13.3 % of M7
(limit 25 %). Chain 15 on fabric_clk holds 93 flops in both runs.

The worst setup paths of the first placement, grouped by unit, were as
follows.

=================================================  ==========  ======
Path                                               Slack (ps)  Paths
=================================================  ==========  ======
bank internal (op_packet to result_context)        +33.3       66
ack_in_queue to segmenter (base_slot)              +33.4       8
ahb_registers path_enable to path table read       +35.6       19
bank to ack_out_queue ao_data                      +39.8       37
send_intake internal (offered_inner)               +56.8       355
core_rst_n to ao_valid / ai_ready                  +49.9 /     not
                                                   +60.9       recorded
=================================================  ==========  ======

In the rerun the worst units were tx_output to path_picker t2_refill
(+59.5 ps), bank internal (+62.0 ps), ack_in_queue to segmenter
(+70.0 ps), send_intake internal (+70.2 ps) and loss_inference to the
rx_steering FIFO (+81.8 ps). The placed slack report of ``build/gatun_sar``
reads::

   worst slack max 33.28


Open points
===========

All figures are with ideal clocks, so hold was not measured at this stage.
The utilization is above the 52 % target in the rerun and the outline was
not changed. The backend notes give 49.2 % of the L for the placed
database of 23:21, against 49.1 % in the flow notes, and the difference
was not traced.
