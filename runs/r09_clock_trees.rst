Clock trees from the floorplan
==============================

Runs L1 to L6, P9, T15 and F3 in the runs table. L1 rebuilt the flow of commit ``65d06c6`` on this machine, and its
layouts equal those of P8 and T14. L2 to L6 ran the tree stage, and some the global route, on L1's placements with
one change each to the flow of commit ``2ed57d6``. P9, T15 and F3 are the whole runs and the flat timing on commit
``eed5cba``.

Cause
-----

The partition's tree aimed at a 50 ps slew at its registers, and the tree builder met that with leaves of 3 to 7
sinks (LPN-0154), 1,290 leaves in 7 levels, from a root gate at the clock pin on the south edge. The top's tree did
the same with about 1,950 leaves in up to 12 levels. The top then balanced every partition's registers to its own
mean of 543 ps with three BUFx4 delay cells in front of each partition's clock pin (L1):

.. code-block:: text

   [INFO CTS-0901]  Latency 227.4 - 562.7 ps, skew 335.4 ps, largest slew at a register 50.9 ps
   clock: u_port0 gets 3 delay cells, its registers at 539.9 against the top's 543.3

Changes and what each gave
--------------------------

Tree stage of the partition (latency and skew are the tree builder's at SS, hold cells those that the tree stage's
repair added):

===  ==========================================================  ================  =====  ==========
Run  Change                                                      Latency (ps)      Skew   Hold cells
===  ==========================================================  ================  =====  ==========
L1   flow of 65d06c6: 50 ps aim, leaves of about 7                264.4 - 293.6     29.2   5,436
L2   65 ps aim, leaves of 24 within 24 um, root gate at the       260.2 - 302.5     42.3   failed
     registers' mean, SRAM clocks climbing to the gate's output
L2   as above, SRAM clocks never above the root buffer            260.2 - 302.5     42.3   1,852
L2   as above, root gate at the pin                               260.3 - 302.0     41.7   1,662
L2   as above, leaves of 32 within 40 um (taken)                  262.7 - 286.9     24.2   1,145
L2   leaves of 16 within 16 um                                    267.3 - 300.3     33.0   1,710
L2   55 ps aim                                                    265.3 - 296.9     31.6   1,465
L5   BUFx16f and BUFx24 allowed in the tree                       251.1 - 277.3     26.2   1,435
L5   80 ps aim                                                    260.0 - 288.8     28.8   1,535
L5   skew limit of 15 or 30 ps                                    283.7 - 310.1     26.4   1,544
L5   hold margin of 4 ps                                          262.7 - 286.9     24.2   1,182
===  ==========================================================  ================  =====  ==========

The first L2 run hung all five SRAMs' clock buffers on the root gate's own output, so the ICGx1 drove 24 fF with a
298 ps slew, every register moved about 100 ps later, and the path from ``scan_en`` to the gate's test enable
missed setup by 42.5 ps. The SRAM buffers now climb only as far as the first level under the root buffer, which
brings them 28 to 36 ps ahead of their neighbouring registers at FF. Where the root gate stands hardly moved the
latency, because the tree's depth sets it: the pin's wire and the root buffer (about 60 ps), the gate, then levels
of 40 to 70 ps at SS to the leaves and the roughly 1,230 clock gates that synthesis added. Larger buffers saved
10 ps and cost 290 more hold cells, and a skew limit made the tree later, so neither was taken.

Tree stage and global route of the top, with the partition of the taken settings:

===  ==============================================  =============  =====  ===========  ==========  ==========
Run  Change                                          Latency (ps)   Mean   Delay cells  Hold, tree  Hold, GRT
===  ==============================================  =============  =====  ===========  ==========  ==========
L1   flow of 65d06c6                                 227.4 - 562.7  543.3  18           7,283       6,344
L3   65 ps aim, leaves of 32 within 40 um            165.7 - 494.1  471.0  14           3,416       2,946
L4   as L3, clock pin on the east edge at the spine  205.5 - 519.0  500.7  12           2,396       4,591
L6   as L3, no skew limit                            178.0 - 474.2  451.0  8            2,519       3,867
===  ==============================================  =============  =====  ===========  ==========  ==========

The east pin, beside the channel slices, put the top's registers 30 ps later, because the farthest partitions'
pins set the top's latency and they lie as far from the east edge as from the west, and it added hold cells on
global routes. Without a skew limit the mean came 20 ps earlier but the global route's hold repair added 900 more
cells. The pin stays on the west edge, and the 30 ps limit stays.

The review of these trees (doc/design_review.rst, rows V1 to V12) then moved the root gate and its enable register
side by side to the west side of the SRAM column, since legalizing had put them 23 um apart on its two sides, and
made the top's tree stage stop when a partition ends more than 15 ps from the top's mean.

Before and after
----------------

Flat timing of both levels (``make flat-timing``), the registers' clock arrival from the top's pin, the mean of
early and late:

=====================================  ================  ================
noc_clk at the registers               L1 (65d06c6)      F3 (eed5cba)
=====================================  ================  ================
top registers at SS, mean and spread   521.8, 45.5 ps    464.5, 29.4 ps
partitions' registers at SS            527.2, 261.0 ps   473.3, 236.8 ps
top registers at FF                    307.9, 26.1 ps    272.6, 22.5 ps
partitions' registers at FF            308.7, 150.7 ps   280.4, 134.9 ps
partition tree from its pin, SS / FF   238.0 / 141.8 ps  231.6 / 138.3 ps
partition clock delay cells            18                8
clock tree cells, partition and top    1,303 and 2,015   358 and 515
flat setup at SS, hold at FF           +4.6, +6.4 ps     +19.9, +6.1 ps
=====================================  ================  ================

The partitions' spread counts their enable registers, which are clocked about 200 ps ahead of the leaves on
purpose. Without the earliest and latest 1% of registers the spreads are:

=====================================  ================  ================
spread without the extreme 1%          L1                F3
=====================================  ================  ================
top registers, SS and FF               28.6, 15.8 ps     20.7, 15.3 ps
partitions' registers, SS and FF       31.6, 26.7 ps     43.4, 26.5 ps
=====================================  ================  ================

The top's mean came 57 ps earlier at SS and 35 ps at FF, and the partitions' registers stand 8.8 ps after the
top's mean at SS and 7.8 ps at FF (5.4 and 0.8 ps before), inside the 15 ps bound. The partitions' spread at SS
grew by 12 ps, and its cause was not traced. Sign-off's clock check (P9, T15) measures the clock pins' slew at TT at 43.9 ps in the
partition and 48.1 ps at the top against 60 ps, so the 65 ps aim at SS holds with 12 ps to spare, and the top's
registers on port paths within 15.0 ps of their mean.

What stays open
---------------

The partition's own tree is about as deep as before (232 ps at SS from the pin against 238 ps), and the top's
registers still sit near 490 ps, about half of the period, because the top's trunk takes about 240 ps to the
farthest partition pins. The partitions still need one or two delay cells each. A trunk built by hand on the upper
layers from the west pin to the six partition pins is the next step, and is not made in this pass.
