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

The job now treats the reference's x values as don't-care, which is the
setting the checker prescribes where its findings name x. The details of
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
