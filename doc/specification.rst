=========================
Gatun-SAR specification
=========================

.. sectnum::
   :depth: 2

.. contents::
   :depth: 1
   :local:


Design
======

Gatun-SAR is the message segmentation, path-spraying and reassembly engine
of the NIC. It sits behind the NIC's two 800GbE ports. On the transmit side
it accepts send descriptors from the host, cuts each message into packets of
4,096 bytes (the last one shorter), picks a network path for every packet
and hands packet descriptors to the NIC. On the receive side it takes the
header of every arriving packet, records the packet in the bitmap of its
message context, infers loss from gaps in the per-path sequence, and sends
ACK and NACK messages back to the sender. Inbound NACKs cause retransmits,
and inbound lossy-path flags take tokens from the flagged path.

The block carries one packet per direction per cycle at 1.0 GHz. It keeps
512 outstanding sends, of which eight are being segmented at a time, sprays
over 256 paths, and reassembles up to 768 messages in three banks. The
number of banks is the parameter ``NUM_BANKS``, 3 by default
(``DEFAULT_BANKS`` in ``sar_pkg``) and 3 to 6 accepted, with 256 contexts
per bank.

The block is hardened flat on ASAP7 as one level, ``gatun_sar``, with the
metal stack cut to M1 to M7. The plan was about 50,000 cells. The first
synthesis gave about 67,100 cells at four banks and about 61,100 at three,
so three banks were taken as the count nearest the plan (commit c1ddcd9).
The block then has 14 SRAM macros, against 16 at four banks. The top
module, the sign-off configuration and the level share the name
``gatun_sar``. Ports and registers are specified in the
Gatun-SAR interface document, and the chip team's view is given in the
Gatun-SAR integration notes.


Units and data flow
===================

Units
-----

The units below make up the block. Each is one module, and the memories are
the macros of section 6.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Module
     - Function
     - Memories
   * - ``sar_send_intake``
     - Accepts send descriptors, allocates a send slot and an active-send
       context, writes the send table, ages outstanding slots
     - Send table (2 x 256x128)
   * - ``sar_segmenter``
     - Eight active sends in flip-flops, cut into packets round-robin, one
       packet per cycle, within the send window
     -
   * - ``sar_retransmit``
     - Two-entry buffer of NACKs and probes, one send-table read per cycle,
       hole masks expanded into one packet request per cycle
     - Shares the send table
   * - ``sar_path_picker``
     - Rotating first-one pick over 256 eligibility flip-flops, path
       sequence and token update, token refill and strip
     - Path table (2 x 128x64 two-port)
   * - ``sar_tx_output``
     - Merges retransmits and new packets, holds the picker's credit, builds
       the packet descriptor, output register with a three-entry skid
       buffer
     -
   * - ``sar_rx_steering``
     - Registers RX headers, selects the bank, eight-entry bank FIFOs and
       the ``rx_ready`` credit
     -
   * - ``sar_loss_inference``
     - Expected sequence per path in arrival order, gap detection
     - Loss table (2 x 128x64 two-port)
   * - ``sar_reassembly_bank``
     - One per bank. Bitmap and context read-modify-write, same-row bypass,
       context sweep, three-entry record queue
     - Bitmap 256x128 and context 256x64
   * - ``sar_ack_generator``
     - Cumulative ACKs, final ACKs and NACKs, round-robin over the banks
     -
   * - ``sar_ack_out_queue``
     - FIFO to the ``ao_`` port
     - 64x64 two-port
   * - ``sar_ack_in_queue``
     - FIFO from the ``ai_`` port and dispatch of inbound ACK/NACK messages
     - 64x64 two-port
   * - ``sar_ahb_registers``
     - AHB-Lite slave on ``fabric_clk``, configuration registers and
       counters in the core domain
     -
   * - ``sar_clock_reset``
     - Four reset synchronizers, each reset pin in its own domain and in
       the other
     -

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated
only through the wrappers ``sar_sram_sp``, ``sar_sram_2p``,
``sar_clock_gate``, ``sar_sync`` and ``sar_reset_sync``.

Paths and peers
---------------

A path is one route to one peer. Software binds each of the 256 paths to a
peer, and a path number names the same route at both ends. Every send
descriptor carries the path group of its peer, which is an aligned range of
2^k paths (k from 0 to 7), and every packet of the send is picked from that
group, retransmits and probes included. The sequence of a path therefore
counts the packets of one peer on one route, and the receiver sees every
one of them unless one is lost. Path sequences start at 0 at both ends
after reset.

Message protocol
----------------

Data packets can be lost or reordered on any path. ACK and NACK messages
travel on the NIC's lossless control class. Every ACK/NACK carries a path of
the message's peer, which tells the NIC where to send it.

A message of ``length`` bytes has ``last = (length - 1) >> 12`` as its last
packet index (0 to 4,095). The receiver keeps a window of 128 packets from
its window base. It sends a cumulative ACK each time the base crosses a
32-packet boundary, and the sender issues no packet at or past its
acknowledged base plus 128. The message completes when the context holds
every packet up to ``last``. The receiver then sends the final ACK, which
frees the sender's slot.

A gap in a path's sequence marks the path lossy. The receiver at once sends
NACK entries for every hole of that message older than the arriving packet,
each carrying the flagged path, and the sender strips the tokens of that
path and retransmits the holes.

Two sweeps recover what no arrival reveals. The context sweep sends NACKs
for the holes of a context that makes no progress over one sweep interval,
which recovers lost tail packets. The slot sweep retransmits the last packet
of a send that has heard no ACK or NACK for a programmed number of
intervals. This probe recovers a message whose packets were all lost. A
probe of a message that has already completed is answered with the final
ACK again.

The message protocol and the bank pipeline are model-checked. The models,
what they leave out and what they found are described in the Gatun-SAR
protocol models document.

Send-slot generation
--------------------

A send slot is reused as soon as its final ACK frees it, so a late packet,
probe or ACK/NACK of an earlier message can meet the next message on the
same slot. Each slot therefore has a two-bit generation. It is reset to 0
and stepped (plus one, modulo 4) at every allocation of the slot, and the
new value belongs to the message. Every packet descriptor of the message
carries it, retransmits and probes included. The NIC copies it into the RX
header, and every ACK/NACK carries its bit 0.

The receiver compares the header's generation with the one stored in the
context (section 5.4). One generation ahead is the next message of the
slot, and two or three ahead is a stale packet of an earlier message. The
sender drops every ACK/NACK whose generation bit differs from bit 0 of the
slot's current generation (section 4.3).

The rules hold only if software keeps the two conditions below. The
generation together with these conditions is the fix that the protocol
models checked for findings M1 to M3.

* A context index belongs to one sending peer and one send slot at a time,
  so every message of that slot goes to the same context while the binding
  lasts.
* Nothing of generation g of a slot (packet, probe or ACK/NACK) is still in
  the network, the control class or the sending block's in queue when
  generation g + 2 of that slot starts.


Transfer formats
================

Every stream port moves one word per transfer. Bit 0 is the least
significant bit of the port's data bus, and a field occupies the bits given
with its most significant bit first. Reserved and spare input bits must be
driven to zero and are ignored. Spare output bits are driven to zero.

Send descriptor
---------------

The send descriptor on ``sd_data[255:0]`` has the fields below.

=========  ==============  =====================================================
Bits       Field           Meaning
=========  ==============  =====================================================
23:0       queue_pair      Queue pair, carried to the packet descriptor
39:24      message         Message id, carried to the packet descriptor
63:40      length          Message length in bytes (1 to 16,777,215). 0 is
                           taken as 1
127:64     address         Host address of byte 0. Bits 127:116 (address bits
                           63:52) must be zero
135:128    group_first     First path of the path group
138:136    group_log2      k, the group holds 2^k paths
146:139    opcode          Reserved, must be zero
255:147    reserved        Must be zero
=========  ==============  =====================================================

The group is the 2^k paths that start at ``group_first`` with its low k bits
taken as zero.

Packet descriptor
-----------------

The packet descriptor on ``pd_data[191:0]`` has the fields below.

=========  ================  ===================================================
Bits       Field             Meaning
=========  ================  ===================================================
23:0       queue_pair        From the send descriptor
39:24      message           From the send descriptor
48:40      send_slot         Send slot of the message (0 to 511)
60:49      packet            Packet index i
72:61      last_packet       Last packet index of the message
84:73      length_minus_one  Packet length in bytes minus one
148:85     address           Host address of the packet
156:149    path              Picked path
188:157    path_sequence     Sequence of the packet on its path
189        retransmit        1 for a retransmit or a probe
191:190    generation        Generation of the send slot for this message
=========  ================  ===================================================

Packet i has ``address = descriptor address + 4096 * i``, computed to 64
bits. Its ``length_minus_one`` is 4,095 for i < last and
``(length - 1) & 0xFFF`` for the last packet.

RX header
---------

The RX header on ``rx_data[127:0]`` is built by the NIC from an arriving
packet and the context that the NIC assigns to its message.

=========  ================  ===================================================
Bits       Field             Meaning
=========  ================  ===================================================
10:0       context_index     Reassembly context chosen by the NIC
19:11      send_slot         Sender's send slot
31:20      packet            Packet index
43:32      last_packet       Last packet index of the message
51:44      path              Path on which the packet arrived
83:52      path_sequence     Sequence of the packet on its path
84         retransmit        Informational, not acted on
85         probe             Informational, not acted on
87:86      generation        Copied from ``pd_data`` bits 191:190
91:88      flags_spare       Must be zero
127:92     reserved          Must be zero
=========  ================  ===================================================

ACK/NACK message
----------------

The ACK/NACK message on ``ai_data[63:0]`` and ``ao_data[63:0]`` has the
fields below.

=========  ================  ===================================================
Bits       Field             Meaning
=========  ================  ===================================================
1:0        kind              0 cumulative ACK, 1 final ACK, 2 NACK, 3 NACK with
                             lossy path
10:2       send_slot         Send slot at the sender
22:11      window_offset     See below
54:23      hole_mask         Bit i set means packet window_offset + i is missing
62:55      path              A path of the message's peer
63         generation        Bit 0 of the message's slot generation
=========  ================  ===================================================

The ``window_offset`` of a cumulative ACK is the new window base, that of a
final ACK is the last packet index, and that of a NACK is the packet index
of hole-mask bit 0. ACKs of both kinds carry a zero hole mask.

Memory entries
--------------

The entries below are internal and are listed for their widths.

============================  =====  ==================================================
Entry                         Bits   Fields
============================  =====  ==================================================
Send table                    127    queue pair 24, message 16, length 24, address 52,
                                     path group 11
Reassembly context            59     window base 12, received count 13, last packet 12,
                                     sender slot 9, last arrival path 8, state 2,
                                     sweep mark 1, generation 2
Reassembly bitmap             128    bit (packet mod 128) set when received
Path table                    40     path sequence 32, tokens 8
Loss table                    33     expected sequence 32, lossy 1
============================  =====  ==================================================

The context state is 0 idle, 1 active and 2 done. The bitmap is circular
from the window base.


Transmit pipeline
=================

Send intake
-----------

A send descriptor is accepted when ``sd_ready`` is high. ``sd_ready`` comes
from a register and is high only when ``tx_enable`` is set, the core domain
is out of reset with its path tables initialized, a send slot is free and an
active-send context is free. The intake allocates the lowest-numbered free
slot and the lowest-numbered free active-send context, steps the slot's
generation, writes the send table entry for the slot (macro ``slot[0]``,
row ``slot[8:1]``) in the next cycle and loads the active context. The slot
stays outstanding until its final ACK. The generations are held in
512 x 2 flip-flops in the intake.

The send table's single port serves both the intake write and the reads of
the retransmit unit. The intake write wins its macro, and a read of the
other macro goes ahead in the same cycle. A read that is refused drops
``sd_ready`` for the next cycle, so the read gets the macro within two
cycles. A read takes the slot's generation on the edge that reads the
macro, so entry and generation always belong to one send.

Segmenter
---------

The segmenter holds eight active sends in flip-flops and issues one packet
per cycle, round-robin among the sends that may issue. A send may issue
packet i only while ``i < acked_base + 128``. The acknowledged base starts
at 0 and is raised by cumulative ACKs. A send leaves the active set when its
last packet has been issued.

Inbound ACK/NACK dispatch
-------------------------

Inbound messages enter a 64-entry FIFO and are dispatched in arrival order,
one per cycle while the retransmit unit's request buffer has room, by the
rules below.

* Any kind for a slot that is not outstanding is dropped.
* Any kind whose generation bit (bit 63) differs from bit 0 of the slot's
  current generation is dropped in the same way. A NACK with lossy path
  dropped by this rule strips nothing.
* Any other message restarts the slot's age.
* A cumulative ACK for an active send sets ``acked_base`` to the larger of
  itself and ``window_offset``.
* A final ACK frees the slot (event ``send_completed``) and frees its
  active-send context if the send is still active.
* A NACK makes the retransmit unit read the slot's send-table entry and
  request one retransmit for every set hole bit whose packet index
  (``window_offset + i``, computed without wrap) is at most the last packet
  index, lowest bit first.
* A NACK with lossy path does the same and strips the path named in the
  message.

The retransmit unit takes one NACK or probe per cycle into a request buffer
of two entries, NACKs ahead of probes. A probe is taken only while the unit
holds no other request. It reads the send table for one
request per cycle, and the data arrives two cycles after the read. Up to
four read entries wait ahead of the expansion, which issues one retransmit
per cycle from the head entry, lowest hole first. Holes past the last
packet are dropped when the entry's read returns. NACKs with one hole each
therefore give one retransmit per cycle, and an ACK behind a NACK is not
held by the NACK's send-table read.

Slot sweep and probe
--------------------

Every ``sweep_interval`` cycles (one tick) the age of every outstanding slot
increments, saturating at 15, whether its send is still active or not. Each
tick steps the ages in a walk over the 512 slots, one slot per cycle, and a
tick that comes during a walk waits for its end. The next interval is then
counted from the start of the walk that waited. Ticks are therefore at
least 513 cycles apart, so a shorter ``sweep_interval``, 0 included, gives a
tick every 513 cycles. A tick's step reaches only the slots that were
outstanding when its walk began and whose age has not restarted since.

When the age reaches ``probe_intervals`` the slot is probed (event
``tx_probe``). Its last packet is retransmitted with the retransmit flag
set and the slot's generation, and its age restarts at 0. A probe request
that waits for the retransmit unit holds the walk, which also delays the
step of every later slot. With ``probe_intervals`` N a send is first probed
at the Nth tick after its intake or its last ACK or NACK, of which the first
may be partial. ``probe_intervals`` of 0 turns probes off.

The probe is built from the send table, so it can carry a last packet that
the segmenter has not yet issued, for example while the send waits at its
window edge. The receiver drops such a packet as outside its window, but
the packet opens the context, and the context sweep then sends NACKs for
its holes (finding M4 of the protocol models). This is how a send whose
first packets were all lost completes.

Transmit stages
---------------

The transmit path issues one packet descriptor per cycle in the stages
below, all registered on ``core_clk``.

=====  =========================================================================
Stage  Work
=====  =========================================================================
T0     Retransmit or probe request if one waits, else a segmenter request.
       Packet fields are computed
T1     Rotating first-one from the pointer over eligible, group mask and path
       enable, taken only with a credit. The winner's eligibility flop is
       cleared and the pointer set to winner + 1 in the same cycle
T2     Path table read (macro ``path[0]``, row ``path[7:1]``)
T3     Sequence and token update merged with any strip or refill for the
       same path, write-back, winner re-armed, descriptor assembled
T4     ``pd_`` output register with a three-entry skid buffer
=====  =========================================================================

T1 fires only while fewer than four packets are held in T2, T3, the ``pd_``
register and the skid buffer. A picked packet therefore always has a place
up to the output, and the stages behind the picker never stall. While
``pd_ready`` is low the requests wait at T1. With ``pd_ready`` high a
packet holds its credit for three cycles, so one pick per cycle is kept up.

A picked packet takes the stored path sequence, and the table gets the
sequence plus one and the tokens minus one. The winner is re-armed in T3
when its tokens after the pick are above zero and the path is enabled. If no
path of the group is eligible, the request waits in T1 and the whole
transmit pipeline stalls behind it (head-of-line blocking).

Because a winner is cleared in T1 and re-armed at the end of T3, one path
can be picked at most once every three cycles. A group therefore needs at
least three eligible paths with tokens to sustain one packet per cycle, and
the integration notes ask for four.

Tokens, refill and strip
------------------------

The refill engine walks paths 0 to 255. A step counter counts up each
cycle and is compared with the current ``refill_interval``. When it reaches
the interval the engine hands the next path to the lane of its macro and
the counter restarts at 0, so one path is refilled every
``refill_interval + 1`` cycles. A change of ``refill_interval`` applies at
once, and a shorter value makes the next step due at once. For each path
the refill sets the tokens to ``token_max`` with a masked write that leaves
the sequence untouched, and sets the eligibility flop if the path is
enabled and not in flight. A refill with ``token_max`` 0 leaves the path
without tokens and not eligible. A strip sets the tokens of a path
to 0 (event ``path_stripped``) and clears its eligibility flop. The sequence
is never changed by a strip or a refill.

One path therefore supplies at most ``token_max`` packets per
``256 * (refill_interval + 1)`` cycles. With the reset values (16 tokens,
refill every 256 cycles) a single path supplies one packet every 16 cycles.

T3 owns the path-table write ports. A strip or refill for a path in T1 to
T3 is merged into that path's T3 write, and a strip wins over a refill.
Strips and refills of any other path go through a side-write lane, one per
path-table macro, which writes its macro in any cycle in which T3 does not.
A strip takes its lane ahead of a waiting refill. The walk steps on as soon
as the lane of the next path is free, so a refill held up on one macro does
not hold up the other. Neither a strip nor a refill ever sets the
eligibility flop of a path in flight.

Path-table initialization
-------------------------

After a core reset the picker writes every path-table row to sequence 0 and
tokens 0 before ``sd_ready`` can rise. A path becomes eligible when the
refill engine first reaches it with the path enabled.


Receive pipeline
================

Receive stages
--------------

The receive path accepts one RX header per cycle while the headers spread
over the banks (section 5.9). In the table below, R0 is the cycle after the
header's transfer edge.

=====  =========================================================================
Stage  Work
=====  =========================================================================
R0     ``rx_`` input register, loss-table read issued, bank and row computed
R1     Expected sequence compared (forwarded from the previous header on the
       same path), expected sequence written, gap flag attached, header
       enters its bank FIFO or passes around it when it is empty, bank read
       issued
R2     Bitmap and context read data registered at the macros
R3     Bank update with same-row bypass, result registered
R4     Write-back to both macros, NACK entries prepared
R5     First ACK/NACK entry written to the out queue, or passed around it
       when the queue is empty
R6     ``ao_`` output register
=====  =========================================================================

These stages put the first NACK entry of a gap on ``ao_`` seven edges after
the header, one inside the limit of eight. The exact condition is given in
the interface document, section 2.6.

Loss inference
--------------

Every accepted header passes loss inference in arrival order, ahead of the
bank FIFOs, including headers that are dropped later. The loss table entry
of the header's path holds the expected sequence e. With ``d = s - e``
taken as a signed 32-bit difference for a header of sequence s:

* d > 0 is a gap. The lossy bit is set, the header carries the gap flag
  (event ``gap_detected``) and the expected sequence becomes s + 1.
* d = 0 sets the expected sequence to s + 1.
* d < 0 is a late or duplicate packet. The expected sequence is unchanged
  and no gap is flagged.

The expected sequence is written in R1 and forwarded to the next header
when it is on the same path. Reordering within one path therefore counts as
loss, and reordering across paths is normal.

When ``rx_enable`` is 0 every accepted header is dropped (event
``rx_dropped``) ahead of loss inference, and nothing else happens.

Bank selection
--------------

A header goes to bank ``context_index mod NUM_BANKS`` and row
``context_index / NUM_BANKS``, so consecutive contexts land in different
banks. A header with ``context_index`` of ``NUM_BANKS * 256`` or more is
dropped (``rx_dropped``). If it carries the gap flag it still produces one
NACK with lossy path and an empty mask, with slot and path from the header.
It passes through bank ``context_index mod NUM_BANKS`` all the same, where it
takes one read slot, and its NACK keeps that bank's order.

Each bank has a FIFO of eight entries. ``rx_ready`` comes from a register
and counts credit for every bank, because the bank of the next header is
not known before it is accepted. It is high in the next cycle only if, for
every bank, the FIFO count after this edge, with this cycle's take by the
bank included, leaves room for three more headers. These are the header in
R0, the header in transfer now and the one that ``rx_ready`` admits next,
as all three can go to the same bank. A bank that drains as fast as it
fills therefore keeps its credit, and five entries remain for waiting
headers.

Bank update
-----------

The bank applies the rules below to header h on context c. When c holds
the slot h.send_slot, d is the generation step
``(h.generation - c.generation) mod 4``. Every outcome of rules 1, 4 and 5
that is not a drop sets the context's last arrival path to h.path.

#. If c is idle, done with another slot, or done with the same slot and
   d = 1 (the next message of the slot), the context is opened (base 0,
   count 0, last packet, slot, generation and last arrival path from h,
   bitmap cleared) and h is then treated as in rule 5.
#. If c is active with another slot, or active with the same slot and
   d = 1, h is dropped (``rx_dropped``). A header one generation ahead of
   an open context is an error of the sender.
#. If c is active or done with the same slot and d is 2 or 3, h is stale.
   It counts ``rx_duplicate``, sends no ACK and leaves the context
   unchanged.
#. If c is done with the same slot and d = 0, h is a duplicate
   (``rx_duplicate``) and the final ACK is sent again. This answers a
   probe.
#. If c is active with the same slot and d = 0, h is a duplicate (no ACK)
   when its packet is below the base or its bit is already set, and it is
   dropped when its packet is at or past base + 128 or past the stored last
   packet. A context that h has just opened stays open after such a drop.
   Otherwise its bit is set, the count rises by one and the sweep mark is
   cleared. The base then advances over the run of set bits from the base,
   and those bits are cleared. When the count reaches last + 1 the state
   becomes done and a final ACK is sent (``window_offset`` = last).
   Otherwise, if base / 32 changed, a cumulative ACK is sent with the new
   base.

A header with the gap flag whose context is active after the update (rules
1 and 5) also produces NACK-with-lossy-path entries for the holes from the
base, as it stands after the update, up to but not including the smallest
of the packet index, last + 1 and base + 128. The range is split into
32-packet blocks from the base. Only blocks with holes produce an entry, at
most four, nearest the base first, on consecutive cycles. If there is no
hole, one entry with an empty mask flags the path. Any other header with
the gap flag (rules 2 to 4, a context that the header completes, or a
context out of range) produces one NACK with lossy path and an empty mask.
The ``window_offset`` of an empty entry is the base after the update when
the context took the header (rules 1 and 5) and stays active, and the
header's packet index otherwise. NACK entries of a packet go out before its
ACK.

An entry caused by a header carries the header's slot, path and bit 0 of
its generation. Whenever the context takes the header these equal the
context's own. A sweep entry carries the context's slot, last arrival path
and bit 0 of its generation.

Bank schedule
-------------

The bank's macros are single-port. A packet's read is captured on one edge
and its write-back three edges later. A bank issues at most one read every
second edge and never on an edge that a write-back takes, so a streaming
bank reads on one edge parity and writes on the other, one packet every
second cycle. At most one earlier packet then awaits its write-back when a
read issues. If that packet is on the same row, the later packet takes the
earlier result through the same-row bypass instead of the read data.

Each bank passes its ACK/NACK work to the ACK generator through a record
queue of three entries. A read reserves an entry, and the entry is released
at R4 when the packet turns out to need no ACK or NACK. A read issues only
while fewer than three entries are reserved. The third entry lets the bank
keep reading every second cycle while an earlier record waits for the ACK
generator, so packets with an ACK cost no read slot.

Note that the rule of one read every two edges is stricter than "any edge
without a write-back". Reads on three edges in a row would leave two
packets unwritten, and the bypass from the previous result alone would lose
the update of the first when the first and third share a row.

Context sweep
-------------

Each bank visits its rows in order. A sweep tick every
``sweep_interval >> 8`` cycles (0 acts as 1) makes a visit of the next row
pending. A visit is a read and write-back on the bank schedule, in a read
slot that no header takes. It is forced ahead of the headers when the next
tick finds it still pending, and the read slot after a forced visit goes to
a header, so the sweep takes at most half of a bank's slots. A row
therefore takes ``max(2, sweep_interval >> 8)`` cycles on a bank with free
read slots, and up to ``max(4, 2 * (sweep_interval >> 8))`` cycles while
headers fill them. An active context without the sweep mark gets the mark.
An active context with the mark sends NACK (kind 2) entries for the holes
in ``[base, min(last, base + 127)]``, in 32-packet blocks from the base, at
most four, and keeps the mark. A new bit set clears the mark, so a context
that makes no progress sends NACKs between one and two passes of its bank
after its last arrival, and again every pass after that.

Receive-table initialization
----------------------------

After a core reset every bank writes each context row to idle and each
bitmap row to zero, and the loss tables are written to expected sequence 0
and not lossy, before ``rx_ready`` rises. ``STATUS.init_done`` is set when
the path, loss, context and bitmap tables are all initialized.

ACK generator and out queue
---------------------------

The ACK generator takes one entry per cycle from the banks, round-robin,
into the 64-entry out queue, or around it when the queue is empty. Entries
of one bank keep their order. Entries of different banks may leave in
either order.

Receive rate
------------

The receive path accepts one header per cycle as long as no bank receives
more than one header every second cycle over a window longer than its FIFO
absorbs. A bank FIFO absorbs a burst of ten headers to one bank at the full
rate, or a forced sweep inside a burst of eight. A longer overload of one
bank makes ``rx_ready`` fall until the bank has caught up, and nothing is
lost.

This is a known limit of the design. The workload run received 3,000
headers in 3,000 cycles at three, four and six banks on seeds 1 to 12,
except seed 3 at three banks (commit 2888683). The contexts of that seed
load one bank at 5/8 of the header rate for 150 cycles, beyond the bank's
half rate, and the run received 2,975 of 3,000. The NIC's share of this
rule is given in the Gatun-SAR integration notes, section 9.4.


Memories
========

The 14 macros at three banks are the kit's fakeram and fakeregfile views.
Their Liberty is typical-only, so timing through them carries a 10% derate
and figures that rest on it are estimates.

==================  ======================  =========  =============  ===========
Use                 Macro                   Count      Size (um)      Area (um2)
==================  ======================  =========  =============  ===========
Send table          fakeram_256x128         2          16.72 x 84.0   2,808.96
Reassembly bitmap   fakeram_256x128         NUM_BANKS  16.72 x 84.0   5,617.92
Reassembly context  fakeram_256x64          NUM_BANKS  16.72 x 42.0   2,808.96
Path table          fakeregfile_128x64      2          8.36 x 33.6    561.79
Loss table          fakeregfile_128x64      2          8.36 x 33.6    561.79
ACK/NACK queues     fakeregfile_64x64       2          8.36 x 28.0    468.16
Total at 3 banks                            14                        10,720.86
==================  ======================  =========  =============  ===========

Each bank adds two macros and 2,106.72 um2, so four banks take 16 macros
and 12,827.58 um2, and six banks 20 macros and 17,041.02 um2.

The macro pins are on the west edge of each macro on M4, and the
obstructions cover M1 to M4. A read is captured on a rising edge and its
data is registered at the next edge next to the macro. The fakeregfile
views have a bit write mask, and a read and a write of the same row on one
edge return the old data. Address and data need about 50 ps of hold at
every corner.

The access rules of each memory are given below.

==================  ============================================================
Memory              Access
==================  ============================================================
Send table          ``slot[0]`` selects the macro. Intake writes, retransmit and
                    probe read, the write wins (section 4.1)
Bitmap, context     Same row and schedule for both, section 5.5
Path table          Read at T2, written at T3, refill and strip through one
                    side-write lane per macro in cycles that T3 leaves free
Loss table          Read at R0, written at R1
ACK/NACK queues     One write and one read port each, FIFO order
==================  ============================================================


Clocks
======

The block has two clocks. SDC clock names equal the port names.

==============  =========  ==========  ===============  =====================================
Clock           Frequency  Period      Uncertainty      Drives
                                       (setup / hold)
==============  =========  ==========  ===============  =====================================
``core_clk``    1.0 GHz    1.000 ns    30 ps / 8 ps     Everything but the AHB slave
``fabric_clk``  400 MHz    2.500 ns    75 ps / 8 ps     AHB slave and its handshake side
==============  =========  ==========  ===============  =====================================

The two clocks are asynchronous. The slow corner is SS at 0.63 V and
100 C. At 1.6 Tb/s per direction, 256-byte packets with 20 bytes of
overhead come to 725 Mpps, and the remaining slots of the 1.0 GHz packet
rate carry retransmits and ACKs.

Configuration registers live in the core domain. An AHB access crosses as
a held request on a four-phase handshake (request up, acknowledge up,
request down, acknowledge down), with request and acknowledge each
synchronized in two stages by ``sar_sync``. The address, write flag and
write data are held in fabric registers for the whole access, and read data
is held in core registers until the acknowledge falls. The AHB transfer
completes when the fabric side sees the acknowledge rise, and the request
of the next access waits until the acknowledge has fallen. The fabric side
drives the request only while an access waits for the acknowledge. Every
crossing is constrained by ``set_max_delay -ignore_clock_latency`` of
1.0 ns with ``set_false_path -hold``.

Clock gates are ``ICGx2_ASAP7_75t_L`` cells inside ``sar_clock_gate``. They
gate the bank pipelines, the active-send contexts and the descriptor
registers. Every gate is forced open while its domain is in reset, and its
test enable is ``scan_en``.


Resets
======

Reset scheme
------------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted
asynchronously and released through ``sar_reset_sync`` in its own domain.
The reset ends on the second rising edge of the domain's clock after the
pin rises (the release edge). Each pin also clears a reset synchronizer in
the other domain, so ``sar_clock_reset`` holds four reset synchronizers, and
their eight flip-flops are the only ones with an asynchronous reset. Every
other register uses a synchronous reset from a synchronizer, because no
ASAP7 scan flip-flop has an asynchronous reset. Data registers without a
functional need for reset have none.

The far view of each pin (its reset synchronizer in the other domain)
passes a two-flop ``sar_sync`` of the far clock before any logic uses it.
The fabric side therefore sees the core reset from the second
``fabric_clk`` edge after ``core_rst_n`` falls until the fourth
``fabric_clk`` edge after it rises, and the core side sees the fabric reset
in the same way in ``core_clk`` edges.

The scan bypass of each synchronizer is an instantiated kit cell,
``OAI22x1_ASAP7_75t_L``, kept through synthesis. Synthesis had mapped the
bypass mux with a consensus term through which the raw reset pin reached
every reset flop in functional mode (commit ea255c5). The cell gives the
bypass exactly, with ``scan_mode`` selecting between the pin and the
synchronizer.

Every ready and valid output of a stream port (``sd_ready``, ``ai_ready``,
``rx_ready``, ``pd_valid`` and ``ao_valid``) is gated by the core reset
straight from its synchronizer, which asserts as soon as the pin falls. No
port can then accept a transfer inside a reset. Each reset must be held low
for at least four ``fabric_clk`` cycles (10 ns) with both clocks running, so
that the other domain sees it.

Core reset alone
----------------

A core reset clears all core state, the configuration registers and the
counters included. From the time ``core_rst_n`` falls until after the
release edge, ``sd_ready``, ``ai_ready``, ``rx_ready``, ``pd_valid`` and
``ao_valid`` are low, so no transfer takes place on any core port. Every
outstanding send, open context and queued ACK/NACK is lost. The fabric side
sees the reset through its far view (section 8.1) and answers every AHB
access with an ERROR response until it sees the release.

After the release edge the tables are initialized. The outputs then behave
as below in the first cycles after the reset ends.

=================  =====================================================================
Port               After the release edge
=================  =====================================================================
``sd_ready``       Low. Rises once the path tables are initialized (about 130 cycles
                   after the release edge, before ``init_done`` is set) and software
                   has set ``tx_enable``
``ai_ready``       Low. Rises once the path tables are initialized (about 130 cycles
                   after the release edge, before ``init_done`` is set). Messages
                   accepted are then dropped, because no slot is outstanding
``rx_ready``       Low. Rises with ``init_done`` once every table is initialized
                   (about 260 cycles). Headers are then accepted and dropped until
                   software sets ``rx_enable``
``pd_valid``       Low until a send has been accepted
``ao_valid``       Low until a header produces an ACK/NACK
AHB                ERROR until the fabric side sees the release (interface document,
                   section 4.2). After that, accesses read reset values, with
                   ``STATUS.init_done`` 0 until initialization ends
=================  =====================================================================

Initialization takes one pass over 256 context rows, which is planned at
about 260 cycles.

Fabric reset alone
------------------

A fabric reset returns the AHB slave and its side of the handshake to idle.
The core keeps its configuration, counters and traffic. From the first
``fabric_clk`` edge after ``fabric_rst_n`` falls until the release edge, the
slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY and takes no
transfer. An access that starts in the first cycle after the fabric release
edge is held until the core side has seen the release and then completes
normally. The handshake rules during either reset are given in the
Gatun-SAR interface document, section 4.2.

Both sides hold their half of the handshake idle while either reset is
active, so neither side can see a stale request or acknowledge after the
other resets alone.


Modes and scan
==============

The block is timed in the two modes below, with one SDC each.

=========  ============================================  ======================
Mode       Case analysis                                 Clocks
=========  ============================================  ======================
``func``   ``scan_en`` = 0, ``scan_mode`` = 0            As in section 7
``shift``  ``scan_en`` = 1, ``scan_mode`` = 1, both      Both at 10 ns
           resets inactive
=========  ============================================  ======================

Scan is full scan on 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). No
chain mixes clock domains, so no lockup latch is needed. Flip-flops are
swapped to SDFH cells after the floorplan and stitched by location after the
first global placement. The RTL ties ``scan_out`` low and the flow connects
the chains. No chain ends on the first stage of a synchronizer. In
``scan_mode`` each reset synchronizer output follows its pin, so the
tester controls each domain's own reset directly. The far views pass their
two-flop synchronizers as in functional mode, and those flip-flops are in
the chains. Clock gates are open while
``scan_en`` is high. The scan ports have 20% of the shift period (2 ns) for
input and output delay.


Floorplan
=========

Outline
-------

The block is one L-shaped level. Its outline is a box of width W and height
H = W/2 with the north-east corner notched for the host DMA engine. The
notch is 0.4 W wide and 0.5 H tall, so the area of the L is

   W * W/2 - 0.4 W * W/4 = 0.4 W^2.

Utilization counts standard cells and macros over the area of the L. It is
set to 52% at RTL freeze, which gives W = 324 um (section 14). The frozen
outline is H = 162 um with an L of 41,990 um2. The west leg is 194.4 um
wide and 162 um tall, and the south-east leg is 129.6 um wide and 81 um
tall.

The die is the L polygon itself, so rows, straps and routes stay out of the
notch. Its corners are listed below, counter-clockwise from the origin.

=====  ======  ======  ===========================================
Point  x (um)  y (um)  Corner
=====  ======  ======  ===========================================
1      0       0       South-west corner of the block
2      324.0   0       South-east corner
3      324.0   81.0    North-east corner of the south-east leg
4      194.4   81.0    Inner corner of the notch
5      194.4   162.0   North-east corner of the west leg
6      0       162.0   North-west corner
=====  ======  ======  ===========================================

The core is the same L drawn one row height (0.27 um) inside the die, so
that rails and straps at its edge stay inside the outline that the
neighbours abut. Its 598 rows of 0.27 um run from y = 0.27 um to
161.73 um. The lower 298 rows span x = 0.27 um to 323.73 um and the upper
300 end at x = 194.13 um under the notch.

The figures of this section come from the layout of release 1.3, run
``lay13`` (RTL of commit 3abd286, flow of commit e7e8414), whose final DEF
has the SHA-256 of release 1.3 (29c32fbf...). The RTL guards every read
past an array end and synthesizes to 76,153 cells, 15,606 of them
registers. Placed, the design uses 54.4% of the L, with 12,105 um2 of
cells and 10,721 um2 of macros. Routed, with the clock trees and hold
buffers, it uses 56.7% with 13,078 um2 of cells. The flow's timing report
gives a worst setup slack of +54.5 ps at SS and a worst hold slack of
+5.4 ps at FF. The release run ``so_rel13`` signs off its timing, drop, DRC
and LVS.

The outline scales with the number of banks as below. The figures use the
planning estimate of about 591 um2 of cells per bank and are not measured.

=========  ============  ===========  ==============  ===============
NUM_BANKS  Macros (um2)  Cells (um2)  Utilization at  W for 52% (um)
                                      W = 324 um
=========  ============  ===========  ==============  ===============
3          10,721        6,909        42.0%           291
4          12,828        7,500        48.4%           313
5          14,934        8,091        54.8%           333
6          17,041        8,682        61.3%           352
=========  ============  ===========  ==============  ===============

Pins
----

The 838 signal pins are placed by edge as below (run ``lay13``). Spans
run west to east or south to north and keep 10 um from every corner. A
group is spread evenly over its edge, packed at its pitch from one end, or
centred on a given point. Every pin is 0.096 um long into the die and
0.024 um wide, centred on a track of its layer. The spans give the centres
of the first and last pin.

================  ======  ====================  ======  ===================  ==========
Edge              Layer   Ports                 Pins    Span (um)            Pitch (um)
================  ======  ====================  ======  ===================  ==========
West, x = 0       M4      ``ai_``               66      y 10.24 to 38.70     0.438
West, x = 0       M4      ``sd_``               258     y 39.13 to 151.79    0.438
North, y = 162    M5      ``core_clk``          1       x 130.00             \-
North, y = 162    M5      Resets, fabric clock  3       x 10.09 to 10.38     0.144
North, y = 162    M5      ``scan_``             34      x 10.52 to 15.28     0.144
North, y = 162    M5      ``ahb_``              86      x 15.42 to 27.66     0.144
South, y = 0      M5      ``rx_``               130     x 10.19 to 53.53     0.336
South, y = 0      M5      ``ao_``               66      x 295.12 to 313.84   0.288
Notch, y = 81     M5      ``pd_``               194     x 204.68 to 313.74   0.565
================  ======  ====================  ======  ===================  ==========

``core_clk`` is placed over the centroid of its registers (section 10.7)
and stands above the channel between banks 0 and 1, 35 um north of their
contexts. The
other north pins are ``core_rst_n``, ``fabric_clk`` and ``fabric_rst_n``,
in that order from the west, followed by the scan and AHB pins. The east
edge and the notch's west edge carry no pins. Apart from ``core_clk``, the
north edge carries none east of x = 28 um, and the south edge has none
under the bank columns, so macros can stand flush with those parts.

The notch is blocked on every layer. On M5 the blockage starts 0.072 um
(M5's wide-metal spacing) above the notch edge, and the strip below it is
blocked only between the ``pd_`` pins, with 0.072 um kept clear on each
side of every pin, so that no pin end touches the blockage.

Keep-outs and channels
----------------------

Macros keep at least 14 um from every pin segment and stand flush with an
edge that has none, so that no short row is left without taps. The 14 um
band holds the port registers and skid buffers of the edge and the first
logic behind them. On the west edge this is the send intake and the
``ai_`` port logic, about 1,100 um2 of cells, which fill the 162 um by
14 um band (2,268 um2) at about the design's utilization.

Back-to-back macro pairs abut, and every macro pin edge faces a channel of
at least 10 um. A channel between two facing macros holds a column of
read-data registers for each (128 SDFH cells of 1.35 um fit along 84 um in
one column), the address and write-data drivers with their hold buffers,
and room for the pins to escape to M5, about 5 um per facing macro.

Macro placement
---------------

The 84 um macros (bitmaps and send tables) are taller than half of H, so all
of them stand in the west leg. Each reassembly bank is one column with its
bitmap flush with the pin-free south edge and its context above it, 126 um
in all. The column leaves 36 um of H above it, and at least a 10 um channel
must remain there, so H must be at least 136 um. The columns stand in facing
pairs at the east end of the west leg, with each pair's logic in the channel
between its pin edges, so the one-cycle bank loop stays within about 60 um.

The ACK/NACK in queue and the two loss tables stand in the south-west
corner, 14 um from the west and south edges and 10 um apart, with their
pin edges facing west, behind the ``ai_`` and ``rx_`` pins. Loss inference
therefore reads its table one stage after the pin register. The send-table
pair stands back to back, flush with the pin-free part of the north edge,
directly west of the banks across a 14 um segmenter channel. Its west pin
edge faces the intake, and its east pin edge faces the segmenter and
retransmit logic.

The width of the west leg is divided from west to east as below. The send
side takes the 14 um keep-out, the two send tables (33.44 um) and the
segmenter channel. The send tables carry M4 up to their facing edges, so
they stand apart by M4's wide-metal spacing, which leaves 0.088 um between
them on the 0.048 um grid. The banks take 16.72 um per column and one
channel per pair or single column, and a corner gap of 14 um keeps them
clear of the notch. The banks stand clear of the south-west macros by at
least 10 um or abut them. Spare width goes to the intake band west of the
send tables. Where the leg is too narrow, the script drops the corner gap
and then narrows every channel to 10 um, and any remainder under 10 um
widens the bank channels.

The table gives the split of the west leg at W = 324 um, where the upper
rows end at x = 194.13 um. Only the row for three banks is built. The other
rows are worked out from the same rule.

=========  ============  =============  ===========  ===========
NUM_BANKS  Bank columns  Channels (um)  Corner (um)  Spare (um)
=========  ============  =============  ===========  ===========
3          1 pair + 1    14             14           40.38
4          2 pairs       14             14           23.76
5          2 pairs + 1   10             0            23.04
6          3 pairs       11.56          0            1.65
=========  ============  =============  ===========  ===========

The south-east leg is 81 um tall and carries pins on both long sides, so
53 um of height remain between the keep-outs (81 - 2 x 14). It is planned
to hold the path picker's two tables (33.6 um), the eligibility flip-flops
and the transmit output along the notch's south edge, and the ACK generator
and the out queue (28 um) by the ``ao_`` pins. The out queue stands in the
south-east corner, flush with the pin-free east edge. The path tables face
each other across a 14 um channel under the notch edge's keep-out, and stand
a queue width plus 14 um west of the east edge, because their lower edge is
below the queue's keep-out. The packet request crosses from the segmenter to
the picker as a registered transfer with a full cycle for the wire, and the
bank outputs meet the ACK generator at the inner corner.

The placement of run ``lay13`` departs from this plan for the path
picker. Its 256 eligibility and 256 pointer-mask flip-flops stand in the
north-east corner of the west leg, around x = 172 to 188 um and
y = 137 um, about 190 um of route from the path tables. The receive
steering FIFO (1,272 flip-flops around x = 253 um, y = 48 um) fills most of
the south-east leg instead. The ``pd_`` output registers stand along the
notch edge as planned, around y = 79 um. Positions are the medians of each
register group in the final DEF.

The scripts find macros by master and instance pattern and place them from
the outline's dimensions, so one script serves every W and NUM_BANKS.

The macros of run ``lay13`` are placed as below. Positions are the
lower-left corner in um, on the 0.048 um grid of the M4 and M5 tracks. A
macro in R0 has its pins on its west edge, and a mirrored macro (MY) has
them on its east edge.

===================  ===================  ========  ========  ===========
Macro                Master               x         y         Orientation
===================  ===================  ========  ========  ===========
ACK/NACK in queue    fakeregfile_64x64    14.016    14.016    R0
Loss table 0         fakeregfile_128x64   32.400    14.016    R0
Loss table 1         fakeregfile_128x64   50.784    14.016    R0
Send table 0         fakeram_256x128      54.384    77.712    R0
Send table 1         fakeram_256x128      71.192    77.712    MY
Bank 0 bitmap        fakeram_256x128      101.912   0.288     MY
Bank 0 context       fakeram_256x64       101.912   84.576    MY
Bank 1 bitmap        fakeram_256x128      132.672   0.288     R0
Bank 1 context       fakeram_256x64       132.672   84.576    R0
Bank 2 bitmap        fakeram_256x128      163.392   0.288     R0
Bank 2 context       fakeram_256x64       163.392   84.576    R0
Path table 0         fakeregfile_128x64   270.592   33.120    MY
Path table 1         fakeregfile_128x64   292.992   33.120    R0
ACK/NACK out queue   fakeregfile_64x64    315.360   14.016    R0
===================  ===================  ========  ========  ===========

The channels and gaps between the macros of run ``lay13`` are listed
below, measured between macro edges (or to the row edge) in um. A pin edge
is named where it faces the channel.

=============================================  =======  =====================================
Between                                        Width    Pin edges facing it
=============================================  =======  =====================================
West edge and send table 0                     54.38    Send table 0, ``sd_`` pins
Send tables 0 and 1                            0.088    None (back to back)
Send table 1 and bank 0 (segmenter channel)    14.00    Send table 1
Banks 0 and 1                                  14.04    Bank 0 and bank 1
Banks 1 and 2                                  14.00    Bank 2
Bank 2 and the inner corner rows               14.02    None (corner gap)
Bitmap and context of a bank                   0.288    None
Contexts and the north row edge                35.15    None
In queue and loss table 0                      10.02    Loss table 0
Loss tables 0 and 1                            10.02    Loss table 1
Loss table 1 and send table 0 (vertical)       30.10    None
Path tables 0 and 1                            14.04    Path table 0 and path table 1
Path table 1 and the out queue                 14.01    Out queue
Path tables and the notch edge (vertical)      14.28    None, ``pd_`` pins above
=============================================  =======  =====================================

The bitmaps stand on the lowest row (y = 0.288 um after the grid), the send
tables end 0.018 um under the top row edge and the out queue 0.01 um inside
the east row edge.

The floorplan of run ``lay13`` is shown below. Most logic cells lose
their unit's name in synthesis, so each small area of cells is shaded by
the unit that owns most of the named cells (registers and kept cells)
around it.

.. figure:: layout.png
   :width: 100%

   Floorplan of run ``lay13``, with macros, cells by unit and pins by
   interface

Metal stack
-----------

The stack is derived by script at build time from the installed kit. The
technology LEF loses M8, M9, V7 and V8, and the RC set and the extraction
rules lose the same layers. The flow, the sign-off configuration and the
hand-off views use the derived files, and no shape is drawn on a dropped
layer. The kit's DRC and LVS decks are used unchanged. Signals route on M2
to M7 and the clock tree on M4 to M7.

Power grid
----------

The grid has M1 and M2 followpins, M5 straps that also reach the macros'
M4 supply bars, and M6 and M7 straps. The M7 straps are the block's supply
pins, because the chip grid feeds the block on M7 only. The straps of each
layer are listed below. The pitch is counted from one VDD strap to the
next, and the offset places the first strap from the core edge.

======  ==========================  ==========  ==========  ===========
Layer   Use                         Width (um)  Pitch (um)  Offset (um)
======  ==========================  ==========  ==========  ===========
M1, M2  Followpins on every row     0.018       0.54        \-
M5      Core straps                 0.12        5.4         0.3
M5      Over the register files     0.216       1.08        0.3
M6      Core straps                 0.288       12.0        1.0
M7      Core straps, supply pins    0.544       8.64        2.0
======  ==========================  ==========  ==========  ===========

Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7. The V6 cuts stand at
a 0.078 um pitch in both directions, which leaves the 0.046 um between
cuts that the deck's spacing rule needs. Over every macro the M5 straps
drop onto the macro's M4 supply bars, and over the register files M5 also
connects to M6. The macro grids keep a 1.0 um halo around each macro.

The share of a layer's tracks taken by one VDD and VSS pair is

   share = 2 * (strap width + spacing) / (strap pitch)

for a pair pitch counted from VDD to VDD. The limits are 25% of M7 tracks
and 15% of M6 tracks (both at 64 nm pitch). The M7 pitch keeps every point
within 4.3 um of a strap of each net, and the straps block about 22 of the
135 tracks under the pitch (16%). The M6 straps block about 14 of the 188
tracks under theirs (8%). The register files draw their current through M4
bars only 0.096 um wide, so their own M5 straps stand at a fifth of the
core pitch, and no point of a bar lies more than 0.54 um from a strap of
its net. The global router takes 10% of the remaining M6 and M7 capacity,
because the straps are already left out of it. On the final layout of run
``lay13`` the straps take 16.3% of the M7 and 7.7% of the M6 track
length (own strap check).

Static IR drop must stay within 3% of the supply on each rail, measured
from the M7 pins, with the SRAMs at 2.5 mW (256x128), 1.8 mW (256x64) and
1.2 mW (two-port). At three banks the macros take 25.1 mW (12.5, 5.4 and
7.2 mW), and the cells take the power of the workload run's activity.
Sign-off adds these figures to each SRAM's own power from its Liberty view
(2.9 mW for a single-port and 5.5 mW for a two-port macro on the workload),
so its drop is computed with 81 mW of macro power instead of 25 mW and is
an upper bound.

Clock tree
----------

``core_clk`` enters the north edge at x = 130.00 um, over the centroid of
its registers, so the trunk runs straight down to the first branch. The
position is fixed in the pin settings. On run ``lay13`` the placed
registers have their centroid at x = 135.8 um and y = 72.5 um, 5.8 um east
of the pin. ``fabric_clk`` enters at x = 10.24 um, beside the AHB pins. Its
99 registers stand along the north edge, around x = 94 um.

The netlist holds 42 clock gates (``ICGx2_ASAP7_75t_L``). Before the tree
is built, each gate is moved to the centroid of its registers. A gate whose
registers spread over more than 45 um (5th to 95th percentile) is copied
once for each cluster of them, found by k-means, one cluster per 45 um of
spread and at most one per 16 registers. A cluster with at least 16
registers on each side of an SRAM, within the SRAM's height, is split at
the SRAM's middle, and each side gets a copy of its own, so that the gated
wires need not cross the SRAM on the upper layers. A gated branch then
reaches its registers through about as much wire as the free tree, and the
tree builder can balance the two above the leaves. Run ``lay13`` has 40
copies, 19 in the segmenter, 10 in the transmit output, 9 in the banks and
2 in the send intake, for 82 gates in all.

The trees are built after placement on M4 to M7 with a BUFx24 root,
BUFx12 tree buffers and leaf clusters of at most 12 registers within
25 um, each driven by a BUFx8. The skew limit of the tree builder is 0 ps,
so the tree is built without skew on purpose. With a limit of 20 ps the
builder kept 36 ps back for skew spent on data paths. With a limit of zero
it spends none, and the repairs after the tree leave the tree as built.

The 20 SRAM clock pins (one per single-port macro, a read and a write
clock per register file) are taken off the nets before the tree is built.
Each of the 14 SRAMs then gets one buffer 2 um outside its pin edge. Its
input goes on the inner tree net whose timing brings the SRAM clock nearest
to 20 ps ahead of the registers closest to its pins. The early SRAM clock
eases the hold at the SRAM inputs. Only nets whose driver lies within 60 um
of the SRAM clock pin are candidates, and each tree net takes one SRAM
buffer, because three SRAM buffers hung up to 120 um from one inner net
made its whole subtree about 30 ps late after routing. A net takes a second
SRAM buffer only where every net in reach already holds one. On run
``lay13`` one net holds two, those of send table 1 and of bank 0's
context. The targets are given in section 12.

The trees of run ``lay13`` before routing are summarized below, as the
tree builder reported them.

==================================  ===================  ===================
Figure                              ``core_clk``         ``fabric_clk``
==================================  ===================  ===================
Register sinks                      15,507               99
Clock gates                         82 (40 copies)       None
Clock buffers                       1,551                11
Leaf buffers                        1,455                10
Buffer levels                       5 to 6               2
Clock wire (um)                     25,136               273
Insertion (ps)                      236.4 to 256.4       103.7 to 110.3
Skew (ps)                           20.0                 6.7
==================================  ===================  ===================

After detailed routing, a trim narrows the spread of the late arrivals at
the ``core_clk`` registers, SRAM clock pins aside, timed on the extracted
wires at SS with the late derate. Its target is 27 ps, because the check's
30 ps limit is about 31 ps of this spread. In each round, every topmost
tree buffer whose registers all arrive within 3 ps of the earliest or of
the latest arrival tries each buffer size of its threshold flavour and
keeps the one that narrows the spread most, as long as the worst setup
slack stays at least 30 ps and the worst hold slack at least 5 ps. A pass
makes up to three rounds and stops early once a round changes nothing or
the spread is within the target. Only the resized buffers then move in
legalization, only their nets are routed again, and the layout is
extracted again. The new routes move the arrivals, so the trim repeats on
the new extraction, up to three passes, while the spread stays above
27 ps, and a pass that resizes no buffer ends it. On run ``lay13`` the
spread after routing is 28.4 ps, and one pass resizes 3 tree buffers,
routes 5 nets again and leaves 24.3 ps.

After routing, the project's clock tree check
(``scripts/check_clock_tree.py``) on the final DEF and SPEF of run
``lay13`` reports the figures below, in ps, at the slow (SS) and fast
(FF) corners.

::

   corner clock       registers  ports   min ps  mean ps   max ps    skew  port off  insert max
   slow   core_clk        15507   4830    253.9    263.6    278.3    24.5       9.3         360
   slow   fabric_clk         99     79    118.2    120.4    126.7     8.5       6.2         180
   fast   core_clk        15507   4830    144.2    155.7    168.0    23.8      10.1           -
   fast   fabric_clk         99     79     67.0     69.5     75.0     8.0       5.6           -
   slow core_clk: 14 macro clock pins from 239.2 to 294.7 ps (not in the skew)
   fast core_clk: 14 macro clock pins from 135.2 to 177.5 ps (not in the skew)

The check passes. The skew of ``core_clk`` over all registers is 24.5 ps
at SS and 23.8 ps at FF, within the 30 ps budget, and at SS the 5th to
95th percentile of the register arrivals spans 15.9 ps (256.7 to 272.6 ps).
The mean insertion and the port registers meet their limits. The check
lists one clock pin per SRAM (the read clock of a register file), and
these pins are not counted in the skew.

The 60 um reach leaves fewer nets to choose from, so the SRAM buffers land
3.7 to 47.3 ps from their targets before routing. After routing, 2 of the
14 SRAM clock pins arrive ahead of the register mean at SS and 12 arrive up
to 31.1 ps after it. Hold at the SRAM inputs is still met, as everywhere
else (worst hold +5.4 ps at FF in the flow's timing report).


Timing budget
=============

Register paths
--------------

A core-clock path at the slow corner has 795 ps for logic and wire, derived
as below.

========================================  ==========
Item                                      ps
========================================  ==========
Period                                    1,000
Setup uncertainty                         -30
Clock-to-Q                                -60
Setup                                     -25
Scan mux of the SDFH cell                 -20
OCV (5% of the data path)                 -40
Clock skew                                -30
Logic and wire                            795
========================================  ==========

At 25 to 30 ps per simple gate at SS, this is about 27 gate levels. Every
path longer than that is pipelined in the RTL.

One-cycle loops
---------------

Two loops stay within one cycle by the architecture. They are the path pick
(eligibility flops, rotating first-one, winner clear and pointer) and the
bank update (result register, bypass, bit set, 128-bit first-zero search,
base advance and count, back to the result register). Both are built as
parallel-prefix trees and placed as compact clusters. They must place
within 750 ps, which keeps 45 ps of the 795 ps in reserve, because a loop
cannot be retimed or pipelined and any growth at routing can only be met by
sizing. Hold buffers on macro inputs must not share a net with a loop's
setup path. The planned depth of each loop is about 24 gate levels.

Macro paths
-----------

A macro read reaches its output pins 218 ps after the edge, or 240 ps with
the 10% derate. Its data is registered next to the macro before any logic.
Address and write data are launched from registers, and their hold of about
50 ps at every corner is met by hold buffers at the macro pins.

Port paths
----------

Port budgets are the external delay that the SDC assumes, counted from the
mean clock arrival at the registers. Every input goes to a register in the
port band with no logic between, and every output comes from a register
(ready and valid outputs pass one gate for the core reset, section 8.1). The
internal share of each budget is below. It is what remains of the period
after the budget, uncertainty, setup and scan mux (inputs) or clock-to-Q
(outputs), 30 ps of port-register skew and 5% OCV.

=================  ==========  ====================  =====================
Ports              Budget      Inputs internal (ps)  Outputs internal (ps)
=================  ==========  ====================  =====================
``sd_``            400 ps      470                   455
``ai_``            450 ps      425                   410
``rx_``            500 ps      375                   360
``ao_``            500 ps      375                   360
``pd_``            350 ps      520                   505
AHB                1.1 ns      1,190                 1,175
=================  ==========  ====================  =====================

LVT is the primary threshold flavour. SLVT is held to at most 32% of cells
by swapping only cells on failing paths.


Clock tree targets
==================

The core clock enters at the north edge of the west leg, above the centroid
of its registers (section 10.7). The tree is built on M4 to M7 to the
targets below.

================================  ==================  ================================
Target                            Value               Reason
================================  ==================  ================================
Skew at port registers            30 ps of the mean   Sign-off limit for ASAP7
Skew, all registers               30 ps               Reserved in the path budget
Insertion delay, ``core_clk``     about 300 ps        Derived below
Insertion delay, ``fabric_clk``   about 150 ps        Small domain at the north-west
Clock pin slew at typical         60 ps               Sign-off limit for ASAP7
================================  ==================  ================================

The farthest core sink is at the south-east corner of the south-east leg,
about 356 um of Manhattan route from the clock pin at x = 130 um (194 um
east and 162 um south). Buffered at about one stage per 55 um, that is
seven stages. One more stage drives the leaf clusters of at most 12
registers, and a register behind a clock gate has the gate as a further
stage. Nine stages of about 33 ps at the slow corner give about 300 ps. A
skew of 30 ps is then 10% of the insertion. Port budgets count from the
mean arrival, so the insertion does not reduce them.

The project's clock tree check measures every register clock pin on the
extracted layout at the slow and fast corners. It takes the skew from the
earliest to the latest register, the largest offset of a port register
from the mean, and the insertion delay, which may reach 20% over the value
above (360 ps for ``core_clk`` and 180 ps for ``fabric_clk``). Macro clock
pins are reported but are not part of the skew.

Run ``lay13`` meets every target of the check, as listed below.

=====================================  ===========  =========  ======
Figure (slow corner unless stated)     Measured     Target     Result
=====================================  ===========  =========  ======
``core_clk`` skew, all registers       24.5 ps      30 ps      Pass
``core_clk`` skew at the fast corner   23.8 ps      30 ps      Pass
``core_clk`` port registers from mean  9.3 ps       30 ps      Pass
``core_clk`` insertion, min to max     253.9 to     \-
                                       278.3 ps
``core_clk`` insertion, mean           263.6 ps     360 ps     Pass
``fabric_clk`` skew                    8.5 ps       30 ps      Pass
``fabric_clk`` insertion, mean         120.4 ps     180 ps     Pass
=====================================  ===========  =========  ======


Verification
============

The specification and the Python reference model come before the RTL. The
self-checking top-level testbench is written from the specification by an
author other than the RTL's. It runs in the simulator with the project's own
models of the four macro views and of the clock-gate cell. Each run is
selected by ``+test=NAME`` and prints ``BENCH PASS`` as its last line. The
runs below make up the bench, at most 12 runs and under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Coverage
   * - ``workload``
     - Sustained traffic of three peers' sends interleaved, no loss, sinks
       ready. No NACK and no strip may occur. Measures the throughput
       figures and gives the activity for power
   * - ``loss``
     - Dropped packets with holes in three 32-packet blocks. All NACK
       entries, their order and the first entry's latency of at most 8
       edges. A gap revealed by packet 0 of the next message on the path
       gives one empty lossy NACK, a strip and no retransmit (case SR-5).
       Gap NACKs over 1, 127 and 128 holes from the base in every bank.
       Every ACK/NACK path belongs to its message's peer
   * - ``reorder``
     - Same-path headers 1, 2 and 3 cycles apart through busy and idle
       banks, with no false gap, sequences 11, 10 and 12 on a path that
       expects 10, 1 to 6 cycles apart, with exactly one gap (case SR-6),
       a full bitmap row in every bank, and reordering across paths (model
       case P2)
   * - ``bank_conflict``
     - Back-to-back packets to one row and to one bank at full rate, each
       taken at no more than 0.6 headers per cycle, rows X, Y, X of one
       bank back to back, and sweeps forced between packets of one row
       (model case P1). An overload of the top bank (section 5.9) with no
       header lost, and headers to the last context and the first past
       the range
   * - ``backpressure``
     - ``pd_ready`` and ``ao_ready`` held low for random periods, stable
       valid and data, ``rx_ready`` credit, no loss
   * - ``window``
     - A message of 16,777,215 bytes (4,096 packets) with window stalls,
       one whose last packet is lost, and a 300-packet message whose first
       128 packets are lost, recovered through a probe and the sweep (model
       case M4)
   * - ``total_loss``
     - Every packet of a message dropped, recovered by a probe. Reuse of a
       send slot on the same context, with a late final ACK and late probes
       of the earlier message, also after the next message opened the
       context without its packet 0 (model cases M1 to M3). All 512 slots
       outstanding, each probed twice on its own age. Every context of the
       range is taken and completed by a message
   * - ``strip``
     - Strip and refill of a path in each of T1, T2 and T3, strip against
       refill, refills against T3 writes on each path-table macro, and a
       group with no eligible path
   * - ``sweep``
     - Lost tail packets recovered by the context sweep, sweep NACK path
   * - ``ahb``
     - Register map, reset values, access rules, sizes, unmapped addresses,
       back-to-back accesses, an address phase held by another slave's
       wait states, counters, the bank count in ``STATUS``
   * - ``core_reset``
     - Core reset alone in mid-traffic and in mid-access, outputs during
       reset, an access on every port in the first cycle after it ends,
       gated registers reset
   * - ``fabric_reset``
     - Fabric reset alone in mid-access with traffic running, an access in
       the first cycle after it ends

Every run checks that each packet descriptor carries its message's
generation and each ACK/NACK bit 0 of its context's generation, and its
receive reference applies the rules of section 5.4. Each model case is
labelled in the printout, and the counters are read after every case.

The ``workload`` run prints ``FIGURE tx_packets_per_cycle`` and
``FIGURE rx_packets_per_cycle``, each measured over a steady window with
the sinks ready, as packet transfers divided by cycles. Both must be at
least 1.0, and 1.0 is the planned value. The receive figure holds only
while the traffic keeps the bank rule of section 5.9. The measured figures
are recorded in the run table when the run has been made.

The bench builds against either level. The define ``BENCH_BANKS`` sets its
bank count (``DEFAULT_BANKS`` if not given) and ``BENCH_TOP`` the top it
instantiates (``gatun_sar`` if not given). The design file of the
four-bank derivative sets them to 4 and ``gatun_sar_4bank``, so no
parameter of the design is overridden. Every read of ``STATUS`` is checked
against the bench's bank count.

The overload case of the ``bank_conflict`` run offers 150 headers at one
per cycle, five of every eight to the top bank, and prints the receive rate
from the first to the last of them as ``overload: rx headers per cycle``.
The rate is below 1.0 by the rule of section 5.9 and is not judged, but the
run fails if a header is lost or a message does not complete. It measured
0.852 headers per cycle over 176 cycles at both three and four banks.

The message model and the pipeline model are written in Murphi at the
smallest size at which requests collide. The message model has two peers,
two paths and loss, and treats a message that a state does not expect as
an error. The pipeline model steps the bank and the loss inference cycle by
cycle, with back-to-back packets on one row and on one path, with every
table and only the stalls and bypasses of this specification. Both check
ownership, data, order and deadlock, and each counterexample becomes a
bench case.

The project's own scripts add a scan shift simulation through every chain,
a short four-state simulation in which no control output is unknown after
reset, and the checks of the targets that sign-off does not measure
(utilization of the L, strap track shares, layers used, threshold-flavour
shares, skew and insertion delay). Sign-off checks the bench on the RTL and
the netlists, coverage, mutants, equivalence, crossings, timing in both
modes at the SS, TT and FF corners with 5% OCV, the physical checks and IR
drop.


RTL freeze
==========

RTL freeze is declared at commit 62d98c2, with three banks. The placed
design at W = 320 um (commit e250b9a) used 11,044 um2 of cells and
10,721 um2 of macros, 53.1% of the L, so 52% gives

   W = sqrt((11,044 + 10,721) / (0.4 * 0.52)) = 323.5 um,

rounded up to W = 324 um. The frozen outline is therefore W = 324 um and
H = 162 um (at least the 136 um that a bank column needs), with the notch
from x = 194.4 um and y = 81 um and an L of 41,990 um2. Placed at that
outline the design uses 52.2% of the L, and 54.5% once the clock trees and
hold buffers are in (floorplan check of the freeze run).

From freeze on, an RTL change needs a reason from a report, a review or a
failing test. Changes to the bench, the constraints and the layout scripts
go on.


Four-bank derivative
====================

Level
-----

The derivative ``gatun_sar_4bank`` carries the planned memory set: four
reassembly banks, 16 SRAM macros and 1,024 contexts. Its top module wraps
``gatun_sar`` with NUM_BANKS = 4 under the instance name ``u_core`` and has
the same ports, so both abstracts can sit in one library. Function, clocks,
resets, modes, corners, port budgets and targets are those of
``gatun_sar``. The level is built by the same scripts in a folder of its
own (``make DESIGN=gatun_sar_4bank``) and signed off by
``signoff/gatun_sar_4bank.toml``.

Every cell of the derivative is named below ``u_core.``. The SDCs, the
crossing entries of the sign-off configuration and the scripts that sort
cells by unit take this path from one variable, which is empty for
``gatun_sar`` (``CORE_PATH`` in the SDCs and the flow, ``core_path`` in
the sign-off configurations). ``STATUS.extra_banks`` reads 1, so software
can tell the levels apart (interface, register map).

The three-bank level stays as released. ``make`` and ``make signoff``
rebuild its final DEF and compare it with the SHA-256 of release 1.3
(``signoff/gatun_sar.release.sha256``), and fail on any difference.

Outline
-------

The outline follows the rule of the three-bank level: 52% utilization of
the L on the placed design after the scan swap, with W on steps of 2.16 um
so that H/2 stays on the rows and 0.6 W on the tracks. The derivative
synthesizes to 83,776 cells, 17,171 of them registers. Placed at the
plan's estimate, it holds 13,203 um2 of cells and 12,828 um2 of macros,
which gives

   W = sqrt((13,203 + 12,828) / (0.4 * 0.52)) = 353.8 um.

The plan's estimate and the step below it give the utilizations below
(placed DEF of run ``lay13``, cells without taps).

===========  ==========  ============  ===========
W (um)       H (um)      L (um2)       Utilization
===========  ==========  ============  ===========
347.76       173.88      48,375        53.8% (estimate)
349.92       174.96      48,978        53.1%
===========  ==========  ============  ===========

W = 349.92 um is kept, the plan's estimate, although the rule now asks for
353.8 um, and the placed design stands above 52% as at three banks. Of the
two steps it is the one that leaves the bank columns their 14 um channels
and corner gap. The die is 61,222 um2, which is the goal of the
derivative's configuration. The notch runs from x = 209.95 um and
y = 87.48 um.

Macro placement
---------------

The macro script places the 16 macros by the rules of the three-bank
level. The four bank columns stand in two facing pairs, and the second
pair stands back to back with the first, kept 0.088 um apart for M4's
wide-metal spacing, as the send tables are. The macros stand as below
(lower-left corner in um).

===================  ===================  ========  ========  ===========
Macro                Master               x         y         Orientation
===================  ===================  ========  ========  ===========
ACK/NACK in queue    fakeregfile_64x64    14.016    14.016    R0
Loss table 0         fakeregfile_128x64   32.400    14.016    R0
Loss table 1         fakeregfile_128x64   50.784    14.016    R0
Send table 0         fakeram_256x128      53.232    90.672    R0
Send table 1         fakeram_256x128      70.040    90.672    MY
Bank 0 bitmap        fakeram_256x128      100.760   0.288     MY
Bank 0 context       fakeram_256x64       100.760   84.576    MY
Bank 1 bitmap        fakeram_256x128      131.520   0.288     R0
Bank 1 context       fakeram_256x64       131.520   84.576    R0
Bank 2 bitmap        fakeram_256x128      148.328   0.288     MY
Bank 2 context       fakeram_256x64       148.328   84.576    MY
Bank 3 bitmap        fakeram_256x128      178.944   0.288     R0
Bank 3 context       fakeram_256x64       178.944   84.576    R0
Path table 0         fakeregfile_128x64   296.512   39.840    MY
Path table 1         fakeregfile_128x64   318.912   39.840    R0
ACK/NACK out queue   fakeregfile_64x64    341.280   14.016    R0
===================  ===================  ========  ========  ===========

The channels are 14 um in each bank pair (13.9 um in the second, after the
spacing), 14 um for the segmenter and the corner gap, and 39.2 um for the
intake band west of the send tables. The contexts end 48 um below the
north row edge. The pins are placed by the rules of the three-bank level,
with ``core_clk`` at x = 130 um, 15.7 um west of the centroid of the
derivative's registers (145.7 um at placement).

Register placement against the plan
-----------------------------------

The plan places the path picker's eligibility and pointer-mask registers
between its tables and the ``pd_`` pins, and the steering FIFO between the
``rx_`` pins and the bank columns. Guides that held these registers in
boxes by the plan were tried and raised global-route overflow two to three
times or starved the clock tree near the send tables (run records, Four-bank
derivative layout). The derivative is placed without them, and the medians
of these registers remain away from the plan, as at three banks (placed
design of run ``lay13``, in um).

==================================  ==============  ==============  ========================================
Registers                           Three banks     Four banks      Plan
==================================  ==============  ==============  ========================================
Picker eligibility and pointer      (179.7, 137.4)  (173.6, 151.7)  x 256 to 350, y 40 to 87, by the tables
Steering FIFO                       (253.3, 48.1)   (268.1, 70.2)   x 59 to 101, y 0 to 80
Send intake                         (29.2, 87.8)    (27.9, 96.9)    intake band, x 14 to 53
Banks (median of the bank medians)  (217, 24)       (243, 32)       channels of the bank pairs
==================================  ==============  ==============  ========================================

Clock tree at four banks
------------------------

The derivative's tree follows the rules of the Clock tree section, with the
settings of the three-bank level, which were chosen for the derivative on
the trials recorded in the run records (Clock tree skew, Settings for the
derivative):

==================================  ==============  ==============
Setting                             Three banks     Four banks
==================================  ==============  ==============
Gate cluster split at an SRAM       on              on
Gate copied above a spread of       45 um           45 um
Leaf cluster                        12 registers    12 registers
==================================  ==============  ==============

A gate cluster with at least 16 registers on each side of an SRAM, within
the SRAM's height, gets a copy on each side. Without the split, with gate
copies only above a spread of 60 um and leaf clusters of 16 registers, the
registers of one copy of bank 1's data gate lay on both sides of bank 3's
column at the inner corner, the router took that gated trunk round the
full M6 and M7 tracks there, and the skew was 46.2 ps at SS.

The netlist of the derivative holds 48 clock gates, and run ``lay13`` adds
54 copies, for 102 gates in all. The trim after routing (section 10.7)
finds a late spread of 35.1 ps. Its first pass resizes 3 tree buffers and
routes 6 nets again, which leaves 32.6 ps, and its second resizes 5 and
routes 8 nets again, which leaves 28.2 ps. A third pass finds no buffer to
resize. The project's clock tree check then gives a ``core_clk`` skew of
25.8 ps at SS and 22.3 ps at FF, a mean insertion of 284.1 ps at SS, and
port registers within 11.8 ps of the mean.
