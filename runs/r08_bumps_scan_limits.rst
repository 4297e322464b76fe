Bump array, scan balance and the limits of RTL freeze
=====================================================

Runs I2, I3, I4, X1, P8, T14, B1, K2, F2 and W2 in the runs table. The locked limits changed at RTL freeze: the drop is now taken
at full-load power (the workload run's full-load window) and split 2.0% for the top and 0.4% for the partition,
and both outlines are goals. This pass puts the bumps on one 50 um array with the two supplies alternating, widens
the top's mesh to carry that, and balances the scan chains. The clock structure and the hold padding are not
changed in this pass.

Drop at full-load power
-----------------------

I2 ran the sign-off command's ir check alone on the layouts of the first full pass (P6, T12) with the new limits.
Taken over the full-load window, the partition's power rises from 29.5 to 37.6 mW:

===========  ==============================  ==========  =======  ======
Level        Bumps and mesh                  Drop        Limit    Run
===========  ==============================  ==========  =======  ======
hbsr_port    own M6 pins                     0.287%      0.4%     I2
hydrus_bsr   a 50 um grid per net, 1.6 um    1.765%      2.0%     I2
hydrus_bsr   one array, alternating, 1.6 um  2.341%      2.0%     I3
hydrus_bsr   one array, alternating, 2.0 um  1.418%      2.0%     I4
===========  ==============================  ==========  =======  ======

Bump array
----------

The first pass gave each supply its own 50 um grid, the two offset by (25, 25) um, so a VDD and a VSS bump stood
35.4 um apart and each net had twice the bumps of one 50 um array. The floorplan now generates one array at a
50 um pitch from (25, 25) um, VDD where the column and row indices add up to an even number, so 25 VDD and 24 VSS
bumps cover the top, and the nearest bumps of one net stand 70.7 um apart. On the first pass's mesh (M8 and M9
straps of 1.6 um every 10 um per net) the same layout then dropped 2.341% on VDD against 2.0% (I3, which failed):

.. code-block:: text

   fail drop/VDD: 2.3409 % (at most 2), 16.4 mV at u_port0 (49.545, 296.728)

The worst point sits at a partition's centre, where the check enters each copy's power. The mesh now uses straps
of 2.0 um, the widest that M8 and M9 take (a first try at 3.2 um stopped the grid with PDN-0107), every 5 um per
net, 2.5 times the metal of the first pass. The straps start a quarter pitch before the first bump, so three straps
of each net pass under every 16 um pad and each bump gives 20 feed points (500 on VDD, 480 on VSS). A first ir run
on the rebuilt top ended in an error, because the committed power sources were still those of the first pass and
lay on no strap of the new mesh:

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 25.0, 17.0] lies on no wire of VDD

The sources that the floorplan generated were then committed, and I4 is the ir check on the rebuilt top with them:
1.418% on VDD and 1.410% on VSS against 2.0%. The worst points are still the partitions' centres, where the check
enters each copy's power as one point (runs/ir); the spine and the east column stay under about a third of that.
With the partition's 0.287% the two levels sum to 1.702% against 2.4% (I5).

Scan balance
------------

The partitions' chains hold 2,226 to 2,227 flops each and the top's three ``noc_clk`` chains held 4,179 to 4,180, so
the tester shifted 1.8 times longer than balanced chains need. The top now has six ``noc_clk`` chains on the new
scan ports 28 to 30 (the top's scan ports widened from 28 to 31 bits, an RTL change for this reason), and the
scan check holds the longest chain within 10% of the mean of all chains. On the first pass's layout the check fails
(X1):

.. code-block:: text

   hydrus_bsr: longest chain 4180 flops, mean 2361, +77.0% (limit +10%)
   MISS scan chains: 1 faults in the netlist, no simulation

==============================  ==============  ==============
Chains                          First pass      This pass
==============================  ==============  ==============
partition, noc_clk (24)         2,226 to 2,227  2,226 to 2,227
top, noc_clk                    3 x 4,179       6 x 2,089
top, pclk                       141             141
longest against the mean        +77.0% (X1)     +4.4% (K2)
==============================  ==============  ==============

Whole runs
----------

P8 is a whole run of the partition, rebuilt with the router pinned at 8 threads. Its layout gives the same
figures as P6 (setup +37.7 ps at SS, hold +6.9 ps at FF, 0 router and DRC violations) and SIGNOFF PASS with 28
checks passed. Its bench, coverage and mutant figures come from a bench that held unfinished tests at the time
and was not landed: the CI run of the landed commit gives the landed bench's. T14 is a whole run of the top
rebuilt with the new bumps, mesh and scan chains: setup +6.3 ps at SS, hold +6.4 ps at FF, DRC clean, 25 checks
passed, and SIGNOFF FAIL on four. The bench, coverage and gate-level simulation read the unfinished bench, and the
drop check read the first pass's power sources. B1 ran the bench and gate-level simulation of the landed bench on
the T14 layout from a clean clone, C8 the bench, coverage and mutants of the landed bench, and I4 the drop with
the new sources: each passes.

Hold padding, measured
----------------------

Hold repair is still the first pass's. Counted by where each chain of hold buffers ends, on the T14 and P8 netlists:

=====================  ==================  ==================
Ends                   hydrus_bsr          hbsr_port
=====================  ==================  ==================
scan SI pins           5,357 (6,325 cells) 1,817 (1,987 cells)
register D pins        1,336 (4,918 cells) 867 (2,312 cells)
logic inputs           1,075 (4,424 cells) 412 (1,594 cells)
all hold cells         17,386              6,015
=====================  ==================  ==================

Most ends at the top are scan links (Q to SI) between registers on different leaves of a tree whose registers sit
297.9 ps apart by the timer (CTS-0928), and at the top 4,473 of the hold cells are the kit's HB delay cells, which
the hold repair of the routing stage picks because that stage does not read the flow's don't-use list. The clock structure, the
hierarchical hold budget and a stitch order by clock leaf, which address these, are not done in this pass.
