==========================
Mutants judged equivalent
==========================

.. sectnum::

The sign-off mutation check draws 30 mutants from the whole design and 20
from its control logic, and the bench must kill 85% and 70% of them. On
run ``so_grid3`` (commit 02cb59b) seven mutants survived. Four of them
were then killed by new bench checks (commit e754155), and the function
step of CI on that commit killed 30 of 30 and 17 of 20. The full sign-off
run of commit fd81158 left four survivors, the three judged equivalent
below and mutant 30 of the draw over the whole design, which a new check
of the ``total_loss`` run now kills.


Survivors
=========

The three mutants below survive every bench run. Each was read against
the RTL and judged equivalent to the design, so no bench check can kill
it.

=====================================  ==========================================
Mutant                                 Reason it is equivalent
=====================================  ==========================================
Retransmit length register loads       Every reader of the register is gated by
every cycle                            the retransmit valid, and while valid is
                                       set the loaded value equals the held one.
T2 path register of the transmit       The same holds for the T2 stage: the path
output loads every cycle               is read only with T2 valid, and the value
                                       loaded then is the one already held.
Inverted bit of the table              The counter still visits every row
initialization counter                 exactly once, in another order, and
                                       finishes on the same cycle, so the
                                       tables hold the same zeros at the end.
=====================================  ==========================================


Killed by new checks
====================

The four survivors of ``so_grid3`` that the bench now kills are listed
below with the run that kills each.

=====================================  ==========================================
Mutant                                 Bench check
=====================================  ==========================================
Second output entry of the ACK in      256 back-to-back ACKs are taken at one per
queue                                  cycle (``ahb`` run)
Prefix stage of bank 1's first-zero    A bitmap row filled completely while the
search                                 base is not at a block start (``reorder``)
Sweep NACK sent on the first visit     A sweep NACK comes at least half a sweep
                                       pass after its context's last new packet
Side write dropped while T3 writes     Picks per path over six walks with odd
the same path table                    paths enabled (``strip`` run)
=====================================  ==========================================


Generation read of slot 131
===========================

Mutant 30 inverts bit 1 of the constant index at
``rtl/sar_send_intake.sv:267`` in the iteration for slot 131, so
``slot_generation_low[131]`` carries the generation bit of slot 129. The
ACK in queue then judges every ACK and NACK for slot 131 against the
generation of slot 129. The bench of fd81158 never held slots 129 and
131 on generations of opposite parity while an ACK for slot 131 was on
its way. Both slots are taken only in ``case_all_slots``, once each, so
their generations always agreed and the mutant passed all twelve runs.

The new case ``case_slot_parity`` runs at the end of ``total_loss`` with
probes off. It takes all 512 slots with one-packet sends. The final ACKs
of slots whose number has bit 1 set return after 1500 cycles and those of
the other slots after 4000 cycles. Meanwhile 256 further sends take
exactly the early slots again, so slot 131 steps to a generation of the
other parity while slot 129 is still held. On the mutant the in queue
drops the final ACK of the second message on slot 131. The slot is never
released and the completion counter falls one short of the reference.
The case also fails if the slot order or timing it depends on changes:
each of the 512 sends must take its own slot number, each reuse a slot
with bit 1 set, and every reuse must be accepted before the first late
slot is freed.

The mutation was applied by hand to a copy of the RTL outside the
repository and the bench was built in Verilator for both. The results of
the ``total_loss`` run are given in the following table.

=================  ===========  ============================================
RTL                Result       Last check
=================  ===========  ============================================
Design             BENCH PASS   ``parity case: 256 slots reused by cycle
                                22982, held slots freed from cycle 24794``
Mutant 30          BENCH FAIL   ``counter send_completed reads 1309,
                                expected 1310``
=================  ===========  ============================================

The run now takes 2.0 s of wall time on the design, against 1.5 s without
the case.


Unchecked
=========

The mutants are drawn by the sign-off command, and a later draw on changed
RTL can pick other sites. The equivalence of the three survivors was
judged by reading the RTL, not proved. The slot index inversion was
applied by hand at slot 131 only, as the sign-off draw placed it. The same
inversion at other slots was not run. The mutation check of CI's function
step on commit 2b7d194, which has the new case, left only the three
survivors above (30 of 30 and 17 of 20), and so did the whole sign-off
release run ``so_release`` on commit a599f41.


Four-bank draw
==============

The mutation check of the four-bank level ``gatun_sar_4bank`` draws its
mutants from the wrapper's netlist, so the sites differ from those of the
three-bank draw above. It was run with design, bench, coverage and mutants
at two jobs, first on the bench of commit ba7134f (the bank-count defines,
the ``STATUS`` check, the context walk and the overload case) and then on
the bench of commit 1d5255e. The results of both runs are given below.

==============  ===========  ===========  ==========  ==========  =======
Bench           All          Control      Lines       Branches    Result
==============  ===========  ===========  ==========  ==========  =======
ba7134f         22 of 30     14 of 20     99.6 %      98.8 %      FAIL
1d5255e         26 of 30     16 of 20     99.6 %      98.8 %      PASS
==============  ===========  ===========  ==========  ==========  =======

The first run reported ``fail all: 73.333 % (at least 85), 22 of 30
caught``. Six of its survivors are now killed by the bench checks below.
Each mutant was rerun by hand against the new bench, built on the
command's own mutated netlist, before the second run confirmed them.

=====================================  ==========================================
Mutant                                 Bench check and failing line
=====================================  ==========================================
6, AHB ``hready`` stuck at 1 in        A write held in its address phase under
``transfer_start``                     another slave's wait states (``ahb``).
                                       ``AHB wait state or ERROR with no
                                       transfer in its data phase``
12, prefix level of bank 3's           Full bitmap row in every bank, not only
first-zero search stuck at 1           bank 1 (``reorder``). ``full row not
                                       finished after 4000 cycles``
21, age write of one slot lands on     All 512 slots outstanding and probed
the slot two away                      twice (``total_loss``). ``slot 145
                                       probed 0 times``
25, bit 106 of bank 1's hole span      Gapped first headers at packets 1, 127
mask stuck at 0                        and 140 in every bank (``loss``).
                                       ``unexpected ACK/NACK: kind 3 ... mask
                                       7ffffbff``
97, side lane never held off by a      Refill lanes on even paths as well as
T3 write (control)                     odd (``strip``). Path 6 picked 6 times
                                       in 6 walks, 24 expected
101, age of slot 443 written every     The same probe case, which reports slot
cycle (control)                        443 probed 758 cycles after its
                                       descriptor
=====================================  ==========================================

The eight survivors of the second run are listed below. Each was read
against the RTL. Six are judged equivalent to the design, and two change
the design's behaviour but are not caught by any check of the bench.

=====================================  ==========================================
Mutant                                 Judgement
=====================================  ==========================================
5, hold arm of the ACK generator's     Equivalent. The hold arm is taken only
``emitted`` bit 0 stuck at 0           for an empty lossy NACK ahead of an ACK,
                                       when no block exists and the bits are 0.
14, ``released`` of the core reset     Equivalent under the reset rule. The
seen in the fabric domain has no       flop takes the zero of the first stage
asynchronous reset                     on the first fabric edge of the reset,
                                       and the pin holds the reset until then.
                                       Only a core reset shorter than one
                                       fabric cycle would show it.
16, bank 2's first record entry not    Equivalent. Record entries carry no
clocked in reset                       reset, and the record count alone says
                                       which entries hold a record.
91, register write data captured in    Equivalent. The payload is held in
every cycle but the start              fabric registers from before the request
                                       crossed, so the value captured one cycle
                                       earlier is the same.
93, age tick request not reset         Equivalent in practice. A stale tick
                                       starts one walk at the release, which
                                       passes each slot before a send can be
                                       taken on it.
94, macro 1 read data of the path      Equivalent. T3 reads the register only
picker loaded every cycle              after a T2 read of macro 1, whose data
                                       is what it loads.
10, strip or refill of a path in T3    Not caught. The operation waits one
not merged into the T3 write           cycle for the side lane instead. A
                                       stripped path is re-armed for that cycle
                                       and can be picked once more, and a
                                       refill meeting the next pick of the path
                                       gives it one more token. Both fall
                                       inside the 20 cycles that the bench
                                       allows between a NACK and its strip.
109, refill walk starting at path 8    Not caught. Only the phase of the walk
after a core reset                     changes, and the bench cannot time the
                                       first refill after a reset to the few
                                       cycles that would show it.
=====================================  ==========================================

The equivalence of the six was judged by reading, not proved. The four-bank
draw was not repeated at three banks, where the check of commit 2b7d194
passed with 30 of 30 and 17 of 20 on the earlier bench.


Release 1.2 draws
=================

The RTL of release 1.2 changes the draw at both levels. The release runs
``so_rel12`` (commit 58c7a9f) caught 29 of 30 and 18 of 20 at three banks,
and 26 of 30 and 15 of 20 at four, where 26 and 14 are the bars. The
survivors are listed below with how each was judged. Those judged
equivalent were judged by reading the RTL, not proved, and the ones
marked not judged were not read in full.

=====================================  ==========================================
Mutant (level)                         Judgement
=====================================  ==========================================
19, far view of the fabric reset       Caught by the unit benches of the reset
stuck at 0 (3 banks)                   crossings and of the reset synchronizers
                                       (6 of 9 runs fail on a copy with the view
                                       tied to 0), which the mutant check does
                                       not run.
108, T2 path register of the picker    Equivalent, as for the three-bank
loading every cycle (3 banks,          survivor of the same register above.
control)
98, bank 1's sweep row stepping when   Not judged. The row order and the pass
no sweep starts (3 banks, control)     time change; the bench's sweep checks
                                       did not fail.
5, hold arm of the ACK generator's     Equivalent, as judged for the same
``emitted`` bit 0 stuck at 0 (4)       mutant of the release 1.1 draw.
16, bank 2's first record entry not    Equivalent, as for release 1.1.
clocked in reset (4)
30, ``hreadyout`` not raised with the  Equivalent at the ports. IDLE raises
acknowledge (4)                        ``hreadyout`` one cycle later, which is
                                       one more wait state of the same access.
92, register write data captured in    Equivalent, as the same site in release
every cycle but the start (4,          1.1.
control)
94, age tick request not reset (4,     Equivalent in practice, as for release
control)                               1.1.
95, macro 1 read data of the path      Equivalent, as for release 1.1.
picker loaded every cycle (4,
control)
10, strip or refill of a path in T3    Not caught, as for release 1.1.
not merged into the T3 write (4)
102, age of slot 443 written every     Not caught. Release 1.1's bench caught
cycle (4, control)                     the same site through the probe check of
                                       the total_loss run; on release 1.2 the
                                       check did not fail, and the cause was
                                       not found.
97, bank 0's overdue sweep mark not    Not judged. Forced visits would then take
cleared by a visit (4, control)        half of bank 0's read slots for good.
=====================================  ==========================================


Release 1.3 draws
=================

The repaired send intake of release 1.3 adds mutant sites, so the numbers
of the four-bank draw move by one or two while the sites stay those of
release 1.2. Run ``func13`` (the sign-off command's bench, coverage and
mutant checks on the RTL of commit 3abd286) caught 29 of 30 and 18 of 20
at three banks and 26 of 30 and 15 of 20 at four, where 26 and 14 are the
bars. The release runs ``so_rel13`` and run ``func14`` (commit ba17376,
with the tighter sweep NACK delay bound) drew the same mutants and
survivors. The survivors are judged as for release 1.2 above, by reading
the RTL, site by site.

======================================  ==========================================
Survivor of release 1.3 (level)         Same site in release 1.2
======================================  ==========================================
19, 98 and 108 (3 banks)                19, 98 and 108
5, 10, 16 and 30 (4)                    5, 10, 16 and 30
93, register write data captured in     92
every cycle but the start (4, control)
95, age tick request not reset (4,      94
control)
96, macro 1 read data of the path       95
picker loaded every cycle (4, control)
98, bank 0's overdue sweep mark (4,     97, not judged
control)
104, age of slot 443 written every      102, not caught
cycle (4, control)
======================================  ==========================================
