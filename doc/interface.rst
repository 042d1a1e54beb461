=========================
Gatun-SAR interface
=========================

.. sectnum::
   :depth: 2

.. contents::
   :depth: 1
   :local:


Ports
=====

Gatun-SAR has five stream ports on ``core_clk``, an AHB-Lite slave on
``fabric_clk``, two clocks with their resets, and the scan ports. The field
layout of every stream word is given in the Gatun-SAR specification,
section 3.

The table below lists every port. All transfers take place on the rising
edge of the clock given. The budget is the external delay that the SDC
assumes, counted from the mean clock arrival at the registers, with a
minimum of 0. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output loaded with 10 fF. Edge is the side of the outline that carries the
pin.

=================  =====  =====  ==============  ============  ==========
Port               Dir    Width  Clock           Edge          Budget
=================  =====  =====  ==============  ============  ==========
``core_clk``       in     1                      North
``core_rst_n``     in     1      asynchronous    North
``fabric_clk``     in     1                      North
``fabric_rst_n``   in     1      asynchronous    North
``sd_valid``       in     1      ``core_clk``    West          400 ps
``sd_data``        in     256    ``core_clk``    West          400 ps
``sd_ready``       out    1      ``core_clk``    West          400 ps
``ai_valid``       in     1      ``core_clk``    West          450 ps
``ai_data``        in     64     ``core_clk``    West          450 ps
``ai_ready``       out    1      ``core_clk``    West          450 ps
``rx_valid``       in     1      ``core_clk``    South         500 ps
``rx_data``        in     128    ``core_clk``    South         500 ps
``rx_ready``       out    1      ``core_clk``    South         500 ps
``ao_valid``       out    1      ``core_clk``    South         500 ps
``ao_data``        out    64     ``core_clk``    South         500 ps
``ao_ready``       in     1      ``core_clk``    South         500 ps
``pd_valid``       out    1      ``core_clk``    Notch         350 ps
``pd_data``        out    192    ``core_clk``    Notch         350 ps
``pd_ready``       in     1      ``core_clk``    Notch         350 ps
``ahb_hsel``       in     1      ``fabric_clk``  North         1.1 ns
``ahb_haddr``      in     12     ``fabric_clk``  North         1.1 ns
``ahb_htrans``     in     2      ``fabric_clk``  North         1.1 ns
``ahb_hwrite``     in     1      ``fabric_clk``  North         1.1 ns
``ahb_hsize``      in     3      ``fabric_clk``  North         1.1 ns
``ahb_hwdata``     in     32     ``fabric_clk``  North         1.1 ns
``ahb_hready``     in     1      ``fabric_clk``  North         1.1 ns
``ahb_hreadyout``  out    1      ``fabric_clk``  North         1.1 ns
``ahb_hresp``      out    1      ``fabric_clk``  North         1.1 ns
``ahb_hrdata``     out    32     ``fabric_clk``  North         1.1 ns
``scan_en``        in     1      both            North         2 ns
``scan_mode``      in     1      both            North         2 ns
``scan_in``        in     16     both            North         2 ns
``scan_out``       out    16     both            North         2 ns
=================  =====  =====  ==============  ============  ==========

North means the north edge of the west leg, and Notch the notch's south
edge. The 838 signal pins split into 324 on the west edge, 196 on the south
edge, 194 on the notch and 124 on the north edge. The scan budget is 20% of
the 10 ns shift period. In functional mode ``scan_en`` and ``scan_mode``
are held at 0.


Stream transfers
================

Handshake
---------

The rules below hold for every stream port (``sd_``, ``ai_``, ``rx_``,
``ao_``, ``pd_``).

* A transfer takes place on a rising edge of ``core_clk`` with valid and
  ready both high.
* Once valid is high, the sender holds it high and holds data unchanged
  until the transfer. This binds the NIC on ``sd_``, ``ai_`` and ``rx_``,
  and the block on ``pd_`` and ``ao_``.
* Valid never waits for ready. Ready may be high without valid.
* The block's ready and valid outputs come from registers, each through one
  gate with the core reset from its synchronizer. They never depend on the
  valid or ready inputs in the same cycle.
* No transfer takes place on any port inside a core reset, because the
  gate holds every ready and valid output low from the fall of
  ``core_rst_n``.
* ``pd_ready`` and ``ao_ready`` may be held low for any time. Nothing is
  lost, and the block applies backpressure to its inputs.

Send descriptors in
-------------------

``sd_ready`` is high only when ``CONTROL.tx_enable`` is set, the core
domain is out of reset with its path tables initialized (about 130 cycles
after the release edge, before ``STATUS.init_done`` is set), and a send slot
and an active-send context are free. It is also low for the one cycle after a
retransmit or probe read of the send table was refused by the intake's
write. Each transfer counts ``send_accepted``.

ACK/NACK in
-----------

``ai_ready`` is high while the path tables are initialized (about 130
cycles after the release edge, before ``STATUS.init_done`` is set) and the
64-entry in queue has room. Every accepted message is acted on in arrival
order by the dispatch rules of the specification, section 4.3. A message
for a slot that is not outstanding, or whose bit 63 differs from bit 0 of
the slot's current generation, is dropped without effect.

Behind the queue's memory, its registers and the retransmit unit's buffers
hold up to nine more messages. While the expansion of a NACK is held, 73
messages are taken before ``ai_ready`` falls. While ``pd_ready`` is held
low, about 80 NACKs with one hole each are taken, because their retransmits
move on into the transmit stages.

RX headers in
-------------

``rx_ready`` is high once every table is initialized (about 260 cycles after
the release edge, with ``STATUS.init_done``), while every bank FIFO of eight
entries has room for three more headers after the bank's take in this
cycle (specification, section 5.3). It stays high at one header per cycle
while no bank receives more than one header every second cycle for longer
than its FIFO absorbs (specification, section 5.9). Each transfer counts
``rx_packet``. Headers are accepted and dropped while ``CONTROL.rx_enable``
is 0.

Packet descriptors out
----------------------

A ``pd_`` word is offered for every packet of every accepted send, every
retransmit requested by a NACK and every probe. Every word carries the
generation of its send slot in bits 191:190. Each transfer counts
``tx_packet``, and each with the retransmit flag also ``tx_retransmit``.
Retransmits and probes go ahead of new packets. Packets of one send leave
in packet order. Packets of different sends leave in the round-robin order
in which the segmenter issued them, and a packet already issued keeps its
place when another send becomes eligible.

ACK/NACK out
------------

An ``ao_`` word is offered for every ACK and NACK entry of the
specification, section 5.4. Each transfer counts ``ack_sent`` (kinds 0
and 1) or ``nack_sent`` (kinds 2 and 3). With the bank idle, the out queue
empty and ``ao_ready`` high, the first NACK entry for a gap is transferred
on the seventh rising edge after the ``rx_`` transfer edge. The limit is
eight edges. The entries of one gap follow on consecutive cycles while
``ao_ready`` is high.


Requests that meet on one resource
==================================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free. In the last case
every listed outcome is correct and the testbench must accept any of them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Bank row
     - Two packets for one context back to back
     - Applied in arrival order. The second packet sees the first one's bit,
       count and base through the same-row bypass. If both carry the same
       packet index the second counts ``rx_duplicate``. The ACK/NACK
       entries of the first go out before those of the second
   * - Bank row
     - A sweep visit and a packet
     - Order free. If the sweep goes first it may send NACKs for holes that
       the packet fills, and the packet then clears the sweep mark. If the
       packet goes first it clears the mark, and the sweep sets it again
       without a NACK
   * - Bank row
     - A header one generation ahead of an active context of its slot, or
       two or three ahead of an active or done one
     - One ahead is dropped (``rx_dropped``). Two or three ahead is stale,
       counts ``rx_duplicate`` and sends no ACK. The context is unchanged
       either way. A gap flag on either sends one lossy NACK with an empty
       mask and the header's slot, path and generation bit
   * - Bank row
     - A header one generation ahead of a done context of its slot
     - The context is opened for the next message of the slot
   * - Bank
     - Packets for different contexts of one bank
     - Applied in arrival order, one every second cycle, never on a
       write-back edge, and only while the bank's record queue has a free
       entry
   * - Out queue
     - Entries from different banks
     - Order free between banks. Entries of one bank keep their order
   * - Path-table write port
     - Pick write-back (T3) against a strip or refill of the path in T1
       to T3
     - Merged into the T3 write. The picked packet keeps its sequence, the
       table gets the sequence plus one. A strip leaves tokens 0 and the
       path is not re-armed, a refill leaves ``token_max`` and re-arms an
       enabled path if ``token_max`` is above 0. A strip wins over a refill
       in the same write
   * - Path-table write port
     - Strip or refill of a path not in flight against a pick write-back
       to the same macro
     - The pick writes first. The strip or refill waits in the side-write
       lane of that macro for the next cycle in which T3 does not write
       it, and neither is lost. The lane of the other macro goes on
   * - Side-write lane
     - Strip against a waiting refill in the lane of one macro
     - The strip goes first and the refill waits. The refill walk steps on
       only when the lane of its next path is free
   * - Eligibility flop
     - Refill against a pick of the same path
     - A refill never sets the flop of a path in T1 to T3. A stripped path
       is not picked again before a refill with ``token_max`` above 0
       reaches it. Packets picked before the strip still leave
   * - Send-table port
     - Intake write against a retransmit or probe read of the same macro
     - The intake write goes first. The refused read drops ``sd_ready`` for
       the next cycle and gets the macro within two cycles. A read of the
       other macro goes ahead in the same cycle. Neither is lost. The two
       never address one slot, except when a slot is freed by a final ACK
       and reused before a queued retransmit of it reads. That read then
       returns the new message and its generation, and the retransmit is
       a valid packet of the new message. Either order is correct
   * - Send slot
     - ACK/NACK of an earlier generation against the slot's current
       message
     - Dropped when bit 63 differs from bit 0 of the slot's generation,
       without restarting the age. A dropped NACK with lossy path strips
       nothing
   * - Active-send context
     - Final ACK against the issue of the send's last packet
     - Order free. The last packet may or may not leave
   * - Send slot
     - Any inbound message against the slot's probe in one cycle
     - Order free. The probe may or may not issue, and the age restarts
   * - Send slot
     - Final ACK against a retransmit or probe of the slot that the
       retransmit unit has taken
     - The packet still leaves, with the entry and generation read from the
       send table. A probe not yet taken is cancelled
   * - Send slot
     - Probe of a send that waits at its window edge
     - The probe carries the last packet even if the segmenter has not
       issued it. The receiver drops it as outside the window, but it opens
       the context, and the sweep then sends NACKs for the holes
   * - AHB crossing
     - Back-to-back accesses
     - Completed in issue order, one at a time. Each completes when the
       acknowledge rises, and the next request waits for the acknowledge
       to fall. A read after a write to the same register returns the
       written value

Path-table conflicts are seen at the ports as the path, sequence and
retransmit fields of ``pd_data`` and the ``path_stripped`` count. The
testbench checks that the sequences of a path are consecutive, that no
packet uses a path with no tokens left, and that no pick of a stripped path
follows its strip until a refill has reached it.


AHB-Lite slave
==============

Accesses
--------

The slave takes a transfer in an address phase with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` high (NONSEQ or SEQ, each taken as a
single access). IDLE and BUSY get a zero-wait OKAY. The rules below apply to
a transfer that is taken.

* Only word accesses (``ahb_hsize`` = 2) are served. Any other size gets an
  ERROR response and changes nothing. ``ahb_haddr[1:0]`` are ignored.
* An unmapped address reads 0 and ignores writes, with OKAY.
* A write to a read-only register is ignored, with OKAY.
* The data phase is held with ``ahb_hreadyout`` low until the fabric side
  sees the core's acknowledge rise. The access then completes with OKAY,
  and read data is valid in the cycle in which ``ahb_hreadyout`` rises.
  The request of the next access is raised only after the acknowledge has
  fallen.
* An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low
  and ``ahb_hresp`` high, the second with both high.
* ``ahb_hrdata`` is cleared at every address phase, so it is 0 in an ERROR
  response and for a write.

The number of wait states depends on the phase of the two clocks. An access
from idle takes about four ``fabric_clk`` cycles. An access that follows
at once may wait longer, for the acknowledge of the earlier access to
fall. The testbench must not depend on the count.

Resets
------

The slave behaves as below around a reset of either domain. A domain is in
reset from the fall of its reset pin to its release edge, the second rising
edge of its own clock after the pin rises. Each reset pin also clears a
reset synchronizer in the other domain, and that far view passes a two-flop
synchronizer of the far clock before any logic uses it. The fabric side
therefore sees the core reset from the second ``fabric_clk`` edge after
``core_rst_n`` falls until the fourth ``fabric_clk`` edge after it rises,
and the core side sees the fabric reset in the same way in ``core_clk``
edges. The slave drives its request to the core only while an access waits
for the acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Access while the fabric side sees the core in reset
     - ERROR response. No register changes
   * - Core reset asserted while an access is held
     - The access ends with an ERROR response once the fabric side sees the
       reset, unless the acknowledge was seen first. The configuration
       returns to its reset values either way
   * - Access whose address phase is taken on the first four ``fabric_clk``
       edges after the core reset pin rises
     - ERROR response, because the fabric side still sees the core in
       reset. Later accesses complete with OKAY and read reset values
   * - Access while the fabric domain is in reset
     - Not taken. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the
       first ``fabric_clk`` edge after ``fabric_rst_n`` falls
   * - Fabric reset asserted while an access is held
     - The access is abandoned. A write is either done in full or not at
       all, and the order is free. The core keeps its configuration and
       traffic
   * - Access in the first cycle after the fabric release edge
     - Held until the core side has seen the release, by the fourth
       ``core_clk`` edge after the pin rises, then completed with OKAY

Neither side sees a stale request or acknowledge after a reset of the other
alone, because each holds its half of the handshake idle while either reset
is active.


Registers
=========

Register map
------------

The registers below sit in the core domain and are reached through the AHB
slave. Offsets are byte addresses in the 4 KB space of ``ahb_haddr``. A
core reset returns every register to its reset value, and a fabric reset
changes none.

======  ===============  ======  ==========  ===================================================
Offset  Name             Access  Reset       Fields
======  ===============  ======  ==========  ===================================================
0x000   ID               RO      0x47534152  [31:0] identifier ("GSAR")
0x004   CONTROL          RW      0x00000000  [0] tx_enable, [1] rx_enable
0x008   TOKENS           RW      0x00000010  [7:0] token_max, [23:8] refill_interval
0x00C   SWEEP            RW      0x00010000  [19:0] sweep_interval (cycles)
0x010   PROBE            RW      0x00000004  [3:0] probe_intervals, 0 turns probes off
0x014   STATUS           RO      see below   [0] init_done, [5:4] extra_banks
0x020   PATH_ENABLE0     RW      0x00000000  Bit i enables path i
0x024   PATH_ENABLE1     RW      0x00000000  Bit i enables path 32 + i
0x028   PATH_ENABLE2     RW      0x00000000  Bit i enables path 64 + i
0x02C   PATH_ENABLE3     RW      0x00000000  Bit i enables path 96 + i
0x030   PATH_ENABLE4     RW      0x00000000  Bit i enables path 128 + i
0x034   PATH_ENABLE5     RW      0x00000000  Bit i enables path 160 + i
0x038   PATH_ENABLE6     RW      0x00000000  Bit i enables path 192 + i
0x03C   PATH_ENABLE7     RW      0x00000000  Bit i enables path 224 + i
0x040   SEND_ACCEPTED    RO      0x00000000  [31:0] count
0x044   SEND_COMPLETED   RO      0x00000000  [31:0] count
0x048   TX_PACKET        RO      0x00000000  [31:0] count
0x04C   TX_RETRANSMIT    RO      0x00000000  [31:0] count
0x050   TX_PROBE         RO      0x00000000  [31:0] count
0x054   PATH_STRIPPED    RO      0x00000000  [31:0] count
0x058   RX_PACKET        RO      0x00000000  [31:0] count
0x05C   RX_DROPPED       RO      0x00000000  [31:0] count
0x060   RX_DUPLICATE     RO      0x00000000  [31:0] count
0x064   GAP_DETECTED     RO      0x00000000  [31:0] count
0x068   ACK_SENT         RO      0x00000000  [31:0] count
0x06C   NACK_SENT        RO      0x00000000  [31:0] count
======  ===============  ======  ==========  ===================================================

Unlisted bits read 0 and ignore writes. Writes to the configuration take
effect within a few cycles of the access and apply to later picks,
refills, sweep visits and headers.

``STATUS.extra_banks`` is a constant that reads ``NUM_BANKS - 3``, so
software can tell how many contexts the block has (256 per bank). It reads
0 on ``gatun_sar`` at its default three banks (contexts 0 to 767) and 1 on
``gatun_sar_4bank`` (four banks, contexts 0 to 1,023). The reset value of
STATUS is therefore 0x00000000 on ``gatun_sar`` and 0x00000010 on
``gatun_sar_4bank``, with ``init_done`` rising once the tables are
initialized. A header to a context at or above 256 times the bank count is
dropped and counted in ``RX_DROPPED``.

Counters
--------

Each counter counts one event per cycle at most and wraps at 2^32. A read
returns the value at the moment the core performs the access, so events in
the same cycles as the access may or may not be included. The events are
listed below.

==================  ==================================================================
Counter             Event
==================  ==================================================================
SEND_ACCEPTED       ``sd_`` transfer
SEND_COMPLETED      Final ACK that frees a slot
TX_PACKET           ``pd_`` transfer
TX_RETRANSMIT       ``pd_`` transfer with the retransmit flag, probes included
TX_PROBE            Probe issued by the slot sweep
PATH_STRIPPED       Strip applied to a path
RX_PACKET           ``rx_`` transfer
RX_DROPPED          Header dropped (``rx_enable`` 0, context out of range, context
                    active for another slot or one generation behind the header,
                    outside the window or past the last packet)
RX_DUPLICATE        Header for a packet already received, for a done context of
                    the same slot and generation, or stale (two or three
                    generations ahead of its context)
GAP_DETECTED        Header with a path-sequence gap
ACK_SENT            ``ao_`` transfer of kind 0 or 1
NACK_SENT           ``ao_`` transfer of kind 2 or 3
==================  ==================================================================
