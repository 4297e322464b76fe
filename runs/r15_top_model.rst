The top's timing model against flat timing
==========================================

Run V5 built the views of the layouts of P11 and T17 on commit ``58581dd``, and its model check failed at the top:
the model gave the outputs that the partitions launch (``s<N>_axi_*``) 13.0 to 39.2 ps early in late arrival at
SS, and 5.9 to 17.7 ps at FF. Run V6 rebuilt and checked the views of the same layouts with the flow of commit
``7085f9e``. The figures of both come from the same routed databases.

Cause
-----

The model was right and the check was not. The check times the model in a wrapper with ideal edges at its ports,
and it put 5 fF on every output. The reference run reads the top's constraints, which put 10 fF on the initiator
outputs and 5 fF on the others, so every ``s<N>_axi_*`` output was compared at two loads. The path to
``s4_axi_rdata[64]`` ends in a HB1xp67 that the hold repair left behind the port, whose delay changes most with
its load:

.. code-block:: text

   reference (10 fF)   u_port4/s_axi_rdata[64]   408.67 ps   output14578/Y  HB1xp67  107.65 ps  189.04 slew   655.20
   model      (5 fF)   u_model/s4_axi_rdata[64]                                                  98.73 slew   615.98
   model     (10 fF)                                                                                          656.17

The hypotheses of the earlier records do not hold. The 13 ps at ``s0_axi_rvalid`` and ``s1_axi_awready`` are the
same load step behind a BUFx2, and their nearness to 5% of the partition's clock tree is chance. The middle
column's partitions are not referenced to another clock arrival, since with equal loads ``s4_axi_rdata[64]`` and
``s4_axi_rlast`` (u_port4) agree as closely as the outer columns' outputs.

A second, smaller difference showed once the loads were equal and the model was held against flat timing of both
levels (both netlists, the sign-off run's parasitics of each, as the project's flat timing reads them). The views
had been written from the flow's own extraction, which takes the vias' resistance from the technology file, and
the top's model read the partition through its model. Both made the partitions' outputs early at the top: by up
to 2.7 ps at SS and 4.9 ps at FF in late arrival, with the trunk 1 to 6 ps faster to the partitions' clock pins
than flat timing has it.

Fix
---

- The model check writes each output's load with the reference figures and times the model into the same load
  (commit ``2c5e3c0``). Its tolerance stays at 2 ps. A selftest input that moves one output's load to 10 fF fails.
- The views' SPEF files are the sign-off run's parasitics, so ``make views`` now follows ``make signoff``
  (commit ``7085f9e``).
- Every model is written with the level flat: at the top, both netlists with each partition's parasitics in
  place, and no partition model. The check's reference is the same flat timing, so the top's model is held to
  what flat timing reads. Each model still takes a session of its own, with one corner loaded.
- The check now covers the ``shift`` models as well, and at the top 21 ``func`` and 14 ``shift`` pins, with outputs
  and inputs of each column of partitions and of the scan chains.

Figures
-------

Late arrival at SS and FF, the model less the reference, in ps. V5 is the old check (reference with the
partition's models, every output at 5 fF); "flat" holds the same V5 models against flat timing at the
constraints' loads; V6 is the new views against the same flat timing.

=====================  =============  =============  ============  ============  ============  ============
Output                 V5 SS          V5 FF          flat SS       flat FF       V6 SS         V6 FF
=====================  =============  =============  ============  ============  ============  ============
``s0_axi_rvalid``      -12.99         -5.99          -2.72         -4.85         +0.80         +0.41
``s1_axi_awready``     -13.01         -5.88          +0.94         -2.68         +0.78         +0.41
``s4_axi_rdata[64]``   -39.22         -17.70         +0.99         -2.19         +1.01         +0.56
``s5_axi_rdata[127]``  (not timed)    (not timed)    -1.30         -3.16         +0.99         +0.54
``m0_axi_arvalid``     +0.82          +0.60          +5.51         0.00          +0.88         +0.26
=====================  =============  =============  ============  ============  ============  ============

In V6 every arc of the check is within 2 ps: the largest differences are 1.02 ps (top, ``func``, SS), 0.57 ps
(FF), 1.01 ps and 0.73 ps in ``shift``, and 0.51 ps at the partition. A model's late arrival stands at most 1.0 ps
after flat timing, and its early arrival at most 0.6 ps before it. The top's mean arrival of ``noc_clk`` at its own
registers, written beside each model, went from 375.9 to 379.0 ps at SS and from 238.5 to 241.9 ps at FF with the
sign-off parasitics. Run V7, the views of release 1.1 on commit ``dfef583``, repeated every figure of V6, and its
selftest failed each of its five bad inputs.

Not checked
-----------

The TT models are not compared. The check times 21 and 14 of the top's 4,643 pins, chosen by interface and
column; the rest are trusted to the same extraction. The model writer leaves out the
constraints' exceptions with ``-to`` (the bounds between ``noc_clk`` and ``pclk``, and from ``presetn``) and warns
that a model may then be too tight.
