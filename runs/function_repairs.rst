====================================================
Dispatch, slot age, reset view and token repairs
====================================================

.. sectnum::

Four defects of function were found in the RTL of both levels after
release 1.1, together with the sign-off crossing entry that hid the third.
Each was repaired at its cause, and each has a bench case that fails on
the RTL of release 1.1 (commit c7fd288) and passes on the repaired RTL.
The repairs change the RTL, so both levels were laid out again and signed
off as release 1.2 (signoff_full.rst, section Release 1.2 run).


NACK dispatch
=============

The retransmit unit took a NACK or probe only when idle and walked each
through the send-table read, the wait for its data, a prepare step and the
expansion before it took the next. The in queue pops its head only when the
NACK register is free, so it dispatched one single-hole NACK every seven
cycles, and ACKs behind NACKs waited as long.

The unit now takes one request per cycle into a two-entry buffer, reads
the send table once per cycle with up to four entries read ahead, and
expands the head entry one retransmit per cycle. A probe is taken only
when the unit holds no other request, so it never waits behind NACKs after
its slot's age was decided. The first version took probes like NACKs, and
the total_loss run then saw a probe leave 2 cycles after a NACK of its
slot had been transferred (the probe had waited behind a NACK expansion).

The window run's case gives a send at its window edge 48 single-hole
NACKs on consecutive cycles and then a cumulative ACK behind four NACKs.

============================================  ==============  ==========
Figure (window run, seed 1)                   Release 1.1     Repaired
============================================  ==============  ==========
retransmits within 64 cycles of the first     7 of 48         48 of 48
NACK
last retransmit after the first NACK          345 cycles      61 cycles
first new packet after the ACK behind four    29 cycles       14 cycles
NACKs (bound 20)
============================================  ==============  ==========

The ACK figure of release 1.1 was seen with the first check switched off,
since that check ends the run. On release 1.1 the run ends with::

   BENCH FAIL NACK dispatch: 7 of 48 retransmits left within 64 cycles of the first NACK, the last 345 cycles after it

The bound of 64 cycles leaves 3 cycles over the repaired unit, so one more
stage in the unit would fail it.


Slot age after a held walk
==========================

A tick starts a walk over the 512 slots, and the walk stops while its probe
request waits for the retransmit unit. The allocation of a slot clears its
age, but a walk that had not yet reached the slot still stepped it, so a
send accepted after a tick took that tick's step. Under a NACK flood the
walk is held for hundreds of cycles, so such a send was probed less than
one tick after its intake.

Each slot now keeps the epoch bit of its allocation or of the last walk
that passed it (512 flip-flops in the intake), and a walk steps only slots
whose bit differs from its own.

The sweep run's case sets PROBE = 2 and SWEEP = 1,499, holds a walk with 80
NACKs for another send 150 cycles before a probe tick, and accepts send C
60 cycles after that tick. The scoreboard's probe check then requires C's
first probe one whole tick after its descriptor. On release 1.1::

   BENCH FAIL send 19 (slot 2) probed 1445 cycles after its last ACK/NACK or descriptor, 2 intervals of 1499 cycles need at least 1499

On the repaired RTL C is probed 2,941 cycles after its intake. With the
repaired dispatch the 80 NACKs are done about 50 cycles before the tick,
so on the repaired RTL the case no longer holds the walk when C is
accepted, and the epoch bit is exercised only by the random runs. A
version with the flood 10 cycles before the tick failed on the repaired
RTL for the flooded send itself, because the probe check measures from
the ``ai_`` transfer of a NACK rather than from its dispatch. Both are listed
as weaknesses of the bench.


Far views of the resets
=======================

``sar_clock_reset`` gives each domain a view of the other's reset through
a reset synchronizer that the far pin clears asynchronously. The AHB slave
used that view as data in the next state of its state, request, response
and read data, and the register bank used the fabric's view in the same
way. When core_rst_n falls just before a fabric_clk edge, each flop of the
slave decides alone whether it sees the reset. The state can go to
ERROR_FIRST while the request flop keeps 1, and since only WAIT_ACK
cleared the request, it stayed high through IDLE. After the reset the core
re-arms only once it has seen the request low, so the next access never
completed.

Each far view now passes a two-flop synchronizer of the far clock, and the
slave drives its request only while an access waits for its acknowledge.
The unit bench ``tb_sar_reset_crossing`` (run in CI by
``tools/run_unit_benches.sh``, three seeds) checks that both far views
change only on an edge of their own clock, and models the split edge by
forcing the slave's request to 1 after the first edge at which the slave
sees the core reset, at five offsets of the pin before the edge. On
release 1.1::

   ERROR: tb/unit/tb_sar_reset_crossing.sv:143: core_reset of u_slave went to 1 at 91.354 ns, 2.490 ns after a fabric_clk edge
   ERROR: tb/unit/tb_sar_reset_crossing.sv:269: ID read after a core reset split 10 ps before the edge: no completion in 100 fabric cycles (hreadyout 0, request 1)

The repaired RTL passes all three seeds. The fabric direction is covered
only by the edge check, because the fabric reset clears the bank's
handshake on every edge it is held. The older unit benches of the reset
synchronizers and the register file were brought to the new far-view
timing (far view from the second edge after the pin falls to the fourth
after it rises).


Refill with token_max 0
=======================

A refill with token_max 0 wrote tokens 0 but left an eligibility flop that
was already set, so the next pick took the path and T3 saturated its
tokens at 0. A refill that leaves a path without tokens now clears the
flop, like a strip. A refill merged into a T3 write already left the path
not re-armed.

The strip run's case holds four packets of path 20 behind pd_ready, writes
TOKENS to 0 and lets a refill walk pass before pd_ready rises. The
scoreboard allows at most four packets out once a walk with token_max 0 is
over. On release 1.1::

   BENCH FAIL path 20 used with no tokens left: send 3 packet 24 is packet 5 to leave 613 cycles after token_max was set to 0, past the refill walk of 528 cycles, with at most 4 held

On the repaired RTL exactly the four held packets leave.


Crossing entry of the reset pins
================================

The sign-off configuration gave core_rst_n and fabric_rst_n one entry of
scheme reset in the func mode, with no destination, and its reason spoke
of the release through two-flop synchronizers. It also covered the far
views that the slave read as data. The entry now names the four reset
synchronizers as its destinations, which is what its reason is true of.

A first version also gave the two far-view synchronizers an entry of
scheme synchroniser from the reset pins. The crossings check of the first
release run of gatun_sar failed it, and that run was stopped::

   fail synchroniser/core_rst_n: core_rst_n, fabric_rst_n, u_clock_reset.u_core_reset_at_fabric_sync.first_stage, u_clock_reset.u_fabric_reset_at_core_sync.first_stage: matches no crossing that an earlier entry has not taken

The check's crossing table holds ten rows from the two pins, each to a
flip-flop of the four reset synchronizers, and the narrowed reset entry
takes all of them. The check takes the output of a reset synchronizer as
a signal of the synchronizer's own clock, so the path from a pin through
an asynchronous clear to the next flip-flop is no crossing to it, and the
far-view synchronizers need no entry. That path, and the use of a far
view as data, are covered by the unit bench above, not by the check.


Bench model of an opened context
================================

With the repaired RTL a probe in the window run's M4 case took path 1
instead of path 0. The model opened the context without taking the
header's path as its last arrival path, as the specification's Bank update
rule 1 does, and kept the path of the context's earlier use. The sweep
NACK that followed carried path 1 and matched no context in the model::

   BENCH FAIL sweep NACK matches no context in progress: kind 2 slot 0 offset 0 mask ffffffff path 1 generation bit 0

The model now sets the last arrival path and cycle when a header opens a
context.


Function checks before the release runs
=======================================

Run ``func12`` ran the sign-off command's bench, coverage and mutant
checks at both levels on the repaired RTL before the release runs (``-j
4``, then ``-j 2``). At three banks all passed (mutants 29 of 30 and 18 of
20, lines 99.8%, branches 99.4%). At four banks the mutant check failed
the bar of 85%::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

One survivor was ``u_core_reset_at_fabric.released is never reset``, with
which the fabric side sees the core reset one edge late. The core_reset
run now judges every AHB access taken from the third fabric_clk edge after
core_rst_n falls until it rises, which must end with the two-cycle ERROR
and change no register (interface, AHB-Lite slave, Resets), and it makes
seven such accesses in a reset of its own. With that check the mutant
check passed at four banks, 26 of 30 and 15 of 20. A survivor of the
three-bank draw, the far view of the fabric reset stuck at 0, is caught by
the unit benches of the reset crossings and of the reset synchronizers,
which the mutant check does not run. The window run also checks that the
sweep NACKs of one context visit carry rising offsets (specification,
Context sweep), for the survivor that forgets block 0 of a record once a
later block is sent. The sign-off's own build of that mutant was not run
again with this check.


First release attempts of gatun_sar
===================================

The first release run of ``gatun_sar`` (clone of 77dd301) failed the
crossings entry described above and was stopped. The second (clone of
29e1eeb) passed lock, size, structure, placement, design, grid, LVS,
equivalence and crossings, and 25 minutes in the kernel's out-of-memory
killer ended the sign-off process, which held 29.4 GB while two mutant
proofs held 9.5 and 7.5 GB of the machine's 47 GB. A swap file of 48 GB
was then added.

The third (clone of 1cc3e29) failed the electrical check, and was stopped
once the cause was found::

   fail slew/func/SS: 27 pins over; worst g_bank[0].u_bank.op_packet[0]$_DFF_P_/SE 0.5024 ns (at most 0.32), g_bank[0].u_bank.op_packet[4]$_DFF_P_/SE 0.4936 ns (at most 0.32)

An INVx1 of the ``scan_en`` tree drove eleven scan enables over 152 um of
wire. Both modes hold ``scan_en`` and ``scan_mode`` by case analysis, so
the timer gives their trees no slew and the routed repair never saw the
net (the same cause as run records, Slew on the scan-enable tree, found
then on placement estimates). With the hold lifted in the flow's own
timer the pin read 521 ps at SS. The detailed route stage now lifts the
hold in both modes for one design repair on the extracted wires and puts
it back (commit a93c73c). At three banks it inserted 8 buffers in 4 nets,
and no slew or capacitance violation is left with the hold lifted; at four
banks it found nothing to repair. The three-bank final DEF became
7a03d75a..., the derivative's stayed 8f5823ad.... That run also passed
slack, corners, bench and coverage before it was stopped.
