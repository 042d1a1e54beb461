============================
Slew on the scan-enable tree
============================

.. sectnum::

Whole sign-off run so_final (commit 62d98c2) found 8 pins over the 0.32 ns
slew limit at SS in both modes, the worst at 0.394 ns::

   rebuffer304/A                           0.320000    0.393930   -0.073930 (VIOLATED)
   rebuffer7917/A                          0.320000    0.393844   -0.073844 (VIOLATED)

The flow's own limit reports and the ECO stage, which read sign-off's SS
parasitics, found none.


Cause
=====

All eight pins are on the buffer tree of ``scan_en``. Net ``net505`` drives
the inputs of six buffers, and those drive the SE pins of the send
intake's generation registers. Both modes hold ``scan_en`` by case
analysis, so the timer gives the net no slew, and repair skips it. The
placement stage built the tree with the option that takes in ports under
case analysis, on placement estimates. No later repair saw the tree, and
the flow's reports could not show it. Sign-off computes the slew of such a
net all the same.


Fix
===

Every repair from placement to the ECO runs through ``repair_all_nets``
in ``flow/config.tcl``, which uses the tool's repair of ports under case
analysis (a hook in ``tools/hooks``) and falls back to plain
``repair_design``. The tree is therefore repaired again on the clock
tree's estimates and on each round of global routes.


Figures
=======

Sign-off's electrical and slack checks on the layout of run grid1 (run q1,
``--only slack,electrical,clocks``) read::

   FAIL  electrical   13 of 14 items passed, 984 s
           fail pending/slew/*: nothing fails under the pending row gatun_sar:electrical:slew/*: remove the row
   PASS  slack        39 of 39 items passed, 986 s

The only failing item is the pending row itself, which was then removed.
The clocks check of q1 was stopped after 70 minutes to make room for the
whole sign-off run, so q1 gives no clocks figure.
