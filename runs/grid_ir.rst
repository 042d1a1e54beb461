=====================================
Static drop at the register files
=====================================

.. sectnum::

Whole sign-off run so_final (commit 62d98c2) measured a static drop of
5.11 % on VSS and 2.96 % on VDD against the limit of 3 %. The worst node
was the ACK/NACK out queue at the east end of the south-east leg. The runs
below (grid1 to grid3, 2026-12-20) found the cause and changed the grid.


Cause
=====

Sign-off puts each macro's current on one node at its centre. The drop by
macro, from its voltage files, read::

   VSS  u_ack_out_queue ... u_macro            35.8 mV  (319.5, 27.9)
   VSS  u_loss_inference.g_table[1] ... u_macro 21.8 mV
   VSS  u_path_picker.g_table[1] ... u_macro    18.6 mV
   VDD  u_ack_in_queue ... u_macro              20.7 mV
   VSS  g_bank[0] ... u_context ... u_macro      5.4 mV

Only the six register files came near the limit, although the 256x128
SRAMs draw less current per bar. A register file takes its supply through
M4 bars 0.096 um wide, and the core's M5 straps (a pair every 5.4 um) left
up to 2.7 um of bar between the centre and the next strap of the same net.
The out queue, flush with the east edge, also had no VSS strap on M7 over
it: the last one stood at x = 313.3 um, 2 um west of the macro.

The macro powers in that run were 5.5 mW for each register file and
2.9 mW for each single-port SRAM from their Liberty views, plus the
specification's 1.2, 1.8 and 2.5 mW that sign-off adds on top, 81.2 mW in
all against the 25.1 mW that the specification asks for. The grid was
sized for sign-off's figure all the same.


Trials
======

Each variant rebuilt the grid on a routed database and ran the layout
tool's own drop analysis, fed at the M7 pins, with sign-off's instance
powers of so_final and the kit's layer resistances. The analysis reads
more drop than sign-off on VDD, and about the same on VSS.

========================================================  ========  ========
Grid variant                                              VDD %     VSS %
========================================================  ========  ========
frozen grid (database of 62d98c2)                         6.35      5.34
M7 pitch 8.64 um alone                                    6.49      4.81
M5 0.12 um every 1.08 um over the register files          2.87      2.98
the same, 0.216 um wide, and M6 straps 0.576 um wide      1.54      1.61
register-file M5 0.216 um, M6 0.576 um, M7 8.64 um        1.34      1.55
========================================================  ========  ========

Run grid1 built the fourth row. On its routed database the out queue
still read 3.01 % on VSS, because the macro's node sat east of the last
VSS strap once the placement had changed. A pitch of 8.64 um keeps every
point within 4.3 um of a strap of each net. Run grid2 added it.

Runs grid1 and grid2 had a routed clock skew of 62 and 65 ps (own clock
tree check), against 40 ps at the frozen grid. The wide M6 straps were
the change that the two runs shared (they may take horizontal tracks that
the clock tree uses on M4 to M7, which was not traced), so run grid3 went
back to 0.288 um on M6. It reads 1.83 % on VDD and 1.56 % on VSS, and its
skew came back to 41 ps.


Fix
===

* A macro grid over the register files adds M5 straps 0.216 um wide at a
  1.08 um pitch, joined to their M4 bars and to the core's M6 straps.
* The M7 pair pitch is 8.64 um. Straps take 16.3 % of the M7 tracks and
  7.7 % of the M6 tracks (limits 25 % and 15 %, own strap check on
  grid3).
* The M6 straps stay at 0.288 um.


Figures
=======

=======================  ========  ========  ========  ========
Figure                   frozen    grid1     grid2     grid3
=======================  ========  ========  ========  ========
drop estimate, VDD (%)   6.35      1.31      1.48      1.83
drop estimate, VSS (%)   5.34      3.01      1.29      1.56
setup at SS (ps)         +59.5     +56.5     +43.7     +50.3
hold at FF (ps)          +8.3      +8.5      +9.6      +7.1
clock skew at SS (ps)    39.9      62.2      65.0      41.1
M7 strap share (%)       12.2      12.2      16.3      16.3
M6 strap share (%)       7.8       12.4      12.5      7.7
=======================  ========  ========  ========  ========

The drop estimates are the layout tool's, with so_final's instance powers,
on each run's own database (the frozen column on the database of
62d98c2). Whole sign-off run so_grid3 on the layout of grid3 (commit
02cb59b) measured, with its own powers of that layout::

   VDD  Worstcase IR drop: 8.27e-03 V   Percentage drop  : 1.18 %
   VSS  Worstcase IR drop: 7.37e-03 V   Percentage drop  : 1.05 %

against 2.96 % and 5.11 % in so_final.
