Power recovery at the top
=========================

Run W5 is the workload power of release 1.1 (commit ``dfef583``, layouts of P11 and T17). W6 to W9 are the same
measurement on the top with its crossbar and monitor gated, each on a layout of its own with the partition of P12:
W6 on the first gated layout (run T19), W7 on the layout with a buffer behind each gate (L13), W8 on the layout of
commit ``37dd659`` (L14) and W9 on that of commit ``c986fb2`` (L15, run T21), all from ``make power`` at the typical
corner with the SRAMs at 1.5 mW a macro. The tables by class and unit are in ``runs/power/power_breakdown.rst``
(``make power-breakdown``), whose sums match the power summaries within 0.1%.

Where the idle power went
-------------------------

In W5 the top took 6.912 mW of the 9.808 mW idle standard-cell power, and 64% of it clocked the 1,718 clock gates
that synthesis had put on register enables: 3.57 mW in the 122 leaf buffers that drove them and 0.84 mW in the
gates. The 1,047 registers on the free-running clock took 1.22 mW at their clock pins and 0.69 mW in the leaf
buffers that fed only them, 768 of them the ungated data registers toward the partitions. The trunk to the
partitions took 0.088 mW and the upper levels of the register tree 0.365 mW. None of this followed the workload:
the tree ahead of the gates cost the same in the idle, partial and full runs.

Each partition took 0.483 mW in idle, and 0.433 mW of it lay outside its root gate: 0.299 mW in the tree that feeds
106 other clock gates (86 on the AXI input skid entries, 20 on the ``spn_r`` capture register) and 59 free-running
registers, 0.057 mW in those gates and 0.078 mW in the registers. The path from the partition's clock pin to its
root gate (the pin's wire, its first buffer and the gate) took 16 uW, 3.4% of the partition's idle power, so a
shorter partition tree gains nothing measurable in idle, and the partition's tree was left as it is.

Floors
------

With the crossbar and monitor gated, what must run in idle is the partitions' free-running part (2.89 mW), the
request buffers of the top, which take the partitions' pieces without back-pressure, ``hbsr_regs``, the clock root
and trunk and a few free-running registers: 4.93 mW in W9, 7.7% of full load, below the 12% aim.

In the partial run two partitions stream (9.1 mW each) and keep all four channel slices and the request logic
busy, so the top takes 18.5 mW against 21.2 mW at full load. Even with the four idle partitions and the idle ports'
request buffers and data registers at zero, the partial run would take about 35.8 mW, 55.7% of full load, above
the 55% aim. The aim cannot be met without lowering the power of the busy channel slices. A saving that applies to
the full load as much as to the partial run lowers the share by only about 0.6 points a milliwatt.

The change
----------

Eleven root gates stop the four channel slices, the six ports' data registers and the monitor (specification,
Crossbar and monitor clock gates; review rows G1 to G9), and each request buffer's entry has one gate of its own
opened by the push.

=============================================  ========  ========  ========  ========  ========  ========
Class, top (mW)                                Idle W5   Idle W9   Part. W5  Part. W9  Full W5   Full W9
=============================================  ========  ========  ========  ========  ========  ========
clock root and trunk                           0.140     0.175     0.140     0.175     0.140     0.175
clock tree ahead of gates                      4.624     1.200     4.624     1.200     4.624     1.200
clock tree behind gates                        0.002     0.006     0.063     2.993     0.104     3.082
clock gates                                    0.837     0.039     1.408     1.055     1.716     1.297
registers, free-running                        1.220     0.523     1.340     0.555     1.350     0.561
registers, gated                               0.036     0.038     3.386     4.172     5.039     5.486
data logic                                     0.052     0.056     8.020     8.333     9.340     9.408
**top**                                        6.912     2.037     18.982    18.484    22.313    21.209
**partitions**                                 2.896     2.894     19.744    20.094    43.529    43.136
**share of full load**                         14.9%     7.7%      58.8%     59.96%    100%      100%
=============================================  ========  ========  ========  ========  ========  ========

Idle fell by 4.88 mW at the top, 3.4 mW of it in the tree ahead of the gates and 0.8 mW in the gates themselves.
The monitor, whose reservations are never set in the three runs, sleeps in all of them. The partial run lost only
0.50 mW at the top, because the channel slices are awake through it and the gated trees are deeper, while its two
partitions drew 0.35 mW more than in W5 with the responses a cycle later after a channel wakes. The two-port share
therefore rose from 58.8% to 59.96% (38.578 of 64.344 mW): the budget of 60% is met with 0.04 points to spare,
against 1.2 points in release 1.1.

Layouts of the top
------------------

The flow's figures are at the tree stage (placement parasitics, SS); sign-off's are the worst setup slack at SS and
hold at FF of the quick sign-off runs Q1 to Q4 (``signoff run --only slack,electrical``).

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 12 16 12

   * - Run
     - Change
     - Top mean
     - Partition cells
     - Sign-off setup/hold
     - Two ports
   * - L9
     - gates at their registers' mean, delay cells of one size
     - 443.0
     - 1 or 2
     - -10.3 at GRT
     -
   * - L9
     - delay cells sized to land on the mean (T19)
     - 443.0
     - 1 or 2
     - slew 66 ps TT
     - 59.98%
   * - L10
     - far gate's own buffer from the net above
     - 468.5
     - 2 to 4
     -
     -
   * - L11
     - far gate's own buffer on its net (Q1)
     - 445.2
     - 1 or 2
     - +11.6/+10.4
     -
   * - L12
     - partitions 10 ps after the top's mean (Q2)
     - 445.2
     - 2 or 3
     - +6.3/+9.0
     -
   * - L13
     - a BUFx4 behind each gate, 14 ps setup margin (Q3)
     - 474.8
     - 3 or 4
     - +28.8/+9.6
     - 60.6%
   * - L14
     - as L11, taken again (commit 37dd659)
     - 445.2
     - 1 or 2
     - +11.6/+10.4
     - 60.2%
   * - L15
     - request buffers' own gates (commit c986fb2, Q4, T21)
     - 476.7
     - 3 or 4
     - +18.2/+10.1
     - 59.96%

The weak ICGx1 of each slice gate drives its tree's first BUFx24 in 55 ps at SS and 24 ps at FF, so at FF the
top's gated registers come about 40 ps further ahead of the partitions than at SS, and hold repair pads the
partitions' AXI inputs with delay cells that cost them setup at SS. L13 cured that with a small buffer behind each
gate but cost about 1 mW at load in deeper trees, which took the two-port share over its budget. L15 is the layout
taken: its setup is 1.0 ps short of release 1.1's +19.2 ps, and its hold is better than release 1.1's +9.0 ps.

The trunk and the register tree
-------------------------------

Each column of the trunk still takes BUFx24, the only size that keeps the slew at its two partitions' pins within
the 65 ps aim over 106 um of wire (specification, Clock trees). The trunk and shared root take 0.175 mW, 8.6% of
the top's idle power (2.0% in W5, when the top's idle was larger), and the partitions' three or four delay cells
each are part of it. The upper levels of the tree ahead of the gates rose from 0.365 to 0.537 mW, because the
builder balances the free-running sinks against the deeper gated trees; the leaf level fell from 4.259 to
0.663 mW.

Attempts at the partial aim
---------------------------

1. The crossbar and monitor gates (W6 to W8): 59.98% to 60.6%, depending on the layout.
2. One clock gate for up to 96 bits at the top (synthesis' ``-max_bits``, run X1): synthesis put 214 gates in
   place of 1,718, but with a tree behind each gate the top missed setup by 26.9 ps at global route (inputs into
   the partitions), took 4,256 hold cells at global route alone and overflowed. Not taken; one gate for each
   request buffer's entry (L15, W9) took 0.59 mW off idle and 0.21 mW off the partial run instead.
3. One clock gate for each AXI skid entry and one for the ``spn_r`` capture register in the partition (run X2), by
   joining the synthesis gates of those registers: the partition's idle power fell from 0.485 to 0.247 mW (flow
   parasitics), setup at SS rose from 36.4 to 44.6 ps and hold held (6.7 ps at FF), for 276 more hold cells
   (+13.6%), one more tree level and a tree 10 to 17 ps later. Over six partitions that is about -1.4 mW at full
   load and -0.95 mW in the partial run, worth about 0.3 points of the two-port share. The gates were joined by
   rewriting the netlist, which the flow does not keep, so the change waits for gates written into the RTL and a
   partition layout, and is not in these layouts.

The 55% aim stays missed; its floor with the present channel logic is about 55.7%. The margin of the two-port
budget is the open risk of these layouts: 0.04 points, so any change that adds about 30 uW in the partial run
more than at full load breaks it.
