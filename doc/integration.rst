Hydrus-BSR integration
======================

Hydrus-BSR is delivered as the hard block ``hydrus_bsr``, 340.362 x 376.380 um in ASAP7, which holds six copies of the hardened partition ``hbsr_port``. Its function, ports and registers are given in the Hydrus-BSR specification and the Hydrus-BSR interface document. This manual gives what the chip needs to place, clock, reset, supply and test the block. Measured figures come from run V13, the views that ``make views`` built for release 1.3 (commit ``a289a65``) from the layouts of runs P15 (partition) and T23 (top) and their sign-off parasitics, unless another run is named, and they change with each layout.


Views and corners
-----------------

The views are listed in the Hydrus-BSR views document. The chip uses the top's GDS, abstract LEF, timing models, netlists, SPEF and constraints. The partition's views are delivered as well, for timing the block flat.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Corner
     - Conditions
     - Use in sign-off
   * - SS
     - 0.63 V, 100 C
     - setup and hold, with 5% on-chip variation on cells and wires
   * - TT
     - 0.70 V, 25 C
     - power
   * - FF
     - 0.77 V, 0 C
     - hold, with 5% on-chip variation

Each corner has a timing model for the functional mode ``func`` and one for the scan shift mode ``shift``, and a set of constraints for each mode. The models carry the block's own derates in their checks, and their delay arcs are meant to be derated by the chip like its own cells (0.95 early and 1.05 late in the block's sign-off). Times are in ps and capacitances in fF throughout.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Clock
     - Pin
     - Period
     - Domain
   * - ``noc_clk``
     - west edge
     - 943 ps
     - partitions, crossbar, exclusive monitor, noc side of the registers
   * - ``pclk``
     - west edge
     - a period from 10 ns, the signed-off period, to 14 ns
     - APB side of the registers, asynchronous to ``noc_clk``
   * - shift
     - both clock pins
     - 10 ns
     - scan shift, driven by the tester on ``noc_clk`` and ``pclk``

The top's tree takes ``noc_clk`` from its pin to the spine, the east column and the clock pin of each partition, where a second tree inside the partition starts behind the partition's root clock gate. ``pclk`` has a small tree of its own in the register block. The two clocks have no phase relation, and every value that crosses between them does so through a handshake. The ``pclk`` periods of the table come from the crossings (Hydrus-BSR specification, Resets).

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. The chip's tree must therefore reach the block's clock pin earlier than the registers that the block talks to, by the block's mean insertion delay. The timing models carry the insertion delay in their clock arcs. The table gives the latency from the clock pin with an ideal edge, as in the models (the model sessions of ``make views`` print the means, and the earliest and latest register are the models' clock tree arcs).

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 25 25

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Earliest register (ps)
     - Latest register (ps)
   * - ``noc_clk``
     - SS
     - 447.2
     - 231.2
     - 502.0
   * - ``noc_clk``
     - TT
     - 347.9
     - 186.5
     - 380.2
   * - ``noc_clk``
     - FF
     - 290.9
     - 158.5
     - 311.4
   * - ``pclk``
     - SS
     - 79.8
     - 76.0
     - 82.9
   * - ``pclk``
     - TT
     - 61.2
     - 57.8
     - 63.6
   * - ``pclk``
     - FF
     - 50.7
     - 47.5
     - 52.7

The mean counts the top's own registers. The earliest and latest registers of ``noc_clk`` include the partitions' registers, whose own mean lies 231.3, 172.0 and 138.8 ps behind the partition's clock pin at SS, TT and FF. The block's sign-off drives each clock pin with a BUFx4 of the kit. In flat timing of release 1.3 (run F8) that puts the mean at 454.9 ps at SS and 294.8 ps at FF, 7.7 and 3.9 ps later than from an ideal edge.

The block expects the following of each clock source.

* The jitter of the source and the skew between the chip's registers and the block's mean arrival stay within the clock uncertainty that the block was signed off with, 30 ps for setup and 8 ps for hold.
* The pin is driven at least as strongly as by a BUFx4 of the kit. The pins load 2.4 fF (``noc_clk``) and 6.6 fF (``pclk``) at SS.
* High and low pulses are at least 139 and 189 ps on ``noc_clk`` and 71 and 65 ps on ``pclk`` at SS, the models' pulse width limits at an ideal edge. The limits change with the slew at the pin, and the models give them for the slew in use.
* Both clocks run while either reset is asserted.


Resets
------

``noc_rst_n`` and ``presetn`` are asynchronous and active low, and each is synchronized inside the block in its own domain (Hydrus-BSR specification, Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum low
     - Timing inside the block
   * - ``noc_rst_n``
     - 16 ``noc_clk`` cycles
     - at most 943 ps from the pin to the first stage of each of the seven synchronizers, so that they release within one cycle of each other. No hold requirement.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - at most 10 ns from the pin to the first stage of its synchronizers. No hold requirement.

The resets may be asserted and released in any order and either one alone. The outcome at the ports for each case is given in the Hydrus-BSR interface document (Reset behaviour). After ``noc_rst_n`` the AXI ready outputs stay low until the APB side has sent the configuration again, and the block then serves traffic with the granule that CTRL holds. After both resets the granule is 256 B.

``test_mode`` must be 0 in operation. At 1 it bypasses the reset synchronizers, so that the tester drives both resets straight from the pins, and the resets are then timed like the scan inputs (see Scan).


Port budgets
------------

The table gives what the block assumes at each interface, counted from the mean clock arrival of the named clock at the block's registers. An input may change from that edge on (minimum input delay 0) and must be stable at the input budget after it. An output holds its value for at least the 8 ps of hold uncertainty after the edge (minimum output delay 0) and is stable at the period less 30 ps less the output budget.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 16 20 24

   * - Ports
     - Clock
     - Input budget
     - Outputs stable after
     - Driver assumed
     - Load assumed on outputs
   * - ``s*_axi_*``
     - ``noc_clk``
     - 470 ps
     - 443 ps
     - BUFx4
     - 10 fF
   * - ``m*_axi_*``
     - ``noc_clk``
     - 375 ps
     - 538 ps
     - BUFx4
     - 5 fF
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 4.97 ns
     - BUFx2
     - 5 fF
   * - ``scan_in``, ``scan_out`` in ``func``
     - as the chain
     - 100 ps
     - 813 ps (``noc_clk``), 9.87 ns (``pclk``)
     - BUFx4
     - 5 fF
   * - ``scan_in``, ``scan_out``, ``noc_rst_n``, ``presetn`` in ``shift``
     - as the chain
     - 2 ns
     - 7.97 ns
     - BUFx4
     - 5 fF

The budgets of the top are those of the requirements, and the partitions' budgets inside are derived from them (Hydrus-BSR specification, Port budgets). Inside the block each partition takes 505 ps on its ``s_axi_*`` ports and 450 ps on ``spn_*``, ``cfg_*`` and ``sts_*``, and assumes a minimum input delay of 12 ps on its ``spn_*`` and ``cfg_*`` inputs from the spine. The partition's constraints carry these values. No path runs from an input to an output inside the block. The AXI and APB ports keep their budgets in ``shift``. Chain 3 and ``presetn`` count from ``pclk``, the other chains and ``noc_rst_n`` from ``noc_clk``.

The standalone constraints express each budget with ``-reference_pin`` on the register whose clock arrival lies nearest the mean at that corner. A chip timing the block from its netlist and SPEF reads the constraints of the corner in use.


Pins
----

Every signal pin lies on the die edge. Exact shapes are in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 16

   * - Pins
     - Edge
     - Span along the edge (um)
     - Layers
   * - ``s0_axi_*``, ``s1_axi_*``, ``s2_axi_*``
     - north
     - 21.5 to 71.8, 127.8 to 178.1, 234.0 to 284.4
     - M5, M7
   * - ``s3_axi_*``, ``s4_axi_*``, ``s5_axi_*``
     - south
     - as the north ports
     - M5, M7
   * - ``m0_axi_*``
     - east
     - 282.3 to 314.2
     - M4, M6
   * - ``m1_axi_*``
     - east
     - 188.3 to 226.0
     - M4, M6
   * - ``m2_axi_*``
     - east
     - 148.1 to 188.2
     - M4, M6
   * - ``m3_axi_*``
     - east
     - 62.2 to 94.1
     - M4, M6
   * - ``apb_*``, ``noc_clk``, ``pclk``, ``noc_rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - 150.6 to 225.8
     - M4, M6

Spans count from the south-west corner. Each initiator port sits across the edge strip from its partition, and each channel port beside its channel slice in the east column. The abstract blocks M1 to M9 over the whole outline, so nothing of the chip routes across the block.


Supplies
--------

The block has one supply pair, VDD and VSS. Their pins in the LEF are the top's M9 straps, 2.0 um wide, every 5 um for each supply, running the full height of the block. The bumps are not drawn in the layout. The chip places one bump array over the whole block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - pitch
     - 50 um in both directions
   * - first bump
     - at (20.181, 13.190) um from the south-west corner, so that the array is centred on the die
   * - array
     - 7 columns and 8 rows, 56 bumps
   * - supplies
     - VDD and VSS alternating as on a checkerboard. The bump at column i and row j, counted from 0 at the first bump, is VDD where i + j is even, so 28 are VDD and 28 VSS.
   * - pad
     - 16 um, centred on the bump, above M9. Three M9 straps of each supply pass under every pad, and the pad must land by vias only on the three of its own supply.

Static IR drop must stay within 3% per rail at 1.25 times full-load power, 2.4% at full-load power. Of the 2.4% the top takes 2.0% from the bumps to the partitions' supply pins, and each partition 0.4% from its pins to its cells. The block's sign-off feeds each bump at the nominal supply, so the drop in the package and the bumps comes on top and belongs to the chip. The drops of both levels at full-load power on the layouts of release 1.3 (runs P15, T23 and I10) are given in the README (Targets). The maps in runs/ir are those of release 1.1 (run I8), whose summed drops lie 0.002 points above those of I10.


Scan
----

The block has 31 scan chains, each in one clock domain, between ``scan_in[30:0]`` and ``scan_out[30:0]``.

.. list-table::
   :header-rows: 1
   :widths: 24 26 18 32

   * - Scan ports
     - Chains
     - Clock
     - Flops a chain (run K9)
   * - 0, 1, 2, 28, 29, 30
     - the top's own
     - ``noc_clk``
     - 2,101 to 2,102
   * - 3
     - the top's own, the register block
     - ``pclk``
     - 141
   * - 4p + 4 to 4p + 7
     - ``u_port<p>``, four each
     - ``noc_clk``
     - 2,226 to 2,227

The longest chain is 2,227 flops, so a load takes 2,227 shift cycles, 22.3 us at 10 ns. Some chains invert, because the kit's scan flop has an inverting output only, and the scan check lists each chain's parity.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Pin
     - ``func``
     - ``shift``
     - Role
   * - ``scan_en``
     - 0
     - 1
     - selects the scan input of every flop and opens every clock gate through its test enable
   * - ``test_mode``
     - 0
     - 1
     - bypasses the reset synchronizers
   * - ``noc_clk``, ``pclk``
     - 943 ps, 10 ns
     - 10 ns
     - shift clock from the tester on both pins

In ``shift`` the tester's timing at the pins is that of the table under Port budgets. ``scan_in``, ``noc_rst_n`` and ``presetn`` must be stable 2 ns after the clock edge at the mean arrival and may change from that edge on, and ``scan_out`` is stable 7.97 ns after it. ``scan_en`` and ``test_mode`` are held constant in each mode's constraints, so their changes are not timed. No capture mode is constrained.


Registers
---------

The registers are given in the Hydrus-BSR interface document (Registers). Six 32-bit registers sit in the ``pclk`` domain at byte offsets 0x000 to 0x014 of the APB port. CTRL sets the interleave granule, and a write to it is applied at a drain point (Granule change).


Known limitations
-----------------

* The kit's SRAM (``fakeregfile_128x64``) has a typical model only, which the block uses at every corner with twice the on-chip variation of the cells. Every timing figure through the 30 SRAMs is therefore an estimate, among them the partition's internal setup and hold at SS and FF and the minimum period in the models. The drop figures and the power budgets take each SRAM at 1.5 mW at full rate, also an estimate.
* The timing models are written from the sign-off parasitics with the level flat, and ``make views-check`` holds them to flat timing of both levels within 2 ps at every port. The model writer leaves out a path through an arc between two outputs of a cell (the full adder's ``CON`` to ``SN``), so the models are raised where flat timing finds such a path (Hydrus-BSR views document). In release 1.1 this left the top's models 2.29 ps optimistic at ``m0_axi_awready`` at FF (run V8). In release 1.3 the correction raises the setup of ``m3_axi_awready`` by up to 11.42 ps at SS. In run V13 every arc of both levels lies within 1.30 ps of flat timing at every port, in both modes at SS, TT and FF.
* The timing models leave out path exceptions that have ``-to`` or ``-through``. The clock-to-clock bounds lie inside the block. The one arc that this adds, a hold of ``presetn`` against ``noc_clk`` in the top's ``shift`` models that the constraints set false, is removed once the model is written.
* The three SPEF files of a level hold the sign-off run's one extraction, since the kit has one set of extraction rules.
* The timing models hold no power or noise data.
* The physical netlist has not been through LVS, and the top's abstract has not been placed in a design above it.
