Power recovery at the top
=========================

Run W5 is the workload power of release 1.1 (commit ``dfef583``, layouts of P11 and T17) and W6 that of the top
with its crossbar and monitor gated (commit ``66d3559`` for the flow, layouts of T19 with the partition of P12),
both from ``make power`` at the typical corner with the SRAMs at 1.5 mW a macro. The tables by class and unit are
``runs/power/power_breakdown.rst`` (``make power-breakdown``); the sums match the power summaries within 0.1%.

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

After the crossbar and monitor gates, what must run in idle is the partitions' free-running part (2.89 mW), the
top's request buffers, which take the partitions' pieces without back-pressure (1.53 mW with the tree to their
clock gates), ``hbsr_regs`` (0.36 mW), the clock root and trunk (0.16 mW) and a few free-running registers and the
enable registers (0.52 mW). That is 5.52 mW, or 8.6% of full load, below the 12% aim.

In the partial run two partitions stream (9.12 and 9.06 mW) and keep all four channel slices and the request
logic busy, so the top takes 18.47 mW against 21.16 mW at full load. Even with the four idle partitions and the
idle ports' request buffers and data registers at zero, the partial run would take about 35.8 mW, 55.7% of full
load, above the 55% aim. The aim therefore cannot be met without lowering the power of the busy channel slices,
and every saving outside them lowers the full load too, which moves the ratio little.

Crossbar and monitor gates
--------------------------

Eleven root gates stop the four channel slices, the six ports' data registers and the monitor (specification,
Crossbar and monitor clock gates; review rows G1 to G9). The top's registers behind them arrive 38.5 ps later at
the tree stage (443.0 against 404.5 ps at SS, estimate), and each partition takes one or two delay cells instead
of none.

=============================================  ========  ========  ========  ========  ========  ========
Class, top (mW)                                Idle W5   Idle W6   Part. W5  Part. W6  Full W5   Full W6
=============================================  ========  ========  ========  ========  ========  ========
clock root and trunk                           0.140     0.161     0.140     0.161     0.140     0.161
clock tree ahead of gates                      4.624     1.542     4.624     1.542     4.624     1.542
clock tree behind gates                        0.002     0.004     0.063     2.716     0.104     2.853
clock gates                                    0.837     0.308     1.408     1.370     1.716     1.619
registers, free-running                        1.220     0.518     1.340     0.551     1.350     0.556
registers, gated                               0.036     0.038     3.386     4.112     5.039     5.422
data logic                                     0.052     0.054     8.020     8.020     9.340     9.007
**top**                                        6.912     2.625     18.982    18.472    22.313    21.160
**partitions**                                 2.896     2.893     19.744    20.092    43.529    43.138
**share of full load**                         14.9%     8.6%      58.8%     60.0%     100%      100%
=============================================  ========  ========  ========  ========  ========  ========

Idle fell by 4.29 mW at the top, 3.1 mW of it in the tree ahead of the gates. The monitor, whose reservations are
never set in the three runs, now sleeps in all of them (0.99 to 0.13 mW at full load), and the W paths lost 0.9 mW
at full load. The partial run lost only 0.51 mW at the top, because the channel slices are awake through it, while
its two partitions drew 0.35 mW more than in W5 with the responses one cycle later after a channel wakes. The
two-port share therefore rose from 58.8% to 60.0% (38.564 of 64.298 mW, 59.98%): the budget of 60% is met with
0.02 points to spare, against 1.2 points in release 1.1.

The trunk and the register tree
-------------------------------

Each column of the trunk still takes BUFx24, the only size that keeps the slew at its two partitions' pins within
the 65 ps aim over 106 um of wire (specification, Clock trees). The trunk and shared root take 0.161 mW, 6.1% of
the top's idle power (2.0% in W5, when the top's idle was larger). The register tree's upper levels ahead of the
gates fell from 0.365 to 0.187 mW, since far fewer sinks remain on the free-running tree.

Attempts at the partial aim
---------------------------

1. The crossbar and monitor gates (W6): 60.0%.
2. One clock gate for up to 96 bits at the top (synthesis' ``-max_bits``), to take the request buffers' 520 gates
   off the free-running tree: synthesis put 214 gates in place of 1,718, but with a tree behind each gate the top
   missed setup by 26.9 ps at global route (input ports into the partitions), took 4,256 hold cells at global route
   alone and overflowed. Not taken.
3. One clock gate per AXI skid entry and one for the ``spn_r`` capture register in the partition, by joining the
   synthesis gates of those registers: the partition's idle power fell from 0.485 to 0.247 mW (flow parasitics),
   setup at SS rose from 36.4 to 44.6 ps and hold held (6.7 ps at FF), for 276 more hold cells (+13.6%), one more
   tree level and a tree 10 to 17 ps later. Over six partitions that is -1.43 mW at full load and -0.95 mW in the
   partial run, about 59.8%. The gates were joined by rewriting the netlist, which the flow does not keep, so the
   change waits for gates written into the RTL and a partition layout, and was not taken into this release.

The 55% aim stays missed; its floor with the present channel logic is about 55.7%.
