Top to GDS and its first whole sign-off run
===========================================

Runs T8 and T9 in the runs table. The top was taken from placement through its clock tree, repair, routing on
M2 to M7 under the M7 to M9 grid, and the GDS merged with the partition's, then signed off whole (T8, 70 minutes,
most of it in the deck and the router's check).

Clock tree
----------

The tree builder put the top's own registers at 486 to 509 ps (SS) with a skew bound of 30 ps, but reached the
partitions' clock pins at 133 to 166 ps. With the partition's mean register latency of 237 ps, the partitions'
registers ran 60 to 70 ps ahead of the top's, and the worst path after routing was a port into a partition:

.. code-block:: text

   s4_axi_awvalid (in)                 470.0   input delay
   ...                                 986.8   arrival at u_port4/s_axi_awvalid
   required, partition pin clock 143.7 974.8   slack -12.0

Delay cells in front of each partition's clock pin now line the partitions' mean register latency up with the top's
(485 to 508 ps against 494), which took the setup slack after the clock tree from -12.9 to +22.2 ps.

Whole run (T8)
--------------

.. code-block:: text

   FAIL  slack        setup/func/SS -15.1 ps (3 ends); hold/shift -17.4 ps, presetn to u_apb_rst_sync.meta
   FAIL  electrical   port_buffers: 2,147 ports meet logic with no buffer
   FAIL  drc          rule/V0.M1.AUX.3: 2 markers
   FAIL  crossings    106 crossings in u_regs with no entry
   PASS  routing, clocks (slew 37.1 ps at TT, port skew 21.7 ps), ir (VDD 0.43%, VSS 0.58%), power 21.2 mW, lvs

The layout fixes since: every top port is buffered, the shift constraints take part in hold repair, detailed
routing starts at M2 so that no M1 wire meets a cell's V0, and hold is repaired again on extracted wires after
detailed routing, because the ports into the partitions read about 15 ps worse there than on global routes.

Rebuilt top (T9)
----------------

A partial run on the rebuilt top passed every hold item (+9.1 ps at FF), the port buffers and the router's check,
and left setup at -3.8 ps on nine ends from ``s*_axi_rready`` into the partitions, where the top's 470 ps and the
partition's 500 ps budgets leave about 30 ps for the port buffer and the strip wire. Hold repair costs about
18,000 buffers at the top, because inputs with a minimum delay of 0 meet a 550 ps tree with 5% derates.

=====  ========  =======  ==========  =======  =======  =======
Run    Setup SS  Hold FF  Hold shift  DRC      IR drop  Verdict
=====  ========  =======  ==========  =======  =======  =======
T8     -15.1     +4.9     -17.4       2        0.58%    FAIL
T9     -3.8      +9.1     not run     not run  not run  partial
T10    -1.9      met      met         not run  not run  partial
=====  ========  =======  ==========  =======  =======  =======

T10 is a partial run (slack, electrical, structure) on the top rebuilt from commit eb334b6, with the presetn bound
in shift: the port buffers and every hold item pass, shift setup has 6.8 ns to spare, and func setup misses by 1.9 ps
on two ends from ``s3_axi_awvalid`` into ``u_port3``. Its crossings, clocks and routing checks were stopped
unfinished for lack of time (the router's check alone took 70 minutes in T8).

Slack in ps. Neither T8 nor T9 saw the current register block and constraints together: T8 was built before the presetn
guard, and T9 read the shift constraints from before their presetn bound, which gave -1,220 ps of shift setup from
``presetn`` to the new noc_clk synchronizer.
