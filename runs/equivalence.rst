===========================
Equivalence of the netlist
===========================

.. sectnum::

The placed netlist of Gatun-SAR, with its scan flops, is checked against
the RTL with scan_en held at 0 and the scan outputs removed on both sides.
The first trials on the three-bank netlist did not converge.


Cause
=====

The reference built from the RTL holds x wherever the RTL reads past the
end of an array. At three banks this happens in ``sar_tx_output.sv`` (line
264) and ``sar_ack_generator.sv`` (lines 65 to 113). With those x values
left free, the check cannot prove the outputs that depend on them. Pairing
the registers by hand did not help either, because 4,234 registers found no
partner.


Fix
===

The job was set to treat the reference's x values as don't-care, which is
the setting the checker prescribes where its findings name x. The details of
the job are kept in ``tools/``.


Figures
=======

The table gives the result of each trial.

=================================================  ==============  ========
Trial                                              Result          Time
=================================================  ==============  ========
x left free, placed netlist                        inconclusive    1000 s
x left free, ``synth.v`` alone                     inconclusive    784 s
reset mode with both resets named                  inconclusive    600 s
registers paired                                   4,234 unpaired  not
                                                                   recorded
x as don't-care, ``synth.v``                       equivalent      38 s
x as don't-care, ``placed.v`` with scan            equivalent      106 s
=================================================  ==============  ========

In the CI flow (``make ci-place``) the check took about 45 s, and it was
equivalent again on the RTL of 00:40.


Open points
===========

Taking x as don't-care hides any real difference on the out-of-range
reads. Those reads are left to the testbench. With two clocks the check
does not look at glitches or crossings, which the crossings check of
sign-off covers.


Reads past the end guarded in the RTL
=====================================

The don't-care setting was taken out of the job after the reads past the
end of an array were guarded in the RTL. This is a change after the RTL
freeze, made for the equivalence check alone. Wherever an index is in
range the RTL behaves as before.

Cause
-----

The reference build listed 15 reads past an array end at three banks, and
its findings named x in ``record_head`` of each bank. Each read sits behind
a two-bit index into three entries. In the ACK generator ``pointer``,
``lock_source`` and so ``source`` are two bits wide for three banks, and the
transmit skid buffer and each bank's record queue hold three entries behind
a two-bit pointer. The design never reaches index 3, but the reference
holds x there while the netlist holds a value, and with x left free the
check cannot settle those outputs. The round-robin loop of the ACK
generator was listed at four banks as well, because its index is an
``int`` that the reader cannot bound.

Indexes guarded
---------------

Each read by a variable index was turned into a compare against constant
indexes, so that no index value reaches past the end. A pointer past the
last entry now reads the last entry. A first version that read zeros there
synthesized to 72,285 cells, against 69,824 for the last-entry form. The
table lists the guarded indexes by file, with lines of the committed RTL.

==============================  ======  =======================================
File and array                  Lines   Guard
==============================  ======  =======================================
``sar_tx_output.sv``            268     ``skid_head`` picked from
``skid_entry[skid_read]``               ``skid_entry`` by compare, entry 2
                                        by default
``sar_reassembly_bank.sv``      705     ``record_head`` picked from
``record_store[read_pointer]``          ``record_store`` by compare, entry 2
                                        by default
``sar_ack_generator.sv``        60-69   two loops over the banks by constant
``record_valid[index]``                 index, banks from ``pointer`` on
                                        taking priority
``sar_ack_generator.sv``        90-114  twelve ``selected_`` signals picked
``record_*[source]``                    by compare, the last bank by default
``sar_ack_generator.sv``        126     one ``record_pop`` bit for each bank,
``record_pop[source]`` (write)          set only where ``source`` matches
==============================  ======  =======================================

The write of ``record_pop`` gave no x, because a write past the end is
dropped, but it is guarded in the same way.

Lint check
----------

``make lint`` runs Verilator's lint, with its default warnings as errors,
and then an elaboration by the synthesis reader that fails on every read
whose index can pass the end of its array. It covers 3, 4, 5 and 6 banks,
every count that the RTL accepts, and runs as a step of ``make ci``. The
bad case ``tests/cases/index_range/round_robin.sv`` reads past the end at
three banks and must fail the check (``scripts/run_check_cases.sh
index_range``). On the committed RTL Verilator passed at every count,
because it only judges constant selects. The elaboration failed at every
count, as below. The full excerpt is kept with the tool files in
``tools/logs/``.

::

    index_lint: 15 reads past an array end at NUM_BANKS=3
    index_lint: 3 reads past an array end at NUM_BANKS=4
    index_lint: 15 reads past an array end at NUM_BANKS=5
    index_lint: 15 reads past an array end at NUM_BANKS=6
    make: *** [Makefile:200: lint] Error 1

On the guarded RTL the check passes at all four counts in about 57 s.

Figures
-------

The placed netlist of the guarded RTL was checked in the flow variant
``rtlguard`` (``build/gatun_sar_rtlguard``) with the reference's x values
left free. The table compares it with the earlier trials on the same kind
of netlist.

=================================================  ==============  ========
Trial                                              Result          Time
=================================================  ==============  ========
x left free, committed RTL, placed netlist         inconclusive    1000 s
x as don't-care, committed RTL, ``placed.v``       equivalent      106 s
x left free, guarded RTL, ``placed.v`` with scan   equivalent      35 s
=================================================  ==============  ========

The guarded check compared 2,213 points (295 outputs, 1,792 macro pins and
126 register inputs) and found no difference. An earlier placement of the
same RTL, before other changes to the layout scripts, passed in 46 s. The
reference still holds x constants at the default inputs of its case
multiplexers, which no reachable select takes, and the check settles them
with x left free.

The table gives the synthesis result against the build of the committed
RTL in ``build/gatun_sar``.

===============  ================  ===============
Figure           Committed RTL     Guarded RTL
===============  ================  ===============
Cells            69,297            69,824
Registers        14,356            14,356
Area (um2)       20,047.8          20,090.6
===============  ================  ===============

The README gives 69,283 cells for the frozen RTL, 14 fewer than today's
build of the same RTL. A trial with the original round-robin loop and the
other guards gave 70,294 cells, so differences of a few hundred cells are
within the spread of synthesis. Placement of the guarded RTL met timing,
with a worst setup slack of +75.6 ps at the last placement (+59.6 ps at the
first).

The function checks of sign-off (lock, design and the bench) passed on the
guarded RTL, as did the four-state reset check and the reference-model
tests. Not run: the sign-off RTL and equivalence checks, which read the
netlist in ``build/gatun_sar``, and the layout of the guarded RTL past
placement.

With the x values left free, the open point above on the out-of-range
reads is closed.

