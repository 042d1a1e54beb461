==========================
Mutants judged equivalent
==========================

.. sectnum::

The sign-off mutation check draws 30 mutants from the whole design and 20
from its control logic, and the bench must kill 85% and 70% of them. On
run ``so_grid3`` (commit 02cb59b) seven mutants survived. Four of them
were then killed by new bench checks (commit e754155), and the function
step of CI on that commit killed 30 of 30 and 17 of 20.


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


Unchecked
=========

The mutants are drawn by the sign-off command, and a later draw on changed
RTL can pick other sites. The equivalence of the three survivors was
judged by reading the RTL, not proved.
