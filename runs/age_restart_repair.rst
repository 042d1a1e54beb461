=====================================
Age restart and held tick repairs
=====================================

.. sectnum::

Release 1.2 could probe a send less than one whole tick after its last ACK
or NACK, or after its intake, while the slot sweep's walk was held by a
probe request. Two causes were found and repaired in ``sar_send_intake``.
Each has a case in the sweep run that fails on the RTL of release 1.2
(commit 79f5fa1 on main) and passes on the repaired RTL. The repair
changes the RTL, so both levels were laid out again and released as 1.3.


Age restart during a held walk
==============================

A tick starts a walk over the 512 slots, and the walk stops while its
probe request waits for the retransmit unit. Each slot keeps an epoch bit,
and a walk steps only slots whose bit differs from its own. An inbound ACK
or NACK cleared the slot's age but left the bit, which only an allocation
set, so a held walk that had not yet reached the slot stepped the age just
cleared. The epoch is now set to the next walk's epoch on a restart too.

The new case of the sweep run sets PROBE = 2 and SWEEP = 1,841. Send A
(slot 0), send B (slot 1, at its window edge) and send C (slot 2) hear
nothing from the far end. About 40 cycles before one of A's probe ticks,
three NACKs for B with full hole masks are offered and pd_ready is held
low until 400 cycles after the tick, so A's probe request holds the walk
at slot 0. A cumulative ACK for C 60 cycles after the tick restarts C's
age. On release 1.2, seeds 1 and 2::

   BENCH FAIL send 22 (slot 2) probed 1785 cycles after its last ACK/NACK or descriptor, 2 intervals of 1841 cycles need at least 1841

On the repaired RTL A's probe leaves 502 cycles after it was due, and C is
probed 3,625 cycles after the ACK, at the second tick after it.


Tick held by a walk
===================

A tick that comes while a walk is still running waits for it, but the
interval counter ran on from the tick itself. The next tick then came less
than one interval after the start of the walk that waited, and a send
taken between the held tick and that walk's start was stepped by both.
The counter now stays at zero while a tick waits for a walk, so a whole
interval lies between the starts of two walks.

This was found while the case above was written. The existing case for an
allocation after a tick writes SWEEP = 1,499 while the interval is 256 and
walks run back to back, so a tick of the old interval could wait for its
walk while send A was taken. On release 1.2 the sweep run failed there on
seeds 3 to 7 of 3 to 8, for example seed 3::

   BENCH FAIL send 17 (slot 0) probed 1240 cycles after its last ACK/NACK or descriptor, 2 intervals of 1499 cycles need at least 1499

Seeds 1 and 2, which sign-off runs, passed. The same happens in steady
operation whenever a walk is held for longer than the interval less 513
cycles. A new case sets SWEEP = 1,200 and holds pd_ready low for 1,000
cycles from one of A's probe ticks, so the walk is still held at the next
tick, and takes send D between that tick and the walk's end. With only the
epoch repair D was probed 1,103 cycles after its intake (bound 1,200).
With both repairs it is probed 1,519 cycles after it.

Both probe cases now wait one whole interval after writing SWEEP before
they take sends, and check that A's probe left after the event that the
walk was held across. The allocation case also holds pd_ready low from its
80 NACKs until send C is taken, because on the dispatch of release 1.2 the
NACKs were done before the tick and the walk was no longer held there. In
that case A's probe now leaves 168 cycles after it was due and C is taken
62 cycles after it.

With the stall, seed 11 failed the scoreboard's sweep NACK delay check::

   BENCH FAIL sweep NACK 0 cycles after the last new packet of its context, a pass takes 1280: kind 2 slot 1 offset 192 mask ffffffff path 16 generation bit 0

The NACK was the third entry of a context visit whose first entry left two
cycles earlier, and B's packet 128 landed in the cycle of the third entry.
The read of the visit came before that packet. The check was first given a
slack of 32 cycles before the NACK, which has no ground in the
specification. Commit ba17376 replaced it by eight cycles before each
entry, the limit within which the receive stages take a header to its first
entry (specification, Receive stages): a packet that lands later than that
may be unseen by the read. In run ``sweep14`` (the simulator on the bench
of that commit) the sweep run passes seeds 1 to 48 at both levels and the
other eleven runs seeds 1 to 4, except seed 3 of ``workload`` at three
banks, the known receive-rate limit. With no slack at all, seeds 11 and 30
at three banks and 3, 10 and 27 at four fail, each with a packet landing in
the cycle of the entry. A mutant of the bank that keeps the sweep mark when a
new bit is set fails the sweep run at this check on seeds 1 to 4, 8, 50, 36
and 10 cycles after the last new packet. With the 32-cycle slack it failed
at 32, 50, 36 and 34 cycles. Run ``func14`` then passed the sign-off's
bench, coverage and mutant checks on that commit at both levels, with the
figures of ``func13``.


Synthesis of the repair
=======================

The first form of the epoch write kept the two-way choice of release 1.2
(the next walk's epoch on allocation or restart, else the walk's own on a
step) and synthesized to 78,214 cells at three banks, against 75,551 for
release 1.2. Its layout (run ``lay13a``) filled 57.5% of the L, and the
floorplan check failed its bar of 57%. A walk steps a slot only while it runs, when the
two epochs are equal, so every write now takes the next walk's epoch with
one enable per slot. The function is unchanged, and synthesis gives 76,153
cells at three banks and 83,776 at four.


Clock trees of the new layouts
==============================

The layouts of commit 3abd286 (run ``lay13b``) met timing but failed the
clock tree check at both levels:

===================  =============================  =============================
Level                Clock tree check at SS, FF     Ends of the spread at SS
===================  =============================  =============================
``gatun_sar``        34.1 ps, 25.7 ps               segmenter ``g_moving`` gates
                                                    at 250.5 to 256.6 ps,
                                                    ``g_context[6]`` and ``[7]``
                                                    gates at 281.6 to 284.6 ps
``gatun_sar_4bank``  30.1 ps, 25.9 ps               ``result_context`` leaves of
                                                    banks 1 and 3 at 299.5 to
                                                    301.3 ps
===================  =============================  =============================

At three banks the flow still used the settings of release 1.0, with gate
copies only beyond 60 um and no split at SRAMs. The trim after routing
resized 13 buffers and left 34.2 ps of late spread, because the ends are
whole gated branches of 8 to 9 leaves. A trial with the derivative's
settings (gate copies beyond 45 um, split at SRAMs, 12 registers a leaf
cluster), run ``ck12``, gave 28.4 ps before the trim and 24.5 ps in the
check at SS after it, with setup +54.5 ps and hold +5.4 ps in the flow.
These settings are now the flow's defaults at both levels.

At four banks the trim narrowed the spread from 35.1 to 29.3 ps, but
routing the six changed nets again took it back to 32.6 ps. The trim is
now repeated on the new extraction, up to three passes, while the spread
stays above its target of 27 ps, and a pass stops its rounds once the
target is met.

Run ``lay13`` (commit e7e8414) then gave the figures below, with no router
marker at either level. The final DEF of ``gatun_sar`` is 29c32fbf...,
release 1.3, and that of the derivative d3017e69....

==================================  ==================  ==================
Figure (flow, own checks)           ``gatun_sar``       ``gatun_sar_4bank``
==================================  ==================  ==================
Late spread before and after trim   28.4 to 24.3 ps     35.1 to 28.2 ps
                                    (1 pass)            (2 passes)
Clock tree check at SS, FF          24.5, 23.8 ps       25.8, 22.3 ps
Setup at SS, hold at FF (flow)      +54.5, +5.4 ps      +42.2, +10.1 ps
Utilization placed, routed          54.4%, 56.7%        53.1%, 55.6%
Own checks                          7 of 7              7 of 7
Views check                         PASS                PASS
==================================  ==================  ==================

The views check (``make views check-views``) passes at both levels on
these layouts. On release 1.2 it failed one input hold arc of a scan input
at each level. Now no input hold arc is at or below zero, with medians of
167.9, 133.2 and 114.0 ps at SS, TT and FF at three banks and 162.9, 131.9
and 113.8 ps at four.

Sign-off
========

Run ``func13`` ran the sign-off command's bench, coverage and mutant
checks on commit 3abd286 at both levels and passed (the draws are listed
in the mutant record, Release 1.3 draws). Run ``rec13`` recorded the main
figures of both layouts with ``--record``, because the three-bank wire
length moved 3.5%, outside the record's 2%. The release runs ``so_rel13``
then passed at both levels with the release bars (Whole sign-off runs,
Release 1.3 run).
