Release 1.2
===========

Release 1.2 is commit ``3f5b424``: the top with its crossbar and exclusive monitor gated by their own activity
(record r17, layouts of L15 and of P12), and the timing models raised where the model writer leaves out a path
(doc/views.rst). This record gives the release runs, the power by class against release 1.1, the attempts at the
aims that stay missed, the top's DRC draws on the new layout, and a difference between the sign-off command's timing
and the flow's timer at the top's outputs.

Release runs
------------

All from one clean checkout of ``3f5b424`` with the locked limits beside it and ``build/`` empty at the start.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - What
     - Result
   * - (layout)
     - ``make hbsr_port-final hydrus_bsr-final``
     - both levels from synthesis to GDS in 4 minutes; the final DEF of each equals the working build's (P12, L15) byte for byte
   * - P14
     - ``make signoff``, partition (``--record``)
     - SIGNOFF PASS, 28 checks: setup +40.0 ps, hold +6.1 ps, drop 0.287%, 36.56 mW
   * - T22
     - ``make signoff``, top (``--record``)
     - SIGNOFF PASS, 29 checks, its level check on P14: setup +18.2 ps (``s5_axi_wvalid`` into ``u_port5``), hold +10.1 ps, drop 1.349%, 240.60 mW, coverage 99.7% and 98.9%, mutants 29 of 30 and 18 of 20 in control
   * - K8, F7, I9, W10
     - ``make signoff``, the project's own checks, flat timing, drop maps and workload power
     - all passed: scan +4.3%, hold cells 6.3% and 10.0%, flat +0.8 ps setup at SS and +6.1 ps hold at FF, summed drop 1.609% and 1.636% of 2.4%, idle 7.7% and two ports 59.96% of 64.34 mW, no SRAM enabled in idle
   * - R5
     - ``signoff run --release``, partition
     - SIGNOFF PASS, 29 checks, the record among them, 20 minutes
   * - R6
     - ``signoff run --release``, top
     - SIGNOFF PASS, 30 checks, the partition's level and the record among them, 98 minutes
   * - V12
     - ``make views views-check-selftest views-check``
     - every check passed: the pins of both levels; the models within 0.53 ps (partition) and 1.30 ps (top) of flat timing at every port, in both modes at SS, TT and FF; the constraints within 0.00 ps; each of the six bad inputs of the selftest failed as it must; 6 minutes

``make signoff`` took 85 minutes after the layouts, with R5 beside it and R6 beside its top run, on 15 cores. Its own checks repeated K7, F6, W9 and the drop of I8 within 0.003 points. It rewrote one figure of runs/signoff.csv, the top's power (241.04 to 240.60 mW): T21 had counted each partition with the power of the partition's earlier run P12, which predates the top's gates. The file is committed with that figure.

Power by class, release 1.1 against release 1.2
-----------------------------------------------

Standard-cell power of the three workloads at the typical corner, SRAMs left out, from ``make power-breakdown`` on
W5 (release 1.1) and W10 (release 1.2). The partitions' rows are the six partitions together.

.. list-table::
   :header-rows: 1
   :widths: 16 30 9 9 9 9 9 9

   * - Level
     - Class (mW)
     - Idle 1.1
     - Idle 1.2
     - Part. 1.1
     - Part. 1.2
     - Full 1.1
     - Full 1.2
   * - top
     - clock root shared with the trunk
     - 0.052
     - 0.054
     - 0.052
     - 0.054
     - 0.052
     - 0.054
   * - top
     - clock trunk to partitions
     - 0.088
     - 0.121
     - 0.088
     - 0.121
     - 0.088
     - 0.121
   * - top
     - clock tree ahead of gates, upper
     - 0.365
     - 0.537
     - 0.365
     - 0.537
     - 0.365
     - 0.537
   * - top
     - clock tree ahead of gates, leaf
     - 4.259
     - 0.663
     - 4.259
     - 0.663
     - 4.259
     - 0.663
   * - top
     - clock tree behind gates, upper
     - 0.000
     - 0.001
     - 0.011
     - 0.262
     - 0.019
     - 0.273
   * - top
     - clock tree behind gates, leaf
     - 0.002
     - 0.005
     - 0.052
     - 2.731
     - 0.085
     - 2.809
   * - top
     - clock gates, first on the path
     - 0.837
     - 0.036
     - 1.408
     - 0.052
     - 1.716
     - 0.057
   * - top
     - clock gates behind another gate
     - 0.000
     - 0.003
     - 0.000
     - 1.003
     - 0.000
     - 1.240
   * - top
     - registers, free-running
     - 1.220
     - 0.523
     - 1.340
     - 0.555
     - 1.350
     - 0.561
   * - top
     - registers, gated
     - 0.036
     - 0.038
     - 3.386
     - 4.172
     - 5.039
     - 5.486
   * - top
     - data logic
     - 0.052
     - 0.056
     - 8.020
     - 8.333
     - 9.340
     - 9.408
   * - top
     - standard cells
     - 6.912
     - 2.037
     - 18.982
     - 18.484
     - 22.313
     - 21.209
   * - partitions
     - clock tree ahead of gates, upper
     - 0.238
     - 0.238
     - 0.238
     - 0.238
     - 0.238
     - 0.238
   * - partitions
     - clock tree ahead of gates, leaf
     - 1.555
     - 1.553
     - 1.555
     - 1.553
     - 1.555
     - 1.553
   * - partitions
     - clock tree behind gates, upper
     - 0.000
     - 0.000
     - 0.257
     - 0.257
     - 0.771
     - 0.771
   * - partitions
     - clock tree behind gates, leaf
     - 0.015
     - 0.015
     - 5.222
     - 5.224
     - 15.508
     - 15.504
   * - partitions
     - clock gates, first on the path
     - 0.340
     - 0.340
     - 0.566
     - 0.574
     - 0.769
     - 0.759
   * - partitions
     - clock gates behind another gate
     - 0.019
     - 0.019
     - 1.737
     - 1.759
     - 4.593
     - 4.556
   * - partitions
     - registers, free-running
     - 0.466
     - 0.466
     - 0.475
     - 0.475
     - 0.485
     - 0.485
   * - partitions
     - registers, gated
     - 0.153
     - 0.153
     - 6.725
     - 6.919
     - 14.912
     - 14.701
   * - partitions
     - data logic
     - 0.111
     - 0.110
     - 2.969
     - 3.094
     - 4.699
     - 4.568
   * - partitions
     - standard cells
     - 2.896
     - 2.894
     - 19.744
     - 20.094
     - 43.529
     - 43.136
   * - partitions
     - SRAM macros, apart
     - 3.867
     - 3.867
     - 61.327
     - 61.358
     - 175.719
     - 175.689

The aims of the job
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Aim
     - Release 1.1
     - Release 1.2
     - What limits it
   * - Idle at most 12% of full load
     - 14.9%
     - 7.7%
     - met
   * - Two ports at most 55%
     - 58.8%
     - 59.96%
     - missed after the three attempts of record r17; the channel slices are awake through the partial run, and the
       floor with the present channel logic is about 55.7%. The 60% budget is met with 0.04 points to spare.
   * - No SRAM enabled in an idle cycle
     - none
     - none
     - met
   * - Top setup at least +19.2 ps
     - +19.2 ps
     - +18.2 ps
     - missed by 1.0 ps after the layouts L9 to L15 (record r17) and X3 (below); the worst path is an initiator
       input into a partition, whose window between the top's registers and the partition's pin the gates narrowed
   * - Partition setup at least +40.0 ps
     - +40.0 ps
     - +40.0 ps
     - met (the same layout)
   * - Flat setup at least +21.0 ps, hold at least +6.1 ps
     - +21.0, +6.1 ps
     - +0.8, +6.1 ps
     - setup missed at the initiators' read data outputs, below
   * - Throughput 1000 and 1000 beats per 1000 cycles, read beat within 6 cycles
     - met
     - 1000 and 1000 (T22 bench)
     - met; the read beat's path lies in the partition, whose RTL and layout are those of release 1.1, with
       ``s_axi_rvalid`` at the fifth edge (specification, Read beat latency)
   * - Scan balance within 10%
     - +4.4%
     - +4.3%
     - met
   * - Outline unchanged
     - 
     - unchanged
     - met

X3: stronger slice gates
------------------------

The slice gates' ICGx1 drive their trees' first buffer in 55 ps at SS and 24 ps at FF (record r17). Run X3 gave the
eleven slice gates ICGx4 before the tree was built, on the layout flow of ``3f5b424`` in a build folder of its own.
At the tree stage the flow's setup rose from +9.5 to +11.3 ps, but the quick sign-off (``--only
slack,electrical``) gave +4.9 ps of setup at SS (against +18.2 ps for L15) and +9.9 ps of hold at FF. The worst path
was again an initiator input into a partition (``s2_axi_wvalid`` into ``u_port2``). The trunk and its delay cells
brought that partition's clock pin 9.8 ps earlier than the worst partition's pin in L15 (1156.6 against 1166.4 ps at
the next edge), and its model asked 4.6 ps more setup at the sharper edge there (100.0 against 95.4 ps), while the
input's reference register came 11.0 ps earlier (481.0 against 492.0 ps). The stronger gates moved the top's
registers and the balance of the trunk together, and the input window into the partitions lost 13 ps. Flat timing of
X3 (the partition's sign-off parasitics of P14 beside the top's of X3) gave +6.3 ps of setup at SS, against +0.8 ps
for L15, at an initiator input into a partition rather than at the read data outputs, and +6.1 ps of hold at FF. The
stronger gates help the outputs but cost the inputs about as much at sign-off, so X3 was not taken.

The top's outputs: sign-off and the flow's timer
------------------------------------------------

The constraints give each port its budget against the register nearest the top's mean clock arrival
(``-reference_pin``). With the derate of 5%, that register's early and late arrivals at SS lie 74 ps apart
(417.8 and 492.0 ps at ``u_xbar.g_chan[1].u_w.m_wdata[59]``, mean of both 454.9 ps). For the setup of an output, the
sign-off command's timing takes the reference register's late arrival and no credit for the path that it shares with
the launch, and for its hold the early arrival; the flow's timer, which flat timing uses, takes the early arrival
with that credit for setup and the late arrival for hold. At ``s3_axi_rdata[4]`` on the layout of L15 the same
netlist, parasitics, partition model and reference register give +58.8 ps in sign-off (T21) and -2.5 ps in the
flow's timer, and flat timing with the partition's netlist gives +0.8 ps (F6). An external receiver's clock is not on
this die, so neither side of the derate belongs to it: at the mean arrival, without derate, the output would have
about +21 ps. Sign-off's figure is the optimistic one, by about 37 ps here, so the flat check with the flow's
timer, which passes at +0.8 ps, stands in for the outputs' setup, and signoff/pending lists the difference as a row
of the project's own. The top's inputs are timed alike by both (late for setup), so the top's setup of +18.2 ps
stands on the pessimistic side.

DRC windows
-----------

The sign-off DRC draws 266 of the top's 1,330 windows of 10 um and 36 of the partition's 130, the same ones on each
run of ``make signoff``, and ``--seed`` draws others (record r16). A draw counts only where its run's report says the
drc check passed (``scripts/drc_windows.py``). The top's layout changed after release 1.1, so its earlier draws (T18,
D1, D2) no longer count. On the layout of release 1.2, T22's draw and six further seeds of run D4, each in a folder
of its own on the working build (whose DEF equals T22's), reached these windows:

.. code-block:: text

   T22      266 of 1330, 266 new, union  266
   seed1    266 of 1330, 100 new, union  366
   seed2    266 of 1330,  80 new, union  446
   seed3    266 of 1330,  61 new, union  507
   seed4    266 of 1330,  71 new, union  578
   seed13   266 of 1330,  57 new, union  635
   seed17   266 of 1330,  56 new, union  691

The top's 639 other windows were never drawn; ``runs/drc/hydrus_bsr_windows.txt`` lists them. Each top draw took 60
to 85 minutes on three cores beside other runs. Three further draws (seeds 5, 14 and 18) stopped with an error when
the disk filled, and do not count.

The partition's layout is that of release 1.1, so its earlier draws stand (P12's default and seeds 1 to 53 of D1 and
D3, 126 of 130 windows). Run D5 added seeds 55 to 60 in full, none of them new, and then screened seeds 200 to 311:
each run was stopped once its windows had been cut, unless it drew one of the four windows that no run had drawn, and
only the six that did were run to the end (200, 204, 216, 229, 255 and 308). With these the partition's 130 windows
have all been through the deck:

.. code-block:: text

   P14      36 of 130, union  36
   seed1    36 of 130, 23 new, union  59
   seed47   36 of 130,  1 new, union 126
   seed200  36 of 130,  1 new, union 127 (window 104)
   seed204  36 of 130,  1 new, union 128 (window 95)
   seed255  36 of 130,  1 new, union 129 (window 129)
   seed308  36 of 130,  1 new, union 130 (window 119)

Every draw that counts passed, with no marker outside the rules that stock blocks break too. Seed 54 of D3 had been
stopped after 6 of its 36 windows and was never counted; the tables now refuse a run without a passing drc check.
