======================================
Gatun-SAR Protocol and Pipeline Models
======================================

1 Models
========

The ACK/NACK, retransmit and window rules of Gatun-SAR are model-checked in
Murphi with Rumur before the RTL of the units that implement them. Two models
are kept in ``protocol/``. ``message.m`` holds the message protocol between a
sending and a receiving end joined by two paths. ``pipeline.m`` holds the
reassembly bank pipeline and the loss inference read-modify-write, cycle by
cycle. ``make model`` runs both through ``make -C protocol``. The build folder
is ``/var/cache/gatun_build/protocol``. Rumur output is compiled with
``gcc -O2 -mcx16`` and run on two threads.

A Python reference model (``model/gatun_sar_model.py``) gives segmentation,
path pick order within a group, the bank update with its ACK/NACK entries in
order, the sweep and loss inference. ``python3 model/gatun_sar_model.py
--self-test`` runs its own short check, and ``tests/test_model.py`` (pytest)
checks it on hand-written cases. It applies the send-slot generation of
section 5.1 at both ends: the bank update rules with the generation step,
and a small sender that drops an ACK/NACK of another generation. Pipeline
timing, slot ages and the cumulative ACK's effect on the segmenter are not
modelled.

2 Message model
===============

2.1 Contents
------------

The sender holds send slots, a segmenter window per active send, retransmit
requests and probes, and one stripped flag per path. The network holds data
packets that can be lost and delivered in any order. ACK/NACK messages travel
on a lossless channel in order. The receiver holds the contexts with their
bitmap, window base, count, last packet, sender slot, last arrival path and
sweep mark, and it runs loss inference and the context sweep.

Path sequence numbers are not stored as numbers. Each packet in flight keeps
its order among the packets of its path that are newer than the last in-order
arrival, and a flag for a lost sequence number just before it. This gives
exactly the gap, in-order and late outcomes of the 32-bit compare and keeps
the state finite.

The sizes of the two runs are given in the following table.

+--------------------------+----------------+-----------------+
| Size                     | message_reuse  | message_window  |
+==========================+================+=================+
| Send slots               | 2              | 2               |
+--------------------------+----------------+-----------------+
| Contexts                 | 2              | 2               |
+--------------------------+----------------+-----------------+
| Paths                    | 2              | 2               |
+--------------------------+----------------+-----------------+
| Messages in the run      | 2              | 1               |
+--------------------------+----------------+-----------------+
| Message length (packets) | 1 or 2         | 1 or 2          |
+--------------------------+----------------+-----------------+
| Window (packets)         | 2              | 1               |
+--------------------------+----------------+-----------------+
| Hole mask bits           | 1              | 1               |
+--------------------------+----------------+-----------------+
| NACK entries per event   | 1              | 1               |
+--------------------------+----------------+-----------------+
| Data packets in flight   | 2              | 2               |
+--------------------------+----------------+-----------------+
| ACK/NACK in flight       | 2              | 2               |
+--------------------------+----------------+-----------------+

``message_reuse`` reuses a slot and a context for a second message.
``message_window`` stalls a send on its window so that a lost packet can only
be recovered through a probe and the context sweep.

2.2 Properties
--------------

The properties checked are listed in the following table.

+----------------------------------------------+-----------------------------------------------+
| Property                                     | Form                                          |
+==============================================+===============================================+
| A slot is freed only when its message is     | Assertion at the final ACK                    |
| complete at the receiver                     |                                               |
+----------------------------------------------+-----------------------------------------------+
| A context bit is set only by a packet of the | Assertion at the bit set                      |
| message that owns the context                |                                               |
+----------------------------------------------+-----------------------------------------------+
| A message owns at most one slot and one open | Invariants                                    |
| context                                      |                                               |
+----------------------------------------------+-----------------------------------------------+
| The send window never passes the prefix that | Invariant on the acknowledged base            |
| the receiver holds for that message          |                                               |
+----------------------------------------------+-----------------------------------------------+
| Every message completes and frees its slot   | Rumur ``liveness`` (from every state a state  |
| while the network can still deliver          | with all messages complete is reachable)      |
+----------------------------------------------+-----------------------------------------------+
| A message that a state does not expect       | ``error`` statements (see below)              |
+----------------------------------------------+-----------------------------------------------+

The unexpected messages are: a cumulative ACK past the last packet of the
send, a final ACK naming another last packet, a sweep NACK with no hole, a
packet two generations ahead of its context, and a packet of a newer message
while its context is still open.

2.3 Abstractions
----------------

Timers are not counted. A probe can leave at any time while the send waits on
the far end (no new packet allowed by the window, no retransmit owed and no
packet of its own in the network). The sweep visits any active context at any
time. Token refill is held back until every path of the group is stripped, so
strips and refills are not ordered against each other. Retransmit requests of
one slot are kept as a set, so two NACKs of one hole give one retransmit.

2.4 Run time and states
-----------------------

The runs on two threads give the following figures.

+----------------+-----------+-----------+
| Run            | States    | Time (s)  |
+================+===========+===========+
| message_reuse  | 5,254,358 | 173       |
+----------------+-----------+-----------+
| message_window | 73,345    | 2         |
+----------------+-----------+-----------+

The first configuration (4 contexts of window 4, masks of 2, messages of up to
5 packets, three messages) passed 41 million states in ten minutes without an
end and was cut down to the sizes above.

3 Pipeline model
================

3.1 Contents
------------

The bank part holds two rows of one bank, each a 4-bit circular bitmap and a
context word (window base, count, sweep mark) for a message of 5 packets. An
edge reads the single port for a packet or a sweep, registers the macro data
(R2), updates with the same-row bypass from the last result (R3), and writes
back three edges after the read (R4). A write-back takes the port on its edge.
The sweep takes an idle read and can be made overdue, which holds packets
until it has read. Any packet index can arrive at either row on any edge, so
back-to-back packets to one row, duplicates and window drops are all covered.

The loss part holds two paths with 2-bit sequence numbers, the two-port loss
table (old data when a read meets a write of the same address), the R0 input
register and R1. Headers arrive on any edge on any path. The bank and loss
parts share no state and are checked as two runs.

3.2 Properties
--------------

Every R3 result is compared with the row rule applied in read order, so a lost
bit, a wrong count or a wrong base is caught on the cycle it is made. The
following invariants hold on the macro contents:

* the received count equals the window base plus the bits set,
* the bit at the window base is clear,
* the macro equals the row rule whenever the pipeline is empty.

Loss inference asserts that every header compares against the expected
sequence that arrival order gives.

3.3 Run time and states
-----------------------

The runs on two threads give the following figures.

+----------------+-----------+-----------+
| Run            | States    | Time (s)  |
+================+===========+===========+
| pipeline_bank  | 789,462   | 9         |
+----------------+-----------+-----------+
| pipeline_loss  | 1,296     | 0         |
+----------------+-----------+-----------+

4 Findings
==========

4.1 Summary
-----------

Each counterexample below is a case that the testbench must also run.
``make -C protocol findings`` reruns the rules as first written for M1, P1
and P2, expects each to fail and keeps its trace. M2 and M3 came from
intermediate versions of the fix and are kept here as traces only.

+----+-----------------------------------------------+-----------+---------------------------------+
| Id | Finding                                       | Severity  | Fix                             |
+====+===============================================+===========+=================================+
| M1 | Final ACK for a reused slot frees the new     | high      | Context bound to send slot,     |
|    | message before it is received                 |           | slot generation                 |
+----+-----------------------------------------------+-----------+---------------------------------+
| M2 | A one-bit generation aliases on a done        | high      | Context bound to send slot      |
|    | context two messages old                      |           |                                 |
+----+-----------------------------------------------+-----------+---------------------------------+
| M3 | A late probe reopens a completed message as a | high      | Two-bit generation at the       |
|    | new one                                       |           | receiver, stale packets dropped |
+----+-----------------------------------------------+-----------+---------------------------------+
| M4 | A send stalled on its window with its first   | medium    | Rule stated: probes age while   |
|    | packet lost has no context to sweep           |           | active, a dropped packet opens  |
+----+-----------------------------------------------+-----------+---------------------------------+
| P1 | Reads on consecutive edges lose a bit         | high      | One read every second edge      |
+----+-----------------------------------------------+-----------+---------------------------------+
| P2 | Loss table read meets the previous write      | high      | Forwarding (already planned)    |
+----+-----------------------------------------------+-----------+---------------------------------+

4.2 M1: final ACK for a reused slot
-----------------------------------

A one-packet message A on slot 0 and context 0 completes, and its final ACK
frees slot 0. Message B is accepted on the lowest free slot, slot 0 again,
and is sent to context 0. Its first packet finds context 0 done with slot 0,
is taken as a duplicate and is answered with the final ACK again. The sender
frees slot 0 with B never received. A probe of A that is still in the network
when B starts does the same. The trace (8 steps) is: accept A, A packet 0,
deliver, probe A, dispatch final ACK, accept B, deliver, dispatch final ACK.

The receiver cannot tell a later message of the same slot from a duplicate of
a completed one, because the RX header carries only the slot.

4.3 M2: one-bit generation
--------------------------

A generation bit per slot in the packet, the context and the ACK/NACK was
tried first. Message A (slot 0, generation 1) completes on context 0, message
B (slot 0, generation 0) on context 1, and message C (slot 0, generation 1)
is sent to context 0. Context 0 still holds slot 0, generation 1 and done, so
C is answered with a final ACK and its slot is freed. A done context keeps its
slot and generation until it is reused, so no packet lifetime bound protects
it. The fix is to bind the context to the slot, which makes every generation
of a slot pass through the same context in order.

4.4 M3: late probe reopens a completed message
----------------------------------------------

With the context bound to the slot and a one-bit generation, message A
(generation 1) completes while its probe is still in the network. Message B
(generation 0) completes on the same context. The probe of A then arrives,
finds a done context of the other generation, opens it as a new message and
completes it at once. Message C (generation 1) arrives at a done context of
its own generation and is answered with a final ACK. The fix is a two-bit
generation at the receiver: a packet one generation ahead opens the context,
one generation behind is stale and dropped, and the same generation is the
context's own.

4.5 M4: window stall with the first packet lost
-----------------------------------------------

A send issues packet 0 and stops at the window edge, and packet 0 is lost.
No context was opened, so the sweep has nothing to visit. The send completes
only because its slot age keeps running while the send is active, the probe
(its last packet) lies outside the receiver window and is dropped, and the
drop still opens the context. The sweep then NACKs packet 0. Both rules are
needed, and the model holds them.

4.6 P1: reads on consecutive edges
----------------------------------

A read may issue on any edge that no write-back takes. Packet A (row 0) is
read on edge 0, packet C (row 1) on edge 1 and packet B (row 0) on edge 2.
B reads the macro before A's write-back on edge 3, and at B's update the last
result is C's, so the bypass misses and A's bit is lost. A sweep read on the
odd edge between two packets of one row loses the bit by the same mechanism. The fix is that a
read never issues on the edge after a read, so packets and sweep reads share
one edge parity and the last result is always the one that B needs. Holding
two results for the bypass would also work, but it lengthens the one-cycle
bank loop.

4.7 P2: loss table without forwarding
-------------------------------------

Two headers on one path on consecutive edges: the second reads the table on
the edge on which the first writes, gets the old expected sequence and sees a
false gap. Forwarding from R1 to the header behind it removes the case, and
the model shows that one stage of forwarding is enough.

5 Decisions
===========

5.1 Specification changes
-------------------------

The model passes with the following rules, which change the transfer formats
and the receive rules. They are implemented in the send intake, the ACK/NACK
in queue and the reassembly bank (commit 6ba7eb0) and stated in the
Gatun-SAR specification, sections 2.4, 3, 4.3 and 5.4. The testbench checks
the generation on every packet and ACK/NACK and runs the counterexamples of
section 7 (commit 1568ea7).

+-----------------------------+------------------------------------------------------------+
| Item                        | Rule                                                       |
+=============================+============================================================+
| Slot generation             | The sender keeps a 2-bit generation per slot and steps it  |
|                             | at each allocation. The packet descriptor carries it in    |
|                             | bits 191:190 and the RX header in bits 87:86. The context  |
|                             | stores it in two of its spare bits.                        |
+-----------------------------+------------------------------------------------------------+
| ACK/NACK generation         | Every ACK/NACK carries the low generation bit in bit 63.   |
|                             | The sender drops one whose bit differs from the slot's     |
|                             | own, and a lossy NACK dropped this way strips nothing.     |
+-----------------------------+------------------------------------------------------------+
| Context binding             | Each context index belongs to one sending peer and one     |
|                             | send slot at a time. Software assigns the context indices. |
+-----------------------------+------------------------------------------------------------+
| Done context                | Same generation: duplicate, final ACK again. One ahead:    |
|                             | open. Two or three ahead: stale, dropped.                  |
+-----------------------------+------------------------------------------------------------+
| Active context              | Same generation: update. One ahead: dropped as an error of |
|                             | the sender. Two or three ahead: stale, dropped.            |
+-----------------------------+------------------------------------------------------------+
| Packet lifetime             | Nothing of generation g of a slot is still in the network  |
|                             | or the ACK/NACK path when generation g+2 of that slot      |
|                             | starts.                                                    |
+-----------------------------+------------------------------------------------------------+
| Bank read schedule          | A read (packet or sweep) never issues on the edge after a  |
|                             | read or on a write-back edge.                              |
+-----------------------------+------------------------------------------------------------+

Under the binding and lifetime rules no header reaches a context two
generations ahead, or one ahead of an active context, and the model treats
either as an error (section 2.2). The RTL drops both as the table gives.

The packet lifetime rule is an assumption on the network. The RTL keeps
lowest-numbered slot allocation, with which a slot can be reused after one
round trip, so the bound is two round trips. Round-robin allocation would
stretch it to 512 allocations.

5.2 Other decisions
-------------------

The points below were decided for the models and the reference model. The
specification now states each of them (sections 4.4 and 5.4), and the RTL
follows them.

* A packet dropped at the window edge keeps the context that it opened (M4).
* A header with the gap flag that the context does not take (another slot,
  stale or done) still sends one NACK with lossy path and an empty mask, with
  slot, path and generation bit from the header, as an out-of-range context
  does.
* The gap NACK after a window drop covers the holes from the base up to the
  window, in blocks from the base.
* Slot ages run while a send is still active.

6 Left out
==========

The models leave out the following:

* More than one sending peer. Context ownership across peers rests on the
  binding rule of section 5.1 and is not checked.
* Windows larger than 2 packets, masks wider than 1 bit and more than one
  NACK entry per event in the message model. The block split is checked only
  by the reference model tests.
* Timer values (sweep interval, probe intervals, refill interval), token
  counts and path enables. Only stripped and not stripped is modelled.
* Retransmit priority at T0, the path picker pipeline, the send table port
  arbitration and the out queue. Requests are taken in any order.
* Bank FIFOs, the record queue, NUM_BANKS and the ACK generator
  arbitration. One bank is modelled in the pipeline model.
* Context and message reopen after the pipeline model's message completes.
* Resets and the register file.

7 Testbench cases
=================

Each counterexample is a labelled case of the testbench run given in the
following table.

+----+-------------------+----------------------------------------------------------------+
| Id | Run               | Case                                                           |
+====+===================+================================================================+
| M1 | ``total_loss``    | One-packet message on slot 0 completes; a new message on slot  |
|    |                   | 0 to the same context must be received in full before its slot |
|    |                   | frees. Repeat with a probe of the first message delivered      |
|    |                   | after the second starts.                                       |
+----+-------------------+----------------------------------------------------------------+
| M2 | ``total_loss``    | Three messages on slot 0, the first and third to one context.  |
+----+-------------------+----------------------------------------------------------------+
| M3 | ``total_loss``    | A probe of a completed message delivered after the next        |
|    |                   | message of its slot completed, then a third message on the     |
|    |                   | slot.                                                          |
+----+-------------------+----------------------------------------------------------------+
| M4 | ``window``        | A 300-packet message whose first 128 packets are all lost; it  |
|    |                   | must complete through a probe and the sweep.                   |
+----+-------------------+----------------------------------------------------------------+
| P1 | ``bank_conflict`` | Back-to-back headers to rows X, Y, X of one bank, and a sweep  |
|    |                   | forced between two packets of one row.                         |
+----+-------------------+----------------------------------------------------------------+
| P2 | ``reorder``       | Same-path headers 1, 2 and 3 cycles apart with no loss; no     |
|    |                   | gap.                                                           |
+----+-------------------+----------------------------------------------------------------+
