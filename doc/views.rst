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
     - setup and hold of inputs and the late and early arrival at outputs for each clock pin, at every corner in both modes, against flat timing of the routed netlists and SPEF at every port but those that the rules below leave out (``views-check``)
     - The models hold no power or noise data.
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
     - read by the timing checks at every corner
     -
   * - constraints
     - ``<level>_<mode>_<corner>.sdc``
     - SS, TT, FF
     - ``func``, ``shift``
     - slack of every port and every clock at every corner equals that of the flow's own constraints on the same netlist and SPEF (``views-check``)
     -

Each timing model is written in a session of its own with one corner loaded, from the level's constraints without ``set_driving_cell``, so that no driver's delay is counted into the arcs. The level is read flat, as flat timing reads it: the top's model is written from both netlists with each partition's parasitics in its place, not from the partition's model. The mean clock arrival beside each model counts the level's own registers only. The ``shift`` models differ from the ``func`` models at the reset pins only. In ``func`` ``noc_rst_n`` (and at the top ``presetn``) reaches only the first synchronizer stages and has a setup arc alone, while in ``shift`` the synchronizers are bypassed and the pins carry setup and hold arcs to every register. The sign-off run extracts once with the kit's one set of rules, so the three SPEF files of a level hold the same parasitics.

The router leaves path exceptions with ``-to`` or ``-through`` out of a model, so it can give an input a check against a clock that the constraints set false. Such arcs are removed once the model is written. Every setup, recovery, hold and removal arc of an input that an exception with ``-to`` or ``-through`` names is kept only where flat timing in the same session finds a path from that input to the arc's clock on the same side (late for setup and recovery, early for hold and removal). The log of the session lists each arc removed, and the session fails if the model cannot be read or an arc to remove is not found in it. The rest of the model is left as the router wrote it. With the current constraints this removes one arc, the hold of ``presetn`` against ``noc_clk`` in the top's ``shift`` models. The top's constraints set it false because ``presetn`` reaches the ``noc_clk`` synchronizer asynchronously, and without the removal the model would ask the level above for about 374 ps of hold at SS that the block does not need.

The router's model also follows no timing arc that starts at a cell's output. The full adder's ``SN`` output has arcs from its own ``CON`` output, so a path through one is left out and the model takes the next path for the check: at the top's ``m3_axi_awready`` the model asked 11.41 ps less setup at SS than flat timing (run V10), and at ``m0_axi_awready`` 2.29 ps less at FF in release 1.1 (run V8). Once the model is written, the session reads, for each input, each clock, each side and each edge of the input, the worst flat path with the clock uncertainty at 0, as the model has it. Where that path runs from one output of a cell to another and asks more than the model's constraint at zero transition on both pins (the table's first entry, and the transitions that flat timing has at the ports), the whole table of that edge is raised by the difference, and the log lists each table raised with both figures. No other arc is changed, so the model check still compares every port against flat timing on its own. On the layouts of run V10 this raises the tables of ``m3_axi_awready`` at the top, by up to 11.41 ps at SS, and at the partition the hold tables of up to eight of the ``spn_*_credit`` inputs by up to 8.6 ps on one edge, where the other edge was already the worse one.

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
     - At every corner, in both modes, each model's setup and hold at every input and its late and early arrival at every output agree within 2 ps with flat timing of the netlists and SPEF, for each clock pin. An arc found in one run and not in the other fails, as does a port that has neither figures nor a rule that leaves it out, or no pin in the model. Each output carries the load that the level's constraints give it in both runs, and the model's delay arcs are derated at 0.95 and 1.05 as the top's constraints derate them.
     - the partition's SS model given as its FF model, one output's load moved from 5 fF to 10 fF, and the partition's FF model with the pin ``s_axi_rvalid`` left out
   * - constraints
     - At every corner, in both modes, the worst setup and hold slack at every port and of every clock under the standalone constraints agree within 0.05 ps with those under the flow's own constraints.
     - the partition's ``func`` constraints at SS with every ``-reference_pin`` removed

Ports left out of the model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run selects the ports itself: every input and output of the level, in each mode and at each corner. A port with no path in flat timing is left out only under one of the rules below, and the run lists each such port under its rule and prints their count. Any other port without a path fails the check. A port left out must have no arc in the model either. Paths that a ``set_max_delay`` bounds at a pin with no clock (the reset synchronizers' bypass multiplexers) are not figures, because no arc of a model can hold them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Rule
     - Ports
     - Reason
   * - clock
     - every clock's source port (``noc_clk``, and ``pclk`` at the top)
     - the clock pin is the related pin of the other ports' arcs and has no data arc of its own
   * - case
     - inputs that the mode holds with ``set_case_analysis`` (``scan_en``, ``test_mode``)
     - a constant pin starts no path
   * - unconnected
     - inputs whose net reaches no cell pin (``apb_pwdata[31:3]`` at the top)
     - the bits drive nothing in the netlist, so no path starts there
   * - constant
     - outputs that a tie cell drives (``m*_axi_awlen[7:4]``, ``m*_axi_arlen[7:4]`` at the top)
     - the bits are tied, so no path ends there

The rules leave out 3 of the partition's 935 ports (clock 1, case 2) and 65 of the top's 4,641 (clock 2, case 2, unconnected 29, constant 32), in both modes and at every corner.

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
before it, so the models lean to the pessimistic side for setup and for hold at the chip. Run V7 compared the pins of
a fixed list at SS and FF only.

Run V8 ran ``make views-check`` and ``make views-check-selftest`` on the models of V7, built from the layouts of
release 1.1 (P12, T18), with the model check at every port and at TT as described above. The whole check took 146 s
for both levels on a shared machine, and the selftest 18 s. The pin and constraints checks passed at every corner.
The model check passed at every corner and mode of the partition and at SS and TT in ``func`` at the top, and failed
in the other four runs of the top. Each of the six bad inputs of the selftest failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 14 10 44 32

   * - Level
     - Mode
     - Arcs compared at each corner, largest difference (model minus flat)
     - Result
   * - ``hbsr_port``
     - ``func``
     - 1,863 at 932 ports, 0.53 ps (SS), 0.46 ps (TT), 0.38 ps (FF), all late arrivals
     - pass
   * - ``hbsr_port``
     - ``shift``
     - 1,864 at 932 ports, 0.53 ps (SS), 0.46 ps (TT), 0.38 ps (FF), all late arrivals
     - pass
   * - ``hydrus_bsr``
     - ``func``
     - 9,151 at 4,576 ports, 1.14 ps (SS, ``m3_axi_wdata[57]`` late), 0.59 ps (TT), -2.29 ps (FF, ``m0_axi_awready`` setup)
     - pass at SS and TT, fail at FF
   * - ``hydrus_bsr``
     - ``shift``
     - 9,153 at 4,576 ports, the same differences as ``func``, and a hold arc of ``presetn`` to ``noc_clk`` in the model only
     - fail at every corner

At FF the top's model gives ``m0_axi_awready`` a setup of -10.82 ps against ``noc_clk``, where flat timing has
-8.53 ps on the falling edge into ``u_xbar.g_chan[0].u_w.order_count[1]``. The model is optimistic there by 2.29 ps,
beyond the tolerance, while SS and TT agree to 0.01 ps. In ``shift`` the model holds a hold arc of ``presetn`` against
``noc_clk`` (325 ps at SS, 257 ps at TT, 220 ps at FF) that the top's constraints set false, so a design above would
check a hold that the block does not need. Both stay as misses of the model check until the models are written anew.
Every other arc agrees within 1.14 ps, and the arcs of both clocks of ``presetn`` are compared separately.

Run V10 built and checked the views of the layouts of commit ``c986fb2`` (the partition of P12 and the top of L15,
with the crossbar and monitor gated, sign-off parasitics of T21), with the shift models' false hold arc left out.
The pin and constraints checks passed at every corner, and the partition's models passed as in V8. Every top model
passed at every port but one: the setup that the models ask at ``m3_axi_awready`` against ``noc_clk`` is smaller
than flat timing's by 11.41 ps at SS, 7.77 ps at TT and 3.04 ps at FF, in both modes, so the models are optimistic
there. The worst flat path from the port runs through the ``CON`` to ``SN`` arc of a full adder into
``u_xbar.g_chan[3].u_w.order_count[1]``, and the model took the next register's path (``order_count[2]``, 11.57 ps
less at SS), which is the cause described above under the model's correction. Run V11 wrote the models of the same
layouts with that correction (up to 11.41 ps at ``m3_axi_awready``), and ``make views-check`` and ``make
views-check-selftest`` passed at both levels: every model within 0.53 ps of flat timing at the partition (SS, 0.46 ps
TT, 0.38 ps FF) and 1.30 ps at the top (SS, ``scan_out[26]`` late; 0.61 ps TT, 0.78 ps FF), in both modes, the pin and
constraints checks as in V10, and each of the six bad inputs of the selftest failed as it must. Run V12 built and checked the views again on the clean checkout of release 1.2 (commit ``3f5b424``, the layouts of P14 and T22, which equal those of V11) with the same figures. Run V13 did so on the clean checkout of release 1.3 (commit ``a289a65``, the layouts of P15 and T23, whose top differs only in the cells that its last repair changed and their wires), again with the same figures, and a correction of up to 11.42 ps at ``m3_axi_awready``. The mean clock arrival at the top's registers in these views is 447.2 ps at SS, 347.9 ps at TT
and 290.9 ps at FF.
