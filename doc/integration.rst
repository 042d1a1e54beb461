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

Unless a figure names another source, it comes from the layout of release
1.3 and its release run ``so_rel13``, which rebuilds ``gatun_sar`` from a
clean checkout of commit 2250ffa and signs it off with the release bars.
The layout is that of run ``lay13`` (RTL of commit 3abd286, flow of commit
e7e8414, ``build/gatun_sar``), and its final DEF has the SHA-256 of
release 1.3 (29c32fbf...). The layout meets setup at SS by 65.4 ps and
hold at FF by 4.9 ps in the ``func`` mode, as sign-off times it in run
``so_rel13``. The sign-off figures are recorded in the
run records (Whole sign-off runs, section Release 1.3 run) and the project
README.


Outline and pins
================

Outline
-------

The block is an L, a 324 um by 162 um box whose north-east corner is
notched for the host DMA engine. The die is the L polygon itself. Its
corners are given below, in um from the block's south-west corner.

======  ===========  =======  ================================
Corner  x            y        Note
======  ===========  =======  ================================
1       0            0        South-west
2       324          0        South-east
3       324          81       Notch, south-east corner
4       194.4        81       Notch, inner corner
5       194.4        162      Notch, north-west corner
6       0            162      North-west
======  ===========  =======  ================================

The notch spans x = 194.4 to 324 um and y = 81 to 162 um (0.4 W by 0.5 H).
It is outside the block and free on every layer. The block's rows
and rails stay 0.27 um (one row) inside the die, and its M7 straps end
0.261 um inside it.

Keep-outs
---------

Neighbours must respect the rules below.

* Nothing of the chip may lie on M1 to M7 over the L. The abstract
  obstructs the whole L on each of these layers and leaves the notch open.
* A neighbour that abuts a pin edge keeps the pin layer (M4 on the west
  edge, M5 on the others) free in front of the pin span, so that the chip's
  wires can reach the pins at the die edge.
* The block has no shape above M7, so the chip may route M8 and M9 over it.
  Its SPEF was extracted with nothing above M7, and coupling from chip
  wires over the block is therefore not in the views.

Pins
----

The 838 signal pins are placed by interface as below. Each pin is 0.096 um
long and centred on a track, with one end on the die edge. The spans give
the first and last pin centre in um.

===========================  =====  ====================  =====  =================================
Interface                    Pins   Edge                  Layer  Span (um)
===========================  =====  ====================  =====  =================================
``sd_`` send descriptors     258    West                  M4     y 39.132 to 151.788
``ai_`` ACK/NACK in          66     West                  M4     y 10.236 to 38.700
``rx_`` RX headers           130    South, west leg       M5     x 10.188 to 53.532
``ao_`` ACK/NACK out         66     South, south-east     M5     x 295.116 to 313.836
``pd_`` packet descriptors   194    Notch, south edge     M5     x 204.684 to 313.740 at y = 81
``core_clk``                 1      North, west leg       M5     x 129.996
Resets and ``fabric_clk``    3      North, west leg       M5     x 10.092 to 10.380
Scan                         34     North, west leg       M5     x 10.524 to 15.276
AHB-Lite                     86     North, west leg       M5     x 15.420 to 27.660
===========================  =====  ====================  =====  =================================

``core_clk`` stands near the centroid of the block's registers, and the
other north pins are ``core_rst_n``, ``fabric_clk`` and ``fabric_rst_n``
from the west, followed by the scan and AHB-Lite pins. The notch's west
edge and the east edge carry no pins, and the north edge carries none east
of x = 28 um apart from ``core_clk``. The packet descriptors meet the DMA
engine on the notch's south edge.


Power and metal stack
=====================

Chip grid
---------

The chip grid feeds the block on M7 only. The block's M7 straps run
north-south and are its supply pins, 0.544 um wide with a VDD and VSS pair
every 8.64 um. Their centres are listed below, in um from the block's
south-west corner, with k counting from 0.

======  ================  ===========  ============  ==================
Net     Centre x (um)     Straps       Leg           y span (um)
======  ================  ===========  ============  ==================
VSS     2.27 + 8.64 k     k 0 to 22    West          0.261 to 161.739
VSS     2.27 + 8.64 k     k 23 to 37   South-east    0.261 to 80.928
VDD     6.59 + 8.64 k     k 0 to 21    West          0.261 to 161.739
VDD     6.59 + 8.64 k     k 22 to 36   South-east    0.261 to 80.928
======  ================  ===========  ============  ==================

The chip grid connects by V7 vias from its own M8 straps, or by M7 shapes
that overlap these pins. The block's straps take 16.3% of the M7 tracks
and 7.7% of the M6 tracks (own strap check on run ``lay13``).

Static drop
-----------

The chip's supply budget allows 3% of static drop per rail. The block's
own drop from its M7 pins, as the release run ``so_rel13`` measures it
with ideal supplies on the pins, is 1.18% (8.27 mV) on VDD and
1.08% (7.56 mV) on VSS. That leaves 1.82% on VDD and 1.92% on
VSS for the chip grid's drop to the pins. Sign-off counts 81 mW of SRAM
power (run ``so_rel13``) against the specification's 25.1 mW, so the block's
figures are an upper bound.

Metal stack
-----------

The block is built on the kit's stack with M8, M9, V7 and V8 removed from
the technology LEF, the RC set and the extraction rules by
``scripts/derive_stack.py``. The GDS, the DEF and the abstract hold no
shape above M7. The kit's DRC and LVS decks apply unchanged.


Clocks
======

The block takes two clocks on the north edge of its west leg, at the
positions of section 2.3.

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
because the registers are reset synchronously. Outside a reset,
``fabric_clk`` may stop while no AHB access is held.

The chip's clock tree must balance against the insertion of the block's
routed tree, given below in ps from the clock pin. The mean is taken over
the registers, each midway between its early and late arrival. The
reference register is the one nearest that mean at SS, from which the
hand-off SDC counts the port budgets, and its early and late arrivals
include the 5% derates. The figures come from the hand-off SDC written
on the layout of run ``lay13``.

======  ===========  ================  ===========  ================
Corner  core_clk     core_clk          fabric_clk   fabric_clk
        mean         reference         mean         reference
======  ===========  ================  ===========  ================
SS      263.5        244.2 to 282.8    120.4        112.4 to 128.4
TT      194.9        182.8 to 211.1    87.7         81.9 to 93.5
FF      155.7        147.7 to 170.3    69.5         64.8 to 73.9
======  ===========  ================  ===========  ================

The ``core_clk`` reference register of that SDC is
``u_tx_output.pd_data[167]$_DFF_P_`` and the ``fabric_clk`` one
``u_ahb_registers.u_slave.request_write_data[20]$_DFFE_PP_``. The core
insertion is within the specification's 360 ps limit. Its skew over all
registers meets the 30 ps target (24.5 ps at SS and 23.8 ps at FF by the
project's clock tree check on run ``lay13``), and the port registers stay
within 9.3 ps of the mean at SS.


Port timing
===========

Every input goes to a register in the port band with no logic between, and
every output comes from a register, except that the ready and valid outputs
pass one gate for the core reset. Port budgets are the external delay that
the SDC assumes, counted from the reference register's clock arrival. The
internal share is what the specification leaves to the block after the
budget, uncertainty, setup, scan mux or clock-to-Q, port-register skew and
OCV. The table gives both with the worst port slack at SS of run
``lay13`` in the ``func`` mode, timed with the hand-off SDC on the
hand-off netlist and SPEF by the views check.

=================  =======  ==========  ===========  ===========  ==========
Interface          Budget   Internal,   Internal,    Setup        Hold
                   (ps)     in (ps)     out (ps)     slack (ps)   slack (ps)
=================  =======  ==========  ===========  ===========  ==========
``sd_``            400      470         455          87.9         23.4
``ai_``            450      425         410          124.9        45.2
``rx_``            500      375         360          91.6         39.0
``ao_``            500      375         360          54.3         93.1
``pd_``            350      520         505          160.6        64.1
AHB-Lite           1,100    1,190       1,175        981.8        65.5
Scan (``func``)    200      \-          \-           287.8        28.8
=================  =======  ==========  ===========  ===========  ==========

Every budget has a minimum of 0. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF. A tool that
cannot read ``-reference_pin`` counts the budgets from the clock pin
instead, with the reference arrivals of section 4 at the corner. It adds
the late arrival to an input's maximum delay and the early arrival to its
minimum, and subtracts the early arrival from an output's maximum delay
and the late arrival from its minimum.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and
released independently and in either order. Each is asserted
asynchronously and released through a synchronizer in each clock domain,
on the second rising edge of the domain's clock after the pin rises (the
release edge). In the other domain the synchronizer's output passes a
two-flop synchronizer of that domain's clock before any logic uses it, so
that domain sees the reset from the second edge of its clock after the pin
falls until the fourth edge after the pin rises. Each must be held low for
at least 10 ns (four ``fabric_clk`` cycles) with both clocks running, so
that both domains see it. At power-up both are asserted until both clocks
run. The reset pins are bounded to one core period to the synchronizers
and have no hold check.

The ports behave as below while one domain alone is in reset.

=================  ==================================================  ============================================
Port               Core reset alone                                    Fabric reset alone
=================  ==================================================  ============================================
``sd_ready``,      Low from the fall of ``core_rst_n`` until after      Unchanged, traffic continues
``ai_ready``       the release edge, then low until the path tables
                   are initialized (about 130 cycles, before
                   ``init_done``). ``sd_ready`` also waits for
                   ``tx_enable``
``rx_ready``       Low from the fall of ``core_rst_n`` until every      Unchanged, traffic continues
                   table is initialized and ``init_done`` is set
                   (about 260 cycles after the release edge)
``pd_valid``,      Low from the fall of ``core_rst_n``, then low        Unchanged, traffic continues
``ao_valid``       until a send is accepted (``pd_valid``) or a
                   header produces an ACK/NACK (``ao_valid``)
AHB-Lite           ERROR on every access until the fabric side sees    ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY,
                   the release, then reset values with                 no transfer taken. An access in the first
                   ``STATUS.init_done`` at 0 until initialization      cycle after the release is held until the
                   ends (about 260 cycles)                             core side has seen the release
=================  ==================================================  ============================================

A core reset clears every send, context, queue, counter and configuration
register. A core reset at one end of a path loses all of that end's state,
but the far end keeps its contexts for the lost messages active and keeps
expecting the old path sequences, which restart at 0 after reset. A core
reset at one end must therefore be followed by a core reset at the other
end before traffic between the two resumes.


Scan
====

The block has full scan on 16 chains with no lockup latch, because no chain
mixes clock domains. Chains 0 to 14 hold the ``core_clk`` flip-flops (1,033
or 1,034 each) and chain 15 the 95 ``fabric_clk`` flip-flops, counted on
the stitched chains of run ``lay13``.

==============  ===========  ===================================================
Port            Direction    Use
==============  ===========  ===================================================
``scan_en``     in           1 shifts the chains and opens every clock gate
``scan_mode``   in           1 makes each reset synchronizer follow its pin
``scan_in``     in, 16       Chain inputs, ``scan_in[15]`` on ``fabric_clk``
``scan_out``    out, 16      Chain outputs, ``scan_out[15]`` on ``fabric_clk``
==============  ===========  ===================================================

The tester shifts at 100 MHz on both clock pins with ``scan_en`` and
``scan_mode`` at 1 and both resets held high, which is the ``shift`` mode of
the SDC. Every scan port has 20% of the shift period (2 ns) for its input or
output delay. In functional mode ``scan_en`` and ``scan_mode`` must be held
at 0.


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
one to two passes of its bank, about one to two sweep intervals while the
bank has free read slots. ``sweep_interval`` should therefore exceed the
longest normal gap between two packets of one message at the receiver, or
the sweep sends NACKs for packets that are still on their way. The slot
sweep probes a send that has heard nothing for ``probe_intervals`` ticks of
``sweep_interval`` cycles (at least 513), of which the first may be
partial. The probe time should exceed the round trip plus the time to send
32 packets of one message.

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
  network, the control class or the sending block's in queue when
  generation g + 2 of that slot starts. A final ACK of g that waits in the
  in queue carries the same generation bit as g + 2 and is acted on against
  it. A slot can be reused one round trip after its final ACK, so this bounds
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
and receives 2,975 headers in 3,000 cycles (RTL and bench of commit
3abd286).

Window and control traffic
--------------------------

A send has at most 128 packets outstanding beyond its acknowledged base, so
one send moves at most 128 packets per round trip. The ACK/NACK messages
must travel on the lossless control class, to the path given in their
``path`` field.

Hand-off views
==============

View list
---------

``make views`` writes the views below into ``build/gatun_sar/views`` from
the routed database ``build/gatun_sar/final.odb`` and its SPEF. The
figures of this section come from the views written on the routed
database of run ``lay13`` (flow of commit e7e8414).

=======================  ===========================================  =======================================
View                     File                                         Source
=======================  ===========================================  =======================================
Abstract                 ``gatun_sar.lef``                            ``final.odb`` of run ``lay13``,
                                                                      commit e7e8414
Timing models            ``gatun_sar_SS.lib``, ``_TT``, ``_FF``       ``final.odb`` and ``final.spef``,
                                                                      one session for each corner
Netlist                  ``gatun_sar.v``                              ``final.v`` of the finish stage,
                                                                      run ``lay13``, commit e7e8414
Parasitics               ``gatun_sar.spef``                           ``final.spef`` of the finish stage,
                                                                      run ``lay13``, commit e7e8414
Constraints              ``gatun_sar_func.sdc``, ``_shift.sdc``       ``constraints/*.sdc`` evaluated on
                                                                      ``final.odb`` and ``final.spef``
Stack script             ``derive_stack.py``                          ``scripts/derive_stack.py`` as built
GDS                      ``build/gatun_sar/final.gds``                ``final.def`` of run ``lay13``,
                                                                      flow of commit e7e8414
=======================  ===========================================  =======================================

The header of each generated Liberty and SDC file names the commit of the
scripts that wrote it. The GDS holds the four SRAM masters as empty cells,
because the kit's SRAM views have no layout. The stack script derives the
seven-layer technology LEF, RC set and extraction rules from the installed
ASAP7 kit, and the abstract is read with that technology LEF.

Abstract
--------

The abstract's size is the 324 um by 162 um box. Its obstructions cover the
L on M1 to M7 and are cut back out of the notch, so that the L stands for
the outline. Obstructions on the wells, implants and base layers are left
out. Each signal pin has one shape on the layer and at the position of the
DEF, and the VDD and VSS pins are the M7 straps of section 3.1.

Timing models
-------------

Each model is written in a session with its own corner alone, because with
several corners loaded the models took the slow corner's minimum period and
the typical supply. The
models are written without ``set_driving_cell``, so that the chip adds its
own driver. Their arcs include the propagated insertion of the routed tree.
The clock-to-output of ``pd_valid`` at 10 fF, for example, is given below
beside the tree's mean insertion.

======  ================  ===============  ================  ==============
Corner  pd_valid early    pd_valid late    core_clk mean     ``pd_ready``
        (ps)              (ps)             insertion (ps)    setup (ps)
======  ================  ===============  ================  ==============
SS      386.5             574.3            263.5             180.3
TT      281.3             417.5            194.9             115.7
FF      220.5             328.2            155.7             81.3
======  ================  ===============  ================  ==============

The hold arcs of the inputs are all positive (Checks below), which they
are only with the insertion in them. The SRAM views are typical only and
carry a 10% derate at every corner. The minimum period of the models
(944.6 ps at SS, 698.0 ps at TT and 606.8 ps at FF) and the SRAM clock
pins' load on the tree rest on those views and are estimates. Each
Liberty header says so.

Constraints
-----------

The hand-off SDC of each mode holds plain constraints, with nothing
sourced. It is generated by ``flow/handoff_sdc.tcl``, which reads the
project's SDC command by command on the routed database and writes each
constraint with its values as evaluated there, keeping the comments that
give the reasons for the case analysis and for the crossing and reset
exceptions. The port delays that the project's SDC counts from the mean
clock arrival are written with ``-reference_pin`` on the clock pin of the
reference register of section 4. It is chosen as the project's SDC
chooses it in a session with SS alone, which is how sign-off times the
slow corner, on the flow's own SPEF. A comment ahead of each clock's port
delays gives that register's arrival and the mean at SS, TT and FF.

Sign-off extracts its parasitics afresh and can choose other registers.
On the layout of release 1.3 its SS session chooses
``u_rx_steering.fifo[1007]$_DFFE_PP_`` for ``core_clk`` and
``u_ahb_registers.u_slave.request_write_data[14]$_DFFE_PP_`` for
``fabric_clk`` (run ``rec13``). Timed with these registers in place of the
hand-off ones on the hand-off netlist and SPEF, the worst slack of each
interface at SS moves by at most 12.5 ps (scan setup, at
``scan_out[14]``) and that of a single port by up to 17.2 ps
(``pd_data[167]`` setup), through the clock path that each reference
register shares with the port registers.

Checks
------

``make check-views`` reads every view back and fails on any of the misses
below.

* The abstract has a shape above M7, an obstruction outside the L or off
  M1 to M7, a signal pin whose name, edge or layer differs from the DEF, or
  a supply pin shape that is not one of the DEF's M7 straps.
* The models' ports differ from the abstract's, an output's clock-to-output
  is below the reference register's early insertion, an input's hold arc
  is not positive, the median of the inputs' hold arcs is not above a
  quarter of the early insertion (as with the insertion left out), or a
  header does not mark the SRAM-based figures as estimates.
* A hand-off SDC sources a file, draws a warning or error from the timer
  while it is read on the hand-off netlist and SPEF, or gives any port a
  setup or hold slack at SS more than 0.05 ps from that of the project's
  SDC on the same netlist and SPEF.

On the views of run ``lay13`` every check passes. No input hold arc is
at or below zero, and the median hold arc of the 297 ``core_clk`` inputs
is 167.9 ps at SS, 133.2 ps at TT and 114.0 ps at FF. Both modes read
back with no warning, and the 662 timed ports of ``func`` and 660 of
``shift`` have the same slack within 0.001 ps with either SDC. The
abstract and constraint checks fail on the bad cases in
``tests/cases/views``, which ``scripts/run_check_cases.sh`` runs.


Four-bank derivative
====================

``gatun_sar_4bank`` is the same block with four reassembly banks, 16 SRAM
macros and 1,024 contexts. Its ports, pin sides, layers, clocks, resets,
modes and port budgets are those of ``gatun_sar``, so both abstracts can
sit in one library. It is signed off and released with ``gatun_sar`` as
release 1.3, and its release run ``so_rel13`` applies the release bars.
Unless a figure names another source, it comes from the layout of release
1.3, which the flow of commit e7e8414 built from the RTL of commit 3abd286
as run ``lay13`` (``build/gatun_sar_4bank``). Figures of the views
(``make views DESIGN=gatun_sar_4bank``) come from the views written on
that layout, and figures of sign-off name their run.

Outline and pins
----------------

The outline is the L of a 349.92 um by 174.96 um box, notched from
x = 209.952 um and y = 87.48 um, an L of 48,978 um2. The pins follow the
rules of ``gatun_sar`` on the larger edges, as listed below with the first
and last pin centre.

==================  ======  ======================  ======  ====================
Edge                Layer   Ports                   Pins    Span (um)
==================  ======  ======================  ======  ====================
West, x = 0         M4      ``ai_``, ``sd_``        324     y 10.236 to 164.700
North, y = 174.96   M5      ``core_clk``            1       x 129.996
North, y = 174.96   M5      resets, fabric clock,   123     x 10.092 to 27.660
                            ``scan_``, ``ahb_``
South, y = 0        M5      ``rx_``                 130     x 10.188 to 53.532
South, y = 0        M5      ``ao_``                 66      x 321.036 to 339.756
Notch, y = 87.48    M5      ``pd_``                 194     x 220.284 to 339.612
==================  ======  ======================  ======  ====================

The supply pins are the M7 straps, 0.544 um wide on a pair pitch of
8.64 um, 40 of VDD and 41 of VSS in the abstract. They take 16.2% of the
M7 tracks and the M6 straps 7.7% of the M6 tracks (own strap check on
run ``lay13``).

Clocks
------

The mean clock arrival at the registers, in ps from the clock port, is
given below (sign-off's mean clock arrival in run ``so_rel13``). The
chip's clock plan must allow for the derivative's longer insertion at the
same port budgets (``gatun_sar``: 265.0 ps at SS).

=======  ======================  ======================
Corner   ``core_clk``            ``fabric_clk``
=======  ======================  ======================
SS       289.9                   108.1
TT       215.2                   79.3
FF       173.0                   62.6
=======  ======================  ======================

Static drop
-----------

Sign-off's static analysis of run ``so_rel13``, fed at the M7 pins with
about 91 mW of SRAM power (run ``so_rel13``, each SRAM counted twice, as for
``gatun_sar``), gives 1.18% on VDD (8.26 mV)
and 1.05% on VSS (7.37 mV), both worst at the
ACK/NACK out-queue register file in the south-east corner.
Of the chip's 3% per rail, the block uses 1.2% at most, as
``gatun_sar`` does (1.18% and 1.08%), and
1.8% is left to the chip's grid and bumps.

Software
--------

``STATUS.extra_banks`` reads 1 on the derivative and 0 on ``gatun_sar``.
Firmware reads it after reset and allocates contexts 0 to
256 x (3 + ``extra_banks``) - 1. A header to a context beyond that range is
dropped and counted in ``RX_DROPPED``.

Views
-----

``make views DESIGN=gatun_sar_4bank`` writes the same set of views as for
``gatun_sar`` into ``build/gatun_sar_4bank/views``. ``make check-views``
reads them back, and on the views of run ``lay13`` every check passes.
No input hold arc is at or below zero. The median hold arc of the 297
``core_clk`` inputs is 162.9 ps at SS (early insertion 262.8 ps), 131.9 ps
at TT and 113.8 ps at FF, so the models carry the insertion.
