===========================
Synthesis at 4 and 3 banks
===========================

.. sectnum::

The number of reassembly banks sets most of the cell count of Gatun-SAR,
because each bank carries its own context and bitmap macros, FIFO and
record queue. The unit sizes were first set against the plan's 44,400
cells, and commit c1ddcd9 compares them with a planned 50,000. These runs
measured the block at four and three banks and set three as the default.


Cause
=====

Before the top level was committed, each unit was synthesized alone (LVT,
SS, 1000 ps, registers kept). The sum came to about 67,100 cells at four
banks and 61,100 at three, well above the plan. The send intake alone took
15,369 cells and each bank 6,007.


Decision
========

Synthesis of the real RTL at the same settings gave 66,941 cells (13,111
flops, 16 macros) at four banks and 60,871 cells (11,978 flops, 14 macros)
at three. Three banks come nearest the planned 50,000, so the package
default became three and the bench takes the bank count from the package
(c1ddcd9). Four banks met timing at synthesis by only 3 ps.

The by-unit counts first used kept module borders. With every border kept,
the crossing exceptions of ``func.sdc`` matched nothing in synthesis,
because the kept borders name paths with ``/``. The layout build is
therefore flat, and counting by unit became its own goal (``synth-units``).


Figures
=======

The table gives the counts of each run. The rerun of 00:40 followed the
growth of the send intake and the RX steering.

=======================  =============  =============  =============  ===============
Run                      4 banks        3 banks        Flops (3)      Send intake (3)
=======================  =============  =============  =============  ===============
units alone              about 67,100   about 61,100   not recorded   15,369
real RTL (c1ddcd9)       66,941         60,871         11,978         15,366
``synth-units``, 00:40   77,922         70,248         14,356         20,737
=======================  =============  =============  =============  ===============

The per-unit split of the real RTL at three banks (kept borders) was as
follows.

==================  ========  ==================  ========
Unit                Cells     Unit                Cells
==================  ========  ==================  ========
send_intake         15,366    rx_steering         2,519
path_picker         6,497     ack_in_queue        2,033
bank 0 / 1 / 2      5,992 /   ack_out_queue       1,477
                    5,758 /
                    5,734
segmenter           3,962     retransmit          1,436
ahb_registers       3,638     loss_inference      443
tx_output           3,545     ack_generator       102
top glue            2,357     clock_reset         12
==================  ========  ==================  ========

The cell count report of ``build/gatun_sar_banks4`` from the 00:40 rerun
begins::

   unit                cells    flops macros
   (top)                2143        0      0
   g_bank[0].u_bank     6085     1136      2
   ...
   u_send_intake       20631     3943      2
   total               77922    15921     16


Open points
===========

Three banks exceed the planned 50,000 cells by about 11,000 at c1ddcd9
and by about 20,000 on the RTL of 00:40. The sign-off size check
(``sdc/so_size``) counted 60,303 logic cells against its limit of 150,000
and failed only on its own pending row. Timing of the four-bank netlist
beyond synthesis was never run.
