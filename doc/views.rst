Hydrus-BSR views
================

The views of both levels, the partition ``hbsr_port`` and the top ``hydrus_bsr``, are built from their final layouts and the sign-off runs' parasitics by ``make views`` into ``build/views/<level>/`` (``$(BUILD)`` in place of ``build``), so ``make signoff`` must have run on the same layouts. They are build products and are not committed. Each level's views are also built alone by ``make views-hbsr_port`` and ``make views-hydrus_bsr``, and the top's are read against the partition's own. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) of the kit's LVT cells. The Hydrus-BSR integration manual describes how the block is used with them.

.. list-table::
   :header-rows: 1
   :widths: 13 22 9 10 23 23

   * - View
     - Files
     - Corners
     - Modes
     - Checked
     - Not checked
   * - layout
     - ``<level>.gds``, a copy of the final GDS
     -
     -
     - pin shapes and labels against the LEF (``views-check``). The final GDS itself is checked by the sign-off command.
     - the copy is not run through DRC or LVS again
   * - abstract
     - ``<level>.lef``, with signal and supply pins and an obstruction over the whole outline on every layer that the level uses
     -
     -
     - every pin shape against the GDS, every label of the top cell against the LEF (``views-check``). The partition's abstract is made by the same command that makes the one the top is built against.
     - the top's abstract has not been placed in a design above it
   * - timing models
     - ``<level>_<corner>.lib`` (``func``) and ``<level>_shift_<corner>.lib``, each with the mean arrival of every clock beside it (``.clocks``)
     - SS, TT, FF
     - ``func``, ``shift``
     - setup and hold of inputs and the late and early arrival at outputs, at SS and FF in both modes, against flat timing of the routed netlists and SPEF at 16 and 9 partition pins and 21 and 14 top pins (``views-check``)
     - TT is not compared. The models hold no power or noise data.
   * - netlists
     - ``<level>.v`` without fill, decap and tap cells, ``<level>_physical.v`` with them and with the supply connections
     -
     -
     - ``<level>.v`` is read and linked by every timing check of ``views-check``
     - ``<level>_physical.v`` is read by no check and has not been through LVS
   * - parasitics
     - ``<level>_<corner>.spef``, a copy of the sign-off run's extraction
     - SS, TT, FF
     -
     - read by the timing checks at SS and FF
     - the TT file is read by no check
   * - constraints
     - ``<level>_<mode>_<corner>.sdc``
     - SS, TT, FF
     - ``func``, ``shift``
     - slack of every port and every clock at SS and FF equals that of the flow's own constraints on the same netlist and SPEF (``views-check``)
     - TT is not compared

Each timing model is written in a session of its own with one corner loaded, from the level's constraints without ``set_driving_cell``, so that no driver's delay is counted into the arcs. The level is read flat, as flat timing reads it: the top's model is written from both netlists with each partition's parasitics in its place, not from the partition's model. The mean clock arrival beside each model counts the level's own registers only. The ``shift`` models differ from the ``func`` models at the reset pins only. In ``func`` ``noc_rst_n`` (and at the top ``presetn``) reaches only the first synchronizer stages and has a setup arc alone, while in ``shift`` the synchronizers are bypassed and the pins carry setup and hold arcs to every register. The sign-off run extracts once with the kit's one set of rules, so the three SPEF files of a level hold the same parasitics.

The constraints are written out as the timer holds them once the mode's constraints are read, with plain numbers, in ps and fF. The sign-off command's port budgets count from the mean clock arrival at the registers, which the constraints express with ``-reference_pin`` on the register nearest that mean. That register differs from corner to corner, as it does in sign-off, which reads one corner a run, so each corner has its own file. Lib cells are named without their library.

Checks
------

``make views-check`` runs three checks on the views of both levels, and ``make views-check-selftest`` feeds each of them a bad input that it must fail. Their logs are in ``build/views/check/``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Check
     - Rule
     - Bad input of the selftest
   * - pins
     - Every pin shape of the LEF lies within a pin shape of its layer in the GDS's top cell and touches drawn metal of that layer. Every label of the top cell lies within a LEF shape of its pin on its layer, and every LEF pin has a label.
     - the partition's LEF with ``s_axi_awvalid`` moved by 1 um, and with ``cfg_drain`` left out
   * - models
     - At SS and FF, in both modes, each model's setup and hold at the input pins and its late and early arrival at the output pins agree within 2 ps with flat timing of the netlists and SPEF. Each output carries the load that the level's constraints give it in both runs, and the model's delay arcs are derated at 0.95 and 1.05 as the top's constraints derate them.
     - the partition's SS model given as its FF model, and one output's load moved from 5 fF to 10 fF
   * - constraints
     - At SS and FF, in both modes, the worst setup and hold slack at every port and of every clock under the standalone constraints agree within 0.05 ps with those under the flow's own constraints.
     - the partition's ``func`` constraints at SS with every ``-reference_pin`` removed

Results
-------

Run V7 built the views of release 1.1 (commit ``dfef583``) with ``make views`` from the layouts and sign-off runs of
P12 (partition) and T18 (top), and ran ``make views-check-selftest`` and ``make views-check`` on them. Every check
passed, and each of the five bad inputs of the selftest failed as it must. Record r15 gives the model check's
earlier failure (run V5) and its cause.

.. list-table::
   :header-rows: 1
   :widths: 14 16 52 18

   * - Check
     - Level
     - Figures
     - Result
   * - pins
     - ``hbsr_port``
     - 937 LEF pins with 993 shapes, 937 labels in the top cell
     - pass
   * - pins
     - ``hydrus_bsr``
     - 4,643 LEF pins with 4,776 shapes, 4,643 labels in the top cell
     - pass
   * - models
     - ``hbsr_port``
     - 32 arcs in ``func`` and 18 in ``shift`` at each corner, largest difference 0.51 ps (``func``, SS)
     - pass
   * - models
     - ``hydrus_bsr``
     - 42 arcs in ``func`` and 28 in ``shift`` at each corner, largest difference 1.02 ps (``func``, SS), 0.57 ps at FF
     - pass
   * - constraints
     - ``hbsr_port``
     - 1,870 figures in each mode and corner, 1,865 slacks compared in ``func`` and 1,866 in ``shift``, largest difference 0.00 ps
     - pass
   * - constraints
     - ``hydrus_bsr``
     - 9,282 figures in each mode and corner, 9,154 slacks compared in ``func`` and 9,156 in ``shift``, largest difference 0.00 ps
     - pass

At the top, every model's late arrival stands at most 1.0 ps after flat timing and its early arrival at most 0.6 ps
before it, so the models lean to the pessimistic side for setup and for hold at the chip. The TT models and the pins
outside the check's lists are not compared.
