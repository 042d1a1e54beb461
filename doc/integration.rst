==============================
Gatun-SAR integration notes
==============================

.. sectnum::
   :depth: 2

.. contents::
   :depth: 1
   :local:


Block
=====

Gatun-SAR is the segmentation, path-spraying and reassembly engine behind the
NIC's two 800GbE ports. It is delivered as one hard block, ``gatun_sar``, on
ASAP7 with the metal stack cut to M1 to M7, closed at 1.0 GHz at the slow
corner. It is built with three reassembly banks and 14 SRAM macros. Its
ports and registers are specified in the Gatun-SAR interface document, and
its design in the Gatun-SAR specification.


Clocks
======

The block takes two clocks on the north edge of its west leg.

==============  ==========  ==================================================
Clock           Frequency   Relation
==============  ==========  ==================================================
``core_clk``    1.0 GHz     Clocks every stream port and the block's datapath
``fabric_clk``  400 MHz     Clocks the AHB-Lite slave. Asynchronous to
                            ``core_clk``, with no phase relation required
==============  ==========  ==================================================

Both clocks are used at the block boundary as they are, with no divided or
forwarded clock. Every crossing between them is inside the block and is
synchronized there. Both clocks must run while either reset is asserted,
because the registers are reset synchronously.

The stream ports are timed against ``core_clk`` with the budgets of the
interface document, counted from the mean clock arrival at the block's port
registers. The block holds its port registers within 30 ps of that mean.
The first layout held them within 21.2 ps of a mean insertion of 305 ps at
the slow corner (flow run on the RTL of commit 7abe13a).


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and
released independently and in either order. Each must be held low for at
least 10 ns (four ``fabric_clk`` cycles) with both clocks running, so that
both domains see it. At power-up both are asserted until both clocks run.

A core reset alone clears every send, context, queue, counter and
configuration register. The block's ready and valid outputs fall as soon as
``core_rst_n`` falls, through a gate from the reset synchronizer, and the
stream ports take no transfer until the reset ends. A fabric reset alone
resets the AHB slave, and traffic continues. The AHB slave answers with
ERROR while the core domain is in reset.

A core reset at one end of a path loses all of that end's state, but the far
end keeps its contexts for the lost messages active and keeps expecting the
old path sequences, which restart at 0 after reset. A core reset at one end
must therefore be followed by a core reset at the other end before traffic
between the two resumes.

In functional mode ``scan_en`` and ``scan_mode`` are tied low.


Outline and pins
================

The block is an L, 324 um by 162 um as frozen at commit 62d98c2, with its
north-east corner (from x = 194.4 um and y = 81 um) notched for the host DMA
engine. The
die is the L polygon itself, so the notch is outside the block and free on
every layer. The block's rows and grid stay 0.27 um (one row) inside the
die. H = W/2 and the notch stands at 0.6 W and 0.5 H.

The pins are placed on the edges below. Positions are from the south-west
corner of the block and were taken at W = 320 um, before freeze; the
layout script places them from the outline's dimensions, so at W = 324 um
they shift with the edges.

===================================  ==================================  ==================
Edge                                 Ports                               Span (um)
===================================  ==================================  ==================
West                                 ``ai_``, ``sd_``                    y 10 to 150
South, west leg                      ``rx_``                             x 10 to 53.68
South, south-east leg                ``ao_``                             x 290.99 to 310
Notch, south edge (y = 80 um)        ``pd_``                             x 202 to 310
Notch, west edge                     None
North, west leg                      Clocks, resets, scan, AHB           x 10 to 27.86
East                                 None
===================================  ==================================  ==================

The packet descriptors therefore meet the DMA engine in the notch. The block
uses every layer of the stack, so chip routing goes around the L and never
over it.


Power
=====

The chip grid feeds the block on M7 only. The block's M7 straps run
north-south over each leg and are its supply pins, at the pitch and offset
given in the LEF abstract (0.544 um straps, a VDD and VSS pair every
8.64 um). The chip grid connects by M7 shapes that overlap those pins. The
block's own grid takes at most 25% of the M7 tracks and 15% of the M6
tracks.

The block keeps its static IR drop within 3% per rail, measured from its M7
pins. The chip grid's drop to those pins adds to it and belongs to the
chip's own share of the supply budget.


Metal stack
===========

The block is built on the kit's stack with M8, M9, V7 and V8 removed from
the technology LEF, the RC set and the extraction rules, by a script of the
block's build. The GDS and the DEF hold no shape on those layers. The kit's
DRC and LVS decks apply unchanged.


Hand-off views
==============

The build produces the views below.

==================  ==============================================================
View                Content
==================  ==============================================================
GDS                 Merged layout on M1 to M7, cells and macros included
LEF abstract        L-shaped outline with the notch, signal pins on their edges,
                    M7 supply pins, obstructions on M1 to M7 over the L only
Liberty             Interface timing of the block at SS, TT and FF. Figures that
                    rest on the typical-only SRAM models are estimates
Netlist             Verilog of the routed block, with scan chains
SPEF                Parasitics extracted on the derived stack
SDC                 One file each for the ``func`` and ``shift`` modes
==================  ==============================================================


Programming
===========

Software brings the block into service in the order below after a core
reset.

#. Wait until ``STATUS.init_done`` reads 1.
#. Write ``PATH_ENABLE0`` to ``PATH_ENABLE7`` for the paths that are bound
   to peers.
#. Write ``TOKENS`` with ``token_max`` and ``refill_interval``.
#. Write ``SWEEP`` with ``sweep_interval``.
#. Write ``PROBE`` with ``probe_intervals``.
#. Write ``CONTROL`` with ``tx_enable`` and ``rx_enable`` set.

A path becomes eligible when the refill engine first reaches it after it is
enabled, which takes up to ``256 * (refill_interval + 1)`` cycles. One path
supplies at most ``token_max`` packets in that time.

The context sweep sends NACKs for a context that has made no progress for
one to two sweep intervals. ``sweep_interval`` should therefore exceed the
longest normal gap between two packets of one message at the receiver, or
the sweep sends NACKs for packets that are still on their way. The slot
sweep probes a send that has heard nothing for ``probe_intervals`` ticks of
``sweep_interval`` cycles, of which the first may be partial. The probe
time should exceed the round trip plus the time to send 32 packets of one
message.

Clearing ``tx_enable`` stops the intake of new sends. Packets of sends
already accepted, retransmits and probes continue. Clearing ``rx_enable``
makes the block accept and drop every RX header.


Rules for the NIC
=================

Paths and groups
----------------

Software binds each path to one peer, and a path number must name the same
route at both ends. A send descriptor's path group must be an aligned group
of 2^k paths, all bound to the send's peer.

The picker blocks at the head of line. A packet waits until a path of its
group is eligible, and every packet behind it waits too. A group used by a
send must therefore hold at least one enabled path, or the transmit side
stalls until software enables one. A path picked in one cycle is eligible
again three cycles later at the earliest, so a group needs at least three,
and in practice four, eligible paths with tokens for one packet per cycle.
Its tokens must also keep up, which needs

   paths in group * token_max >= 256 * (refill_interval + 1).

With the reset values (16 tokens, refill every 256 cycles) that is a group
of 16 paths.

Context allocation
------------------

The NIC chooses the context index of every RX header. A context index must
be below ``NUM_BANKS * 256`` (768 at three banks). The NIC must keep the
two rules below, on which the send-slot generation relies.

* A context index belongs to one sending peer and one send slot at a time,
  so every message of that slot goes to the same context while the binding
  lasts.
* No packet, probe or ACK/NACK of generation g of a slot is still in the
  network or the control class when generation g + 2 of that slot starts.
  A slot can be reused one round trip after its final ACK, so this bounds
  the lifetime of a packet to about two round trips.

A header of the slot's next generation reopens a completed context for the
new message. A header of the same generation on a completed context is
answered with the final ACK again, which is how the block answers a probe,
and a header two or three generations ahead is stale and dropped.

Generation
----------

The NIC copies the two generation bits of every packet descriptor
(``pd_data`` bits 191:190) into the RX header that the peer builds from the
packet (``rx_data`` bits 87:86). ACK/NACK words travel from ``ao_`` at the
receiver to ``ai_`` at the sender unchanged, bit 63 included.

Receive rate
------------

One context takes at most one packet every second cycle, and so does one
bank. Consecutive context indexes fall in different banks, so the full
receive rate needs messages in flight on at least two banks, which the NIC
gets by allocating context indexes in turn. The block takes one header per
cycle as long as no bank receives more than one header every second cycle
for longer than its eight-entry FIFO absorbs, about a burst of ten headers
at the full rate. A longer overload of one bank makes ``rx_ready`` fall
until the bank catches up, and nothing is lost. The workload run at seed 3
with three banks loads one bank at 5/8 of the header rate for 150 cycles
and received 2,975 headers in 3,000 cycles (commit 2888683).

Window and control traffic
--------------------------

A send has at most 128 packets outstanding beyond its acknowledged base, so
one send moves at most 128 packets per round trip. The ACK/NACK messages
must travel on the lossless control class, to the path given in their
``path`` field.
