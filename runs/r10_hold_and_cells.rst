Hold padding and the cells added after synthesis
================================================

Runs L1 and P9, T15 in the runs table, counted by ``make cell-classes-port cell-classes-top CHECK_STAGE=final``.
L1 is the flow of commit ``65d06c6`` rebuilt on this machine, whose layouts equal those of P8 and T14. P9 and T15 are
the whole runs on commit ``eed5cba``.

Cause
-----

The first signed-off layouts held 6,015 hold cells in each partition and 17,386 at the top, 16.3% and 21.2% of
their placed cells. Classed by the pins that each chain of hold cells ends on, most served scan shifts (QN to SI)
and direct register-to-register paths:

.. code-block:: text

   hold cells hydrus_bsr by the pins that their chains end on:
     scan inputs (SI)                         6307
     register data (D)                        4848
     logic and ports                          4424
     output ports                             1757
   hold cells hydrus_bsr: 17386 of 82092 placed cells, 21.2%

These paths have almost no logic, so their hold rests on the clock. Their launching and capturing registers sat on
different leaves of trees with about 1,300 leaves of 3 to 7 sinks in the partition and about 1,950 at the top, so
their clocks parted high in the tree, and the 5% derates on the parted clock paths (0.1 x 140 to 300 ps at FF)
exceeded the 27.6 ps that a register's clock to output gives at FF. The routing stage's hold repair also read no
don't-use list and placed HB delay cells, while the earlier stages used buffers only.

Fixes
-----

- Clock trees with leaves of up to 32 sinks within 40 um (record r09), so that neighbours share more of their
  clock path. The partition's tree fell from 1,303 to 358 buffers and the top's from 2,015 to 515.
- Scan chains stitched again after the tree, with the flops of one leaf together. Each chain still moves between
  leaves 340 to 390 times.
- Each SRAM clocked 28 to 36 ps ahead of its neighbouring registers at FF. No hold cell ends on an SRAM pin; eight
  did before.
- A minimum input delay of 12 ps on the partition's ``spn_*`` and ``cfg_*`` inputs instead of 0, from the top's
  registers' clock to output (Clocking in the specification).
- The kit's HB delay cells allowed for hold at every stage. The router reached 4,473 of them without violations on
  the first signed-off top, and their pins sit on the same M1 tracks as the buffers'.

Result
------

===================================  ===========  ===========  ===========  ===========
Cells from synthesis to the layout   hbsr_port    hbsr_port    hydrus_bsr   hydrus_bsr
===================================  ===========  ===========  ===========  ===========
run                                  L1           P9           L1           T15
synthesized                          25,217       25,251       35,409       35,527
removed by repair                    91           54           101          153
taps and row ends                    2,212        2,212        6,036        6,036
clock tree                           1,303        358          2,015        515
partition clock delay cells                                    18           8
SRAM clock buffers                   5            5            0            0
port buffers                         933          933          4,537        4,526
slew, load and wire repair           8            2            10,059       10,308
setup repair                         835          1,257        6,724        7,358
hold repair                          6,015        2,034        17,386       5,312
copies of synthesized cells          363          363          3            3
scan output drivers                  1            1            6            3
placed (fill left out)               36,801       32,362       82,092       69,443
hold cells of placed cells           16.3%        6.3%         21.2%        7.6%
===================================  ===========  ===========  ===========  ===========

=====================  ========  ========  ========  ========
Hold cells end on      P (L1)    P (P9)    T (L1)    T (T15)
=====================  ========  ========  ========  ========
register data (D)      2,311     1,317     4,848     2,709
scan inputs (SI)       1,981     582       6,307     1,250
logic and ports        1,590     99        4,424     459
output ports           125       36        1,757     864
SRAM pins              8         0
partition pins                             47        26
scan and gate enables                      3         4
=====================  ========  ========  ========  ========

The whole design holds 6 x 32,362 + 69,443 = 263,615 placed instances, taps included and fill left out, against
302,898 before. Hold repair fell from 53,476 to 17,516 cells.

What keeps hold above 5%
------------------------

Neither level reaches the 5% aim. What remains is mostly direct register-to-register data paths (D) whose clocks
part above the leaves, the skid and pipeline registers of the AXI and spine ports among them, and the scan shifts
at the 340 to 390 leaf changes of each chain. At FF the partition's tree is 138 ps deep from its pin to the mean
register, and a pair that parts at the root loses 0.1 x 138 = 14 ps to the derates, which with 8 ps of uncertainty
and the 6 ps margin is more than the 27.6 ps clock to output of a register less its hold time. A hold margin of
4 ps instead of 6 ps gave 3% more cells at the tree stage (1,182 against 1,145), and a skew limit of 15 or 30 ps on the partition's tree made it
larger (1,544 against 1,145 at the tree stage), so neither was taken. Deeper savings need registers that talk to
each other placed on one leaf, which the tree builder does not do.

The slew and wire repair on the top's global routes adds about 10,300 buffers in both runs, on nets into or over
the partitions (RSZ-9972 in the routing stage's log). It is counted here and not changed in this pass.

Not checked
-----------

The class of an added cell is read from the name that its step gives it. A step that named its cells like
another's would be counted under the other, and ``cell-classes-selftest`` shows only that a cell of no known name
fails the count.
