=====================
Gatun-SAR documents
=====================

Gatun-SAR is the message segmentation, path-spraying and reassembly engine
of the NIC. Its documents are listed below.

=================================================  ==========================================================
Document                                           Content
=================================================  ==========================================================
`Gatun-SAR specification <specification.html>`_    Design, formats, pipelines, memories, clocks, resets,
                                                   floorplan, timing budget and verification
`Gatun-SAR interface <interface.html>`_            Ports, transfer rules, contention and registers
`Gatun-SAR integration notes <integration.html>`_  Clocks, resets, outline, power, hand-off views,
                                                   programming and rules for the NIC
`Protocol models <protocol_models.html>`_          Murphi models of the message protocol and bank pipeline
`Gatun-SAR design review <design_review.html>`_    Findings of the plan review and the models, with
                                                   their coverage
=================================================  ==========================================================
