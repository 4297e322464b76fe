Runs
====

Every run that decided something, in order. Timing is at the slow corner (SS, 0.63 V, 100 C) with the 5% derates
and 30 ps of setup uncertainty. Before the clock tree it is read with ideal clocks and placement parasitics, so
it is an estimate, and hold is not analysed. Overflow is the global router's estimate on the placed design, in
tracks. DRC is the router's count and needs a routed design. Area is the standard-cell area after placement.
Synthesis runs give cells instead.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 12 8 8 6 10 6 14 10

   * - Run
     - Commit
     - Level
     - Stage
     - WNS ps
     - TNS ps
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - a22f667
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 56,266 cells
     - r01
   * - S2
     - 4e217e7
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 41,484 cells
     - r01
   * - S3
     - 01b523b
     - top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 35,480 cells
     - r01
   * - P1
     - 8c160de
     - partition
     - placement
     - 0.0
     - 0.0
     - n/a
     - 2
     - n/a
     - 5,164 um2 (55.9%)
     - 
   * - T1
     - a22f667
     - top
     - placement
     - -55.6
     - -939
     - n/a
     - 23,097
     - n/a
     - 73.3% of rows
     - r02
   * - T2
     - 4e217e7
     - top
     - placement
     - -12.1
     - -152.6
     - n/a
     - 27,324
     - n/a
     - 8,498 um2
     - r02
   * - T3
     - 4e217e7
     - top
     - placement
     - -1.8
     - -1.8
     - n/a
     - 1,312
     - n/a
     - 7,696 um2
     - r02
   * - T4
     - 01b523b
     - top
     - placement
     - -29.9
     - -74.8
     - n/a
     - 1,955
     - n/a
     - 8,114 um2
     - r03
   * - T5
     - 4c11b98
     - top
     - placement
     - 0.0
     - 0.0
     - n/a
     - 590
     - n/a
     - 8,120 um2
     - r03
   * - T6
     - b42c735
     - top
     - placement
     - -77.5
     - -286.3
     - n/a
     - 535
     - n/a
     - 8,119 um2
     - r04
   * - T7
     - 1e3f59a
     - top
     - placement
     - 0.0
     - 0.0
     - n/a
     - 944
     - n/a
     - 8,101 um2
     - r04
   * - P2
     - 1e3f59a
     - partition
     - placement
     - 0.0
     - 0.0
     - n/a
     - 2
     - n/a
     - 5,164 um2 (55.9%)
     - 
   * - P3
     - b30c841 (flow in working tree)
     - partition
     - whole sign-off
     - +51.9
     - 0
     - -47.3 (shift)
     - 0
     - 0
     - 5,958 um2
     - r05
   * - P4
     - b30c841 (flow in working tree)
     - partition
     - whole sign-off
     - +48.5
     - 0
     - +5.9
     - 0
     - 0
     - 5,958 um2
     - r05
   * - P5
     - eb334b6, configuration 26f86c3
     - partition
     - whole sign-off, PASS
     - +48.5
     - 0
     - +5.9
     - 0
     - 0
     - 5,958 um2 (62.6%)
     - r05
   * - T8
     - b30c841 (flow in working tree)
     - top
     - whole sign-off
     - -15.1
     - -33
     - +4.9 (shift -17.4)
     - n/a
     - 2
     - 73,487 cells
     - r06
   * - T9
     - ffcf3a3 (flow in working tree)
     - top
     - partial sign-off
     - -3.8
     - -11.8
     - +9.1
     - 0
     - not run
     - 
     - r06
   * - T10
     - eb334b6
     - top
     - partial sign-off
     - -1.9
     - -2.7
     - met
     - not run
     - not run
     - 
     - r06
   * - C2
     - eb334b6
     - both
     - CI from a clean checkout
     - 0.0 / 0.0
     - 0 / 0
     - n/a
     - 2 / 944
     - n/a
     - 35,641 top cells
     - this table
   * - C3
     - 974d20d
     - both
     - CI from a clean checkout
     - 0.0 / 0.0
     - 0 / 0
     - n/a
     - 2 / 944
     - n/a
     - 35,641 top cells
     - this table
   * - P6
     - f866d7c
     - partition
     - whole sign-off, PASS
     - +37.7
     - 0
     - +6.9
     - 0
     - 0
     - 5,957 um2 (62.6%)
     - r07
   * - T11
     - d88b72e (flow in working tree)
     - top
     - partial sign-off
     - +18.3
     - 0
     - +8.9
     - not run
     - not run
     - 
     - r07
   * - T12
     - f866d7c
     - top
     - whole sign-off, PASS
     - +18.3
     - 0
     - +8.9
     - 0
     - 0
     - 10,763 um2 (67.2%)
     - r07
   * - F1
     - f5b1ebc on P6 and T12
     - both
     - flat timing
     - +13.6
     - 0
     - +6.9
     - n/a
     - n/a
     - 
     - r07
   * - W1
     - f866d7c on P6 and T12
     - both
     - workload power
     - 
     - 
     - 
     - 
     - 
     - idle 13.2%, two ports 58.8%
     - r07
   * - I1
     - f866d7c on P6 and T12
     - both
     - IR maps
     - 
     - 
     - 
     - 
     - 
     - 1.98% summed drop
     - r07
   * - C4
     - 5dab969
     - both
     - CI from a clean checkout
     - 0.0 / 0.0
     - 0 / 0
     - n/a
     - n/a
     - n/a
     - 35,292 top cells
     - this table
   * - M1
     - e104b55
     - both
     - function checks (design, bench, coverage, mutants, gate simulation)
     - 
     - 
     - 
     - 
     - 
     - mutants 29 of 30 at each level
     - r07
   * - C5
     - 402d10a
     - both
     - CI from a clean checkout
     - 0.0 / 0.0
     - 0 / 0
     - n/a
     - n/a
     - n/a
     - 35,292 top cells
     - this table
   * - P7
     - 9421eff
     - partition
     - whole sign-off, PASS
     - +37.7
     - 0
     - +6.9
     - 0
     - 0
     - 5,957 um2 (62.6%)
     - r07
   * - T13
     - 9421eff
     - top
     - whole sign-off, PASS
     - +18.3
     - 0
     - +8.9
     - 0
     - 0
     - 10,763 um2 (67.2%)
     - r07
   * - K1
     - 9421eff on P7 and T13
     - both
     - own checks of make signoff
     - +13.6 flat
     - 0
     - +6.9 flat
     - n/a
     - n/a
     - idle 13.2%, two ports 58.8%, drop 1.98%
     - r07
   * - C6
     - 9421eff
     - both
     - CI from a clean checkout
     - 0.0 / 0.0
     - 0 / 0
     - n/a
     - n/a
     - n/a
     - 35,292 top cells
     - this table
   * - I2
     - 3de9a86 limits on the P7 and T13 layouts
     - both
     - ir alone, new limits
     -
     -
     -
     -
     -
     - drop 0.287% and 1.765% at full load
     - r08
   * - I3
     - bump array of 9e4958b on the T13 layout
     - top
     - ir alone, one bump array on the old mesh, FAIL
     -
     -
     -
     -
     -
     - drop 2.341% against 2.0%
     - r08
   * - X1
     - 2c3d2f5 check on the T13 layout
     - top
     - scan balance check on the old chains, FAIL
     -
     -
     -
     -
     -
     - longest chain +77.0% of the mean
     - r08
   * - P8
     - 9e4958b
     - partition
     - whole sign-off, PASS
     - +37.7
     - 0
     - +6.9
     - 0
     - 0
     - drop 0.287%, 37.6 mW
     - r08
   * - T14
     - 9e4958b
     - top
     - whole sign-off, FAIL (bench, coverage, gatesim, ir)
     - +6.3
     - 0
     - +6.4
     - 0
     - 0
     - drop in I4, DRC clean
     - r08
   * - B1
     - 9e4958b on T14
     - top
     - bench and gate-level simulation of the landed bench, PASS
     -
     -
     -
     -
     -
     - 15 of 15 and 22 of 22
     - r08
   * - K2
     - 9e4958b on P8 and T14
     - both
     - own checks (scan, four-state, Vt, partitions)
     -
     -
     -
     -
     -
     - 31 chains, longest +4.4%
     - r08
   * - F2
     - 9e4958b on P8 and T14
     - both
     - flat timing
     - +4.6 flat
     - 0
     - +6.4 flat
     - n/a
     - n/a
     -
     - r08
   * - I4
     - 0d5afba sources on T14
     - top
     - ir alone on the rebuilt layout
     -
     -
     -
     -
     -
     - drop 1.418% against 2.0%
     - r08
   * - I5
     - 0d5afba on P8 and I4
     - both
     - IR maps and summed drop
     -
     -
     -
     -
     -
     - 1.702% VDD, 1.696% VSS against 2.4%
     - runs/ir
   * - W2
     - 2fdfb86 on P8 and T14
     - both
     - workload power and reports
     -
     -
     -
     -
     -
     - idle 13.1%, two ports 58.9%
     - runs/power
   * - C8
     - ca40ef0
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 15 steps passed, 18 minutes
     - this table
   * - L1
     - 65d06c6
     - both
     - rebuild of P8 and T14 on this machine, to GDS
     - +32.4 / +5.9
     - 0
     - +7.1 / +6.2
     - 0
     - 0
     - layouts equal to P8 and T14; hold cells 6,015 and 17,386
     - r09, r10
   * - L2
     - 2ed57d6, one setting each
     - partition
     - tree stage, six settings of leaves, slew aim and SRAM clocks
     -
     -
     -
     -
     -
     - 1,145 to 1,852 hold cells at the tree; one failed (setup -42.5)
     - r09
   * - L3
     - 2ed57d6
     - top
     - tree and global route, leaves of 32 within 40 um
     - +4.0
     - 0
     - +6.2
     -
     -
     - registers at 471 ps, 14 delay cells
     - r09
   * - L4
     - 2ed57d6, pin moved
     - top
     - floorplan to global route, noc_clk on the east edge
     - +10.0
     - 0
     - +6.1
     -
     -
     - registers at 501 ps, not taken
     - r09
   * - L5
     - 2ed57d6, one setting each
     - partition
     - tree and global route, buffers, slew aim, skew limit, hold margin
     -
     -
     -
     -
     -
     - none better than L2's taken settings
     - r09
   * - L6
     - 2ed57d6, no skew limit
     - top
     - tree and global route
     - +1.0
     - 0
     - +6.3
     -
     -
     - registers at 451 ps, 900 more hold cells, not taken
     - r09
   * - B2
     - bcfe6f6
     - partition
     - stream, latency and idle runs in the simulator and in Verilator
     -
     -
     -
     -
     -
     - identical logs and cycle counts in both
     - r11
   * - V3
     - e857747 on P9 and T15
     - both
     - integration views and their checks
     -
     -
     -
     -
     -
     - pins pass at both levels; top model 12.9 ps off at SS (listed miss)
     - doc/views.rst
   * - C9
     - e857747
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 15 steps passed, 22 minutes beside P9's flow
     - this table
   * - P9
     - e857747
     - partition
     - make signoff from a clean checkout, whole sign-off, PASS
     - +40.0
     - 0
     - +6.1
     - 0
     - 0
     - 28 checks; drop 0.287%, 36.6 mW, 25,246 cells at synthesis
     - r09, r10
   * - T15
     - e857747
     - top
     - make signoff from a clean checkout, whole sign-off, PASS
     - +22.4
     - 0
     - +9.7
     - 0
     - 0
     - 29 checks; drop 1.352%, 243.0 mW
     - r09, r10, r12
   * - K3
     - e857747 on P9 and T15
     - both
     - own checks (scan, four-state, Vt, partitions, cell classes)
     -
     -
     -
     -
     -
     - 31 chains, longest +4.4%; hold cells 6.3% and 7.6%
     - r10
   * - F3
     - e857747 on P9 and T15
     - both
     - flat timing and clock arrival
     - +19.9 flat
     - 0
     - +6.1 flat
     - n/a
     - n/a
     - top registers at 464.5 ps, partitions' at 473.3 ps (SS)
     - r09
   * - I6
     - e857747 on P9 and T15
     - both
     - IR maps and summed drop
     -
     -
     -
     -
     -
     - 1.612% VDD, 1.639% VSS against 2.4%
     - r12, runs/ir
   * - W3
     - e857747 on P9 and T15
     - both
     - workload power and reports
     -
     -
     -
     -
     -
     - idle 14.1%, two ports 58.9% of 66.5 mW
     - runs/power
   * - C10
     - 158665e
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 15 steps passed, 23 minutes beside the release run
     - this table
   * - R1
     - f293d03
     - partition
     - release run (signoff run --release) from a clean checkout, PASS
     - +40.0
     - 0
     - +6.1
     - 0
     - 0
     - 29 checks, record of P9 included
     - README
   * - R2
     - f293d03
     - top
     - release run (signoff run --release) from a clean checkout, PASS
     - +22.4
     - 0
     - +9.7
     - 0
     - 0
     - 30 checks, levels and record included
     - README
   * - K4
     - f293d03 on R1 and R2
     - both
     - own checks and signoff-checks on the release checkout
     -
     -
     -
     -
     -
     - all passed; figures equal K3, F3, I6 and W3
     - README
   * - C11
     - 9666eae
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 15 steps passed, 18 minutes
     - this table
   * - L7
     - 63e34ca, one change each
     - top
     - tree stage to final on L1's placement: trunk to the partitions, register tree cells and root place
     - +34.5
     - 0
     - +9.6
     -
     -
     - registers at 404 ps against 487, no partition delay cells, 4,263 hold cells
     - r14
   * - L8
     - 612671f, one change each
     - top
     - tree stage to final: crosstalk cures, column sizes, slew aim, port buffers
     - +14.6
     - 0
     - +9.4
     -
     -
     - cures off on global routes taken (10,801 buffers fewer); port buffers kept by the repair
     - r14
   * - P10
     - 612671f
     - partition
     - make signoff from a clean checkout, whole sign-off, PASS
     - +40.0
     - 0
     - +6.1
     - 0
     - 0
     - 28 checks; the layout of P9
     - r14
   * - T16
     - 612671f
     - top
     - make signoff from a clean checkout, whole sign-off, FAIL (electrical)
     - +41.2
     - 0
     - +9.0
     - 0
     - 0
     - 28 checks passed; m3_axi_arready without a port buffer; 242.1 mW
     - r14
   * - V4
     - 612671f on P10 and T16
     - both
     - integration views and their checks
     -
     -
     -
     -
     -
     - pins and constraints pass; top model 13.0 ps off at SS, 6.0 ps at FF (listed miss)
     - doc/views.rst
   * - C12
     - 58581dd
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 15 steps passed, 17 minutes; mutants 29 of 30 and 20 of 20 partition, 29 of 30 and 19 of 20 top
     - this table
   * - P11
     - 58581dd
     - partition
     - make signoff from a clean checkout, whole sign-off, PASS
     - +40.0
     - 0
     - +6.1
     - 0
     - 0
     - 28 checks; the layout of P9; mutants 29 of 30, 20 of 20
     - r14
   * - T17
     - 58581dd
     - top
     - make signoff from a clean checkout, whole sign-off, PASS
     - +19.2
     - 0
     - +9.0
     - 0
     - 0
     - 29 checks; drop 1.352%, 242.2 mW, clock slew 51.3 ps at TT
     - r14
   * - K5
     - 58581dd on P11 and T17
     - both
     - own checks (scan, four-state, Vt, partitions, cell classes)
     -
     -
     -
     -
     -
     - 31 chains, longest +4.4%; hold cells 6.3% and 7.1%
     - r14
   * - F4
     - 58581dd on P11 and T17
     - both
     - flat timing and clock arrival
     - +21.0 flat
     - 0
     - +6.1 flat
     - n/a
     - n/a
     - top registers at 386.6 ps, partitions' at 393.1 ps (SS)
     - r14
   * - I7
     - 58581dd on P11 and T17
     - both
     - IR maps and summed drop
     -
     -
     -
     -
     -
     - 1.611% VDD, 1.638% VSS against 2.4%
     - runs/ir
   * - W4
     - 58581dd on P11 and T17
     - both
     - workload power and reports
     -
     -
     -
     -
     -
     - idle 14.9%, two ports 58.8% of 65.8 mW
     - runs/power
   * - V5
     - 58581dd on P11 and T17
     - both
     - integration views and their checks
     -
     -
     -
     -
     -
     - pins and constraints pass; top model 39.2 ps off at SS, 17.7 ps at FF (listed miss); selftest passed
     - doc/views.rst
   * - C13
     - e1a6a21
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 15 steps passed, 15 minutes
     - this table
   * - V6
     - 7085f9e on P11 and T17
     - both
     - integration views and their checks, models flat with sign-off parasitics
     -
     -
     -
     -
     -
     - every model arc within 1.02 ps of flat timing, both modes; pins and constraints pass
     - r15
   * - D1
     - 58581dd on P11
     - partition
     - drc only, seeds 1 to 47
     -
     -
     -
     -
     - 0
     - every seed passed; with P12's draw 126 of 130 windows
     - r16
   * - D2
     - 58581dd on T17
     - top
     - drc only, seeds 1 to 3
     -
     -
     -
     -
     - 0
     - every seed passed; with T18's draw 518 of 1,330 windows
     - r16
   * - C14
     - dfef583
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 15 steps passed, 23 minutes beside P12 and T18
     - this table
   * - P12
     - dfef583
     - partition
     - make signoff from a clean checkout, whole sign-off, PASS
     - +40.0
     - 0
     - +6.1
     - 0
     - 0
     - 28 checks; the layout of P11; mutants 29 of 30, 20 of 20 (20 by the top's bench alone)
     - README
   * - T18
     - dfef583
     - top
     - make signoff from a clean checkout, whole sign-off, PASS
     - +19.2
     - 0
     - +9.0
     - 0
     - 0
     - 29 checks; the layout of T17; drop 1.352%, 242.2 mW
     - README
   * - K6
     - dfef583 on P12 and T18
     - both
     - own checks (scan, four-state, Vt, partitions, cell classes)
     -
     -
     -
     -
     -
     - as K5
     - README
   * - F5
     - dfef583 on P12 and T18
     - both
     - flat timing and clock arrival
     - +21.0 flat
     - 0
     - +6.1 flat
     - n/a
     - n/a
     - as F4
     - README
   * - I8
     - dfef583 on P12 and T18
     - both
     - IR maps and summed drop
     -
     -
     -
     -
     -
     - 1.611% VDD, 1.638% VSS against 2.4%
     - runs/ir
   * - W5
     - dfef583 on P12 and T18
     - both
     - workload power and reports
     -
     -
     -
     -
     -
     - idle 14.9%, two ports 58.8% of 65.8 mW
     - runs/power
   * - R3
     - dfef583
     - partition
     - release run (signoff run --release) from a clean checkout
     -
     -
     -
     -
     -
     - PASS, 29 checks, record of P12 included, 21 minutes
     - README
   * - R4
     - dfef583
     - top
     - release run (signoff run --release) from a clean checkout
     -
     -
     -
     -
     -
     - PASS, 30 checks, levels and record of T18 included, 80 minutes
     - README
   * - V7
     - dfef583 on P12 and T18
     - both
     - integration views, their checks and selftest
     -
     -
     -
     -
     -
     - every check passed; model arcs within 1.02 ps of flat timing; selftest failed its five bad inputs
     - doc/views.rst, r15
   * - C15
     - dfaf721
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 15 steps passed, 16 minutes
     - this table
   * - W5B
     - dfef583 on P12 and T18
     - both
     - power breakdown by class and unit
     - 
     - 
     - 
     - 
     - 
     - top idle 6.912 mW, 64% in clocking 1,718 gates
     - r17, runs/power
   * - L9
     - 66d3559
     - top
     - tree stage to final, gates at their registers, delay cells sized
     - +9.3 (GRT)
     - 0
     - 
     - 
     - 
     - top mean 443.0 ps; first try (one delay cell size) -10.3 ps at GRT
     - r17
   * - T19
     - 66d3559
     - top
     - whole sign-off of L9, stopped
     - 
     - 
     - 
     - 
     - 
     - 24 checks passed; clocks failed: 66.0 ps slew at TT at 3 pins (limit 60); drc not run
     - r17
   * - W6
     - 66d3559 on P12 and T19
     - both
     - workload power
     - 
     - 
     - 
     - 
     - 
     - idle 8.6%, two ports 59.98% of 64.3 mW
     - r17
   * - V9
     - 14f7741 on P12 and T19
     - both
     - views, views-check at every port
     - 
     - 
     - 
     - 
     - 
     - top shift models: presetn hold arc without a path; fixed in 8f2d27b, then all pass
     - doc/views.rst
   * - X1
     - 14f7741
     - top
     - synthesis gates of up to 96 bits, to global route
     - -26.9 (GRT)
     - 
     - 
     - 3165
     - 
     - 214 gates; 4,256 hold cells at GRT alone; not taken
     - r17
   * - X2
     - 14f7741
     - partition
     - one gate per AXI skid entry (joined netlist), to final
     - +44.6 (flow)
     - 0
     - +6.7 (flow)
     - 
     - 0
     - idle 0.485 to 0.247 mW per partition; not taken
     - r17
   * - L10
     - 5ea3d73^
     - top
     - far gate buffer from the net above
     - 
     - 
     - 
     - 
     - 
     - top mean 468.5 ps, partitions 2 to 4 delay cells
     - r17
   * - L11
     - 5ea3d73^
     - top
     - far gate buffer on its own net (quick sign-off Q1)
     - +11.6
     - 0
     - +10.4
     - 
     - 
     - top mean 445.2 ps
     - r17
   * - L12
     - 5ea3d73^
     - top
     - partitions aim 10 ps after the top mean (Q2)
     - +6.3
     - 0
     - +9.0
     - 
     - 
     - 
     - r17
   * - L13
     - 5ea3d73
     - top
     - buffer behind each gate, 14 ps setup margin (Q3)
     - +28.8
     - 0
     - +9.6
     - 
     - 
     - W7: two ports 60.6% of 65.3 mW, over the budget
     - r17
   * - L14
     - 37dd659
     - top
     - as L11
     - +11.6
     - 0
     - +10.4
     - 
     - 
     - W8: two ports 60.2% of 64.5 mW, over the budget
     - r17
   * - C16
     - c986fb2
     - both
     - CI from a clean checkout
     - 
     - 
     - 
     - 
     - 
     - 17 steps passed, 17 minutes
     - this table
   * - L15
     - c986fb2
     - top
     - request buffers with a gate each (Q4)
     - +18.2
     - 0
     - +10.1
     - 
     - 
     - top mean 476.7 ps, partitions 3 or 4 delay cells
     - r17
   * - W9
     - c986fb2 on P12 and L15
     - both
     - workload power and reports
     - 
     - 
     - 
     - 
     - 
     - idle 7.7%, two ports 59.96% of 64.3 mW
     - runs/power, r17
   * - F6
     - c986fb2 on P12 and L15
     - both
     - flat timing
     - +0.8
     - 0
     - +6.1
     - 
     - 
     - SS worst at s3_axi_rdata[4] (partition output behind three hold cells); top mean 454.9 ps, partitions 474.2 ps
     - r17
   * - K7
     - c986fb2 on P12 and L15
     - both
     - own checks on the final layouts
     - 
     - 
     - 
     - 
     - 
     - scan +4.3%, SLVT 0%, hold cells 6.3% and 10.0%
     - README
   * - T21
     - c986fb2
     - top
     - whole sign-off of L15, --record
     - +18.2
     - 0
     - +10.1
     - 
     - 0
     - 28 checks passed; levels failed on the partition report of P12, which predates the RTL; drop 1.352%, 241.0 mW
     - README, runs/hydrus_bsr_signoff.txt
   * - V10
     - c986fb2 on P12 and L15
     - both
     - views, views-check, views-check-selftest
     - 
     - 
     - 
     - 
     - 
     - all pass but the top model at m3_axi_awready (11.41 ps optimistic at SS); top mean arrival 447.2 ps SS
     - doc/views.rst
   * - V11
     - 294364e with the model correction, on P12 and L15
     - both
     - views, views-check, views-check-selftest
     - 
     - 
     - 
     - 
     - 
     - all pass: models within 0.53 ps (partition) and 1.30 ps (top) of flat timing at every port; 6 bad inputs fail
     - doc/views.rst
   * - D3
     - dfef583 on P12
     - partition
     - sign-off DRC, seeds 48 to 53
     - 
     - 
     - 
     - 
     - 0
     - 36 windows each, none of windows 95, 104, 119, 129
     - README
   * - P13
     - c986fb2
     - partition
     - whole sign-off of the layout of P12, --record
     - +40.0
     - 0
     - +6.1
     - 
     - 0
     - SIGNOFF PASS, 28 checks; the same layout and figures as P12 but the bench's, which the top's gates changed
     - README
   * - C17
     - 9bdab9c
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 17 steps passed, 16 minutes
     - this table
   * - X3
     - 3f5b424 with ICGx4 slice gates
     - top
     - tree to GDS in a build folder of its own, quick sign-off (slack, electrical)
     - +4.9
     - 0
     - +9.9
     - 
     - 0
     - flow +11.3 ps at the tree stage (L15 +9.5); worst an initiator input into a partition; flat +6.3 ps setup SS, +6.1 ps hold FF; not taken
     - r18
   * - P14
     - 3f5b424
     - partition
     - make signoff from a clean checkout, whole sign-off, PASS
     - +40.0
     - 0
     - +6.1
     - 0
     - 0
     - 28 checks; the layout of P12 byte for byte; drop 0.287%, 36.56 mW
     - README, r18
   * - T22
     - 3f5b424
     - top
     - make signoff from a clean checkout, whole sign-off, PASS
     - +18.2
     - 0
     - +10.1
     - 0
     - 0
     - 29 checks, levels on P14; the layout of L15 byte for byte; drop 1.349%, 240.60 mW; mutants 29 of 30, 18 of 20
     - README, r18
   * - K8, F7, I9, W10
     - 3f5b424 on P14 and T22
     - both
     - own checks, flat timing, drop maps, workload power in the same make
     - +0.8 flat
     - 0
     - +6.1 flat
     - 
     - 
     - as K7, F6 and W9; summed drop 1.609% VDD, 1.636% VSS
     - README, r18
   * - R5
     - 3f5b424
     - partition
     - release run (signoff run --release) from the same checkout
     - 
     - 
     - 
     - 
     - 
     - PASS, 29 checks, 20 minutes
     - README, r18
   * - R6
     - 3f5b424
     - top
     - release run (signoff run --release) from the same checkout
     - 
     - 
     - 
     - 
     - 
     - PASS, 30 checks, levels and record included, 98 minutes
     - README, r18
   * - V12
     - 3f5b424 on P14 and T22
     - both
     - views, views-check-selftest, views-check in the same checkout
     - 
     - 
     - 
     - 
     - 
     - all pass, as V11; 6 bad inputs fail; 6 minutes
     - doc/views.rst
   * - D4
     - 294364e to 3f5b424 on L15
     - top
     - sign-off DRC, further seeds, each in a folder of its own
     - 
     - 
     - 
     - 
     - 0
     - seeds 1 to 4, 13 and 17, 266 windows each; with T22's draw 691 of 1,330; no marker beyond the stock rules; seeds 5, 14 and 18 stopped when the disk filled
     - r18, runs/drc
   * - D5
     - 3f5b424 on P14
     - partition
     - sign-off DRC, seeds 55 to 60 in full, seeds 200 to 311 screened by their windows
     - 
     - 
     - 
     - 
     - 0
     - seeds 200, 204, 216, 229, 255 and 308 run to the end; windows 104, 95, 129 and 119 drawn; 130 of 130
     - r18, runs/drc
   * - C18
     - 9236101
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 17 steps passed, 22 minutes beside the DRC draws of D4
     - this table
   * - C19
     - 403d5b4
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 17 steps passed, 17 minutes
     - this table
   * - L16
     - 385468c
     - top
     - both levels to GDS in the working build, cell classes with the stage netlists
     - +9.5 flow
     - 0
     - +10.7 flow
     -
     -
     - the layout of release 1.2's flow; 6,200 hold cells, 5,729 delay cells and 471 buffers; the ECO stage's 56 all BUFx2
     - r19
   * - L17
     - 477be0d
     - top
     - the top again from placement with the ECO stage's delay cells freed, working build
     - +8.3 flow
     - 0
     - +10.7 flow
     -
     -
     - final DEFs equal to P15's and T23's; 6,200 hold cells, 6,159 delay cells and 41 buffers; the ECO stage's 56 all delay cells
     - r19
   * - P15
     - a289a65
     - partition
     - make signoff from a clean checkout, whole sign-off, PASS
     - +40.0
     - 0
     - +6.1
     - 0
     - 0
     - 28 checks; the layout of P14; drop 0.287%, 36.56 mW
     - README, r19
   * - T23
     - a289a65
     - top
     - make signoff from a clean checkout, whole sign-off, PASS
     - +18.2
     - 0
     - +10.1
     - 0
     - 0
     - 29 checks, levels on P15; drop 1.349%, 240.57 mW; cells 8,933.2 um2; mutants 29 of 30, 18 of 20
     - README, r19
   * - K9, F8, I10, W11
     - a289a65 on P15 and T23
     - both
     - own checks, flat timing, drop maps, workload power in the same make
     - +3.1 flat
     - 0
     - +6.1 flat
     -
     -
     - scan +4.3%, hold cells 6.3% and 10.0%; summed drop 1.609% VDD, 1.636% VSS; idle 7.7%, two ports 59.94% of 64.32 mW; stage attribution's bad input failed
     - README, r19
   * - R7
     - a289a65
     - partition
     - release run (signoff run --release) from the same checkout
     -
     -
     -
     -
     -
     - PASS, 29 checks, 37 minutes beside the make
     - README, r19
   * - R8
     - a289a65
     - top
     - release run (signoff run --release) from the same checkout
     -
     -
     -
     -
     -
     - PASS, 30 checks, levels and record included, 131 minutes beside the make and a DRC seed
     - README, r19
   * - V13
     - a289a65 on P15 and T23
     - both
     - views, views-check-selftest, views-check in the same checkout
     -
     -
     -
     -
     -
     - all pass, as V12; 6 bad inputs fail; 5 minutes
     - doc/views.rst
   * - D6
     - a289a65 on L17
     - top
     - sign-off DRC, further seeds, each in a folder of its own
     - 
     - 
     - 
     - 
     - 0
     - seeds 1, 2, 4 and 13, 266 windows each; with T23's draw 586 of 1,330; no marker beyond the stock rules
     - r19, runs/drc
   * - C20
     - a289a65
     - both
     - CI from a clean checkout
     -
     -
     -
     -
     -
     - 17 steps passed, 23 minutes beside R8 and a DRC seed
     - this table

Runs T1 to T6 were made from the working tree on top of the commit named, with the change that the record
describes and that was committed next. T1 used the 70.2 um spine and 20 um east column, T2 as well, T3 onwards the
90.18 um spine and 30 um column. T6 and T7 differ in the crossbar's write count (commit a05441f onwards) and the
register block's reset guard. P2 and T7 are the CI run of commit 1e3f59a from a clean checkout. C2 is the CI run of commit eb334b6 from a clean
checkout (15 steps passed, 20 minutes); its placement figures are the partition's and the top's. From P3 on, slack
is from the sign-off command on extracted parasitics with propagated clocks, hold at FF unless marked, and
overflow is the router's violation count after detailed routing. C3 is the CI run of commit 974d20d with the
locked limits beside the checkout (15 steps passed, 17 minutes).

P6 and T12 are whole sign-off runs of the layouts built from the frozen RTL (commit d88b72e) and outline (commit
99eed03) with the flow and configuration of commit f866d7c; T11 is a partial run of the same top layout. F1, W1
and I1 are the project's own checks on the outputs of P6 and T12. Area in P6 and T12 is the routed standard-cell
area and its share of the core. C4 is the CI run of commit 5dab969 from a clean checkout with the
locked limits beside it (15 steps passed, 19 minutes). M1 repeats the function checks of both levels on the bench of
commit e104b55, which checks the wake edge in every partition; the workload power (W1) was run again on that
commit and gave the same figures.

P7, T13 and K1 are the steps of make signoff on commit 9421eff, which holds the final bench: both whole runs with
``--record`` and the project's own checks (scan shift, four-state reset, Vt mix, partitions, flat timing, IR maps,
workload power) on the same layouts as P6 and T12. Every figure repeats P6, T12, F1, W1 and I1, and the mutant
counts are those of M1. C5 and C6 are CI runs from clean checkouts (15 steps passed each, 18.5 and 18 minutes).

I2 and I3 ran only the sign-off command's ir check, on the first pass's layouts, I3 with the bump array that the
floorplan of commit 9e4958b generates, placed on the T13 layout and its old mesh. P8 and T14 are whole runs of the
layouts rebuilt with the flow of commit 9e4958b; the partition's layout repeats P6. Their bench, coverage and
mutant figures come from a working tree that held unfinished bench tests, which made T14's bench and gate-level
simulation fail on one of them; B1 ran both on the landed bench from a clean clone. F2 and W2 are the project's
flat timing and workload power on P8 and T14, W2 from a clean clone of commit 2fdfb86. C8 is the CI run of commit ca40ef0 from a clean
checkout with empty HOME and the locked limits beside it.

L1 rebuilt the flow of commit 65d06c6 on this machine: its layouts equal P8's and T14's, so its figures are the
"before" of records r09 and r10. L2 to L6 are runs of the tree stage and global route on L1's placements, each with
one change. B2 ran the partition bench in both simulators. P9 and T15 are one ``make signoff`` on a clean checkout
of commit e857747, whose own checks K3, flat timing F3, drop maps I6 and workload power W3 ran in the same make.
V3 built and checked the integration views of the same layouts. C9 is the CI run of that commit from a clean
checkout with empty HOME, beside the flow of P9, and C10 that of commit 158665e, which adds the records. R1 and R2 are the release runs of both levels on a clean
checkout of commit f293d03, the release 1.0, which holds the figures that P9 and T15 recorded, and K4 the project's own checks on that checkout.

L7 and L8 ran the top's flow from the tree stage on the placement of commit 63e34ca, one change each, against
the partition of P9; record r14 gives each change. P10 and T16 are one ``make signoff`` on a clean checkout of
commit 612671f: the partition passed with P9's layout, and the top failed one item of the electrical check (a port
without a buffer), which commit 58581dd fixed. V4 built and checked the views of those layouts. C12 is the CI run
of commit 58581dd from a clean checkout with empty HOME. P11 and T17 are one ``make signoff`` on a clean checkout
of commit 58581dd, whose own checks K5, flat timing F4, drop maps I7 and workload power W4 ran in the same make,
and V5 built and checked the views of the same layouts. C13 is the CI run of commit e1a6a21, which adds the
records of these runs.

V6 rebuilt and checked the views of the layouts of P11 and T17 with the flow of commit 7085f9e, which writes the
models with the level flat and with the sign-off parasitics; record r15 compares it with V5. D1 and D2 ran only the
sign-off DRC with further seeds on the layouts of P11 and T17, which P12 and T18 repeat (the same DEF files); record
r16 and runs/drc/ give the windows of each. C14 is the CI run of commit dfef583 from a clean checkout with empty
HOME. P12 and T18 are one ``make signoff`` on a clean checkout of commit dfef583, release 1.1, whose own checks K6,
flat timing F5, drop maps I8 and workload power W5 ran in the same make and repeated K5, F4, I7 and W4. R3 and R4
are the release runs of both levels on the same checkout, and V7 built and checked its views. C15 is the CI run of
commit dfaf721, which adds the records of these runs.

W5B broke release 1.1's workload power down by class and unit (``make power-breakdown``, record r17). L9 to L15 ran
the top's flow with the crossbar and monitor gated, each on the partition of P12, with one change each; record r17
gives each. T19 was the whole sign-off of L9, stopped after the clock check failed, and W6 its workload power; V9
built and checked the views of that layout. X1 and X2 were experiments in their own build folders, neither taken.
The quick sign-off runs Q1 to Q4 checked only slack and the electrical rules. C16 is the CI run of commit c986fb2,
whose layouts are those of L15; W9, F6 and K7 are the workload power, flat timing and own checks on them, run in the
working build. T21 is the whole sign-off of L15 in the working build with ``--record``; its level check failed because the
partition's sign-off report was that of P12, from before the top's RTL changed, and P13 repeated the partition's
whole run on commit c986fb2, after which the level check of the top alone (T21L) passed. V10 built and checked the
views of these layouts, and V11 the same views with the model correction of ``flow/views/liberty.tcl`` (tables
raised behind an arc between two outputs of a cell), in the working build. D3 ran six further seeds of the partition's sign-off DRC on the layout of P12. C17 is the CI run of commit 9bdab9c, which adds
the records of these runs and the project rows of signoff/pending.

X3 ran the top's flow from the tree onward with ICGx4 slice gates, in a build folder of its own, and only the slack
and electrical checks of the sign-off. P14 and T22 are one ``make signoff`` on a clean checkout of commit 3f5b424,
release 1.2, whose own checks K8, flat timing F7, drop maps I9 and workload power W10 ran in the same make and
repeated K7, F6 and W9; R5 and R6 are the release runs of both levels on the same checkout, started while that make
ran (R6 once P14 had passed), and V12 built and checked its views after it. D4 ran further seeds of the top's
sign-off DRC on the working build, whose layout equals T22's, and D5 further seeds of the partition's on the layout of P14,
stopping each screened seed once its windows were cut unless it drew a window that no run had drawn. C18 is the CI run of commit 9236101, which adds the records of release 1.2, and C19 that of commit 403d5b4, which adds
the DRC draws.

L16 built both levels from commit 385468c (the flow of release 1.2) in the working build, and its top's cell classes
were counted with the netlists of the stages that repair hold; L17 rebuilt the top there with commit 477be0d, which
frees the kit's delay cells in the top's ECO stage. P15 and T23 are one ``make signoff`` on a clean checkout of
commit a289a65, release 1.3, whose own checks K9, flat timing F8, drop maps I10 and workload power W11 ran in the
same make; R7 and R8 are the release runs of both levels on the same checkout, and V13 built and checked its views
after it. D6 ran further seeds of the top's sign-off DRC on the working build, whose layout equals T23's. W11B broke W11 down by class and unit against release 1.2 (``make power-breakdown``). C20 is the CI run of commit a289a65.
