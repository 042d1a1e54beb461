=============================
Reset bypass in the crossings
=============================

.. sectnum::

Each reset of Gatun-SAR is released through a two-flop synchronizer
(``sar_reset_sync``). In scan mode the raw reset pin bypasses the
synchronizer so that the tester controls reset directly. In functional
mode the raw pin must reach nothing but the synchronizer flops.


Cause
=====

The sign-off crossings check on the placed DEF (``sdc/probe_crossings``,
before ea255c5) failed the entry ``reset/core_rst_n``. The crossing table
lists 2,226 rows under that entry, 2,222 from core_rst_n and 4 from
fabric_rst_n, out of 2,303 crossings in all. The raw reset reached clock
gate enables and reset flops in functional mode.

The bypass was written as a mux, ``reset = ~(scan_mode ? rst_n :
released)``. Synthesis mapped it to an AOI222 with a third product,
``rst_n & ~released``, the consensus term of the mux. Through that term the
raw pin drives the reset tree whatever the value of scan_mode. Writing the
mux as a sum of products, or with a named bypass signal, gave the same
AOI222 in the trial netlists under ``build/sdc/mux/``.


Fix
===

The bypass is an instantiated ``OAI22x1_ASAP7_75t_L`` that synthesis keeps
as written (ea255c5). It implements the mux exactly and has no consensus
term. A simulation model of the cell was added for the testbench.


Figures
=======

The table compares the bypass before and after the fix.

=====================================  ======================  ==============
Figure                                 Mux in RTL              Kept OAI22
=====================================  ======================  ==============
cell of the bypass                     AOI222xp33              OAI22x1
consensus term                         rst_n and not released  none
rows under ``reset/core_rst_n``        2,226                   not recorded
crossings in all                       2,303                   not recorded
check result                           FAIL                    not recorded
=====================================  ======================  ==============

The crossings log of the failing run reads::

   FAIL  crossings    8 of 9 items passed, 2200 s
           pass static/core_rst_n: 0 crossings
           fail reset/core_rst_n: core_rst_n reaches g_bank[0].u_bank.g_record[0].u_entry_gate.u_cell.ENA, which is no flip-flop, ...
   figures: crossings=2303

The mapped bypass in the trial netlist ``rs_a.v`` is::

   AOI222xp33_ASAP7_75t_L _09_ (
     .Y(reset),
     .A1(scan_mode),
     .A2(rst_n),
     .B1(_03_),
     .B2(_04_),
     .C1(rst_n),
     .C2(_04_)
   );

Open points
===========

The crossings check was not run again after ea255c5, so the fix is shown
only by the trial netlist ``rs_d.v``, where the OAI22 stands alone. The
check took 2,200 s and searched the func mode only. Gray coding, pulse
widths and data stability across the AHB handshake are left to the
testbench.
