==============
Early sign-off
==============

.. sectnum::

Sign-off of Gatun-SAR runs from ``signoff/gatun_sar.toml``. Before the
block was routed, the checks that can judge a netlist or a placed DEF were
run early, and the rows of ``signoff/pending`` list every check still
waiting for a layout or a passing bench.


Netlist and placement
=====================

The first full run (``sdc/so_full``, 2026-12-19) found no synthesized
netlist and no final DEF, so every layout check stayed OPEN. The early runs
on the synthesized netlist and the placed DEF then passed lock, sdc,
constrained and exceptions with ideal clocks and no parasitics, and the
placed run passed placement as well (eb51939). The size check counted
60,303 logic cells and failed only on its own pending row.

The table gives the early runs.

=======================  =============  ========  ================  =========
Run                      Input          Verdict   Timed endpoints   Time (s)
=======================  =============  ========  ================  =========
``sdc/early_synth``      synth.v        PARTIAL   27,486            146
``sdc/early_placed``     placed.def     PARTIAL   51,490            308
``sdc/so_size``          not recorded   FAIL      \-                30
=======================  =============  ========  ================  =========

Both early runs counted 24 exceptions covering 4,782 endpoints. The log of
the placed run ends::

   PASS  sdc          23 of 23 items passed, 308 s
   figures: timed_endpoints=51490 exceptions=24 excepted_endpoints=4782 max_delays_ns=1
   SIGNOFF PARTIAL gatun_sar (not signed off): 5 passed; ...

The crossings check of the same period is recorded in
``crossings_reset_bypass.rst``.


Routed timing
=============

``backend/so_timing`` ran slack and electrical on ``build/gatun_sar`` of
00:34, the back-end variant's netlist, in 584 s. Every timing item passed
in func and shift at SS, TT and FF. Both checks read FAIL only because the
pending rows ``gatun_sar:slack`` and ``gatun_sar:electrical`` have nothing
left under them.

The table compares the sign-off figures with the flow's own on the same
layout.

==================================  ============  ============
Figure                              Flow          Sign-off
==================================  ============  ============
setup at SS (ps)                    +24.2         +11.9
hold at FF (ps)                     +10.5         +10.1
output hold at FF (ps)              not recorded  +55.0
recovery at SS (ps)                 not recorded  +932
worst slew (ns, limit 0.32)         not recorded  0.26
worst load (fF, limit 23.0)         not recorded  11.4
==================================  ============  ============

The worst setup path runs from ao_ready to u_ack_out_queue.ao_data[41]/D,
the worst hold from u_tx_output.spare_fields[74] to [98]/SI, and the worst
slew is on the scan enable tree at u_send_intake.walk_slot[0]/SE. Sign-off
reads setup 12 ps worse than the flow. Paths through the SRAMs are
estimates, because their timing views are typical only.


Layout
======

``so_layout_early`` ran drc, lvs, routing, antenna, grid, placement and
macros with ``--only`` on the first routed database of the early tree
(``wt_early``). When this record was written the run had not finished and
had written no ``report.json``, so its figures are not recorded. Its log
showed antenna, placement, grid, lvs and macros failing only on their
pending rows::

   FAIL  lvs          7 of 8 items passed, 334 s
           fail pending/*: nothing fails under the pending row gatun_sar:lvs: remove the row
   FAIL  macros       19 of 20 items passed, 1160 s

The kit has no antenna rules and no LVS deck, so LVS traced the GDS's
metal and vias to the cell pins without extracting devices, and the four
SRAM types were taken as black boxes.


Open points
===========

The DRC and routing results of ``so_layout_early`` are not recorded, so
the 416 router markers (``route_first.rst``) have not been compared with
the sign-off deck. The pending rows that no longer hold a failure
(placement, grid, lvs, antenna, macros, slack, electrical, size) still have
to be removed before those checks can pass.
