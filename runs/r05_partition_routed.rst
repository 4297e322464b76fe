Partition to GDS and its first whole sign-off runs
==================================================

Runs P3 to P5 in the runs table. The partition was taken from placement through the clock tree, setup and hold
repair at SS and FF, global and detailed routing on M2 to M6, fill and the merged GDS, and the sign-off command
was run whole on the routed layout.

First run (P3)
--------------

The first whole run failed hold in shift mode and the port buffer rule:

.. code-block:: text

   FAIL  slack        hold/shift/SS -47.3 ps, noc_rst_n to u_rst_sync.meta (TT -36.8, FF -33.1)
   FAIL  electrical   port_buffers: 259 ports meet logic with no buffer
   FAIL  crossings    noc_rst_n to u_rst_sync.meta has no [[crossing]] entry

Hold repair had seen only the func constraints, where the reset pin carries a bound and no hold check, while in
shift the tester drives it through the bypass with a zero minimum input delay. The flow now reads the shift
constraints as a second mode in every stage from the clock tree on, and buffers every port at the clock tree stage.
The reset pin is listed as a reset crossing in func and as a tester-driven bypass in shift.

Second run (P4)
---------------

.. code-block:: text

   PASS  slack ... setup_slack_ns=0.048511 hold_slack_ns=0.005873
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  mutants      fail pending/*: nothing fails under the pending row hbsr_port:mutants: remove the row
   ERROR record       runs/signoff.csv has no row for hbsr_port

Every layout and timing check passed: setup +48.5 ps at SS, hold +5.9 ps at FF and +20.1 ps in shift, no router
or deck violations, static drop 0.24% against the partition's 0.6%, 29.4 mW. What failed was the list of open
items and the record. Hold repair is most of the added cells: about 6,000 buffers, mostly on inputs whose minimum
input delay is 0 at the mean tree arrival and on SRAM data pins with their 50 ps hold.

=====  ==========  ========  ==========  ======  ===========  ========
Run    Setup SS    Hold FF   Hold shift  DRC     IR drop      Verdict
=====  ==========  ========  ==========  ======  ===========  ========
P3     +51.9       +5.6      -47.3       0       0.30%        FAIL
P4     +48.5       +5.9      +20.1       0       0.24%        FAIL
=====  ==========  ========  ==========  ======  ===========  ========

Third run (P5)
--------------

The partition built again from commit eb334b6, with the reset crossing listed for func alone (shift is not searched
for crossings, so an entry for it matched nothing), the open items brought up to date and ``--record``, gave
SIGNOFF PASS: 27 checks passed, the rest not applicable (the kit has no antenna rules; no frozen start, rebuilt
views, hardened blocks, goals or faults). ``runs/hbsr_port_signoff.txt`` holds its verdict lines.

=====  ==========  ========  ==========  ======  ===========  ========
Run    Setup SS    Hold FF   Hold shift  DRC     IR drop      Verdict
=====  ==========  ========  ==========  ======  ===========  ========
P5     +48.5       +5.9      +20.1       0       0.24%        PASS
=====  ==========  ========  ==========  ======  ===========  ========

Coverage over all runs is 100% of lines and 99.2% of branches, mutants 26 of 30 and 19 of 20, clock-pin slew
40.2 ps at TT, 29.4 mW. Slack in ps.
