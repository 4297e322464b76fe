Delay cells in the top's ECO stage
==================================

The top's ECO stage (``flow/hydrus_bsr/eco.tcl``), its last timing repair before sign-off, applied the don't-use
list, whose ``*xp*`` pattern bars the kit's delay cells HB1xp67 to HB4xp67, and did not free them again, as every
other stage of either level that repairs hold does. Commit ``477be0d`` frees them there. This record gives the
stages checked, the runs that measured the top before and after, and the figures of both.

Stages that repair hold
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 44

   * - Level
     - Stage
     - Repairs
     - Delay cells
   * - both
     - floorplan, placement
     - design rules only (``repair_design``)
     - no hold repair
   * - partition
     - clock tree
     - design rules, setup, hold
     - freed (``flow/hbsr_port/cts.tcl``)
   * - both
     - global route
     - design rules, setup, hold
     - freed (``flow/common/grt.tcl``)
   * - partition
     - detailed route
     - none
     - no repair
   * - top
     - clock tree
     - design rules, setup, hold
     - freed (``flow/hydrus_bsr/cts.tcl``)
   * - top
     - detailed route
     - hold on extracted wires
     - freed (``flow/hydrus_bsr/route.tcl``)
   * - top
     - ECO
     - setup, then hold, on extracted wires
     - barred before ``477be0d``, freed from it

No other script repairs timing: the final stages, the views' sessions and the project's checks only read the
layouts. The tree holds no hand-made ECO script or metal patch that the new layout leaves unused.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Run
     - What
     - Result
   * - L16
     - both levels from synthesis to GDS on commit ``385468c`` (flow of release 1.2), working build
     - the top's cell classes with the stage netlists (``make cell-classes-top CHECK_STAGE=final``, run by hand on a copy of the build before the change)
   * - L17
     - the top rebuilt with commit ``477be0d``, working build
     - final DEF of both levels equal to those of the clean checkout below (same SHA-256)
   * - P15
     - ``make signoff``, partition, clean checkout of ``a289a65``
     - SIGNOFF PASS, 28 checks: setup +40.0 ps, hold +6.1 ps, drop 0.287%, 36.56 mW (as P14; the partition's flow is unchanged)
   * - T23
     - ``make signoff``, top, same checkout
     - SIGNOFF PASS, 29 checks, its level check on P15: setup +18.2 ps, hold +10.1 ps, drop 1.349%, 240.57 mW, coverage 99.7% and 98.9%, mutants 29 of 30 and 18 of 20 in control
   * - K9, F8, I10, W11
     - ``make signoff``, the project's own checks, flat timing, drop maps and workload power
     - all passed: scan +4.3%, hold cells 6.3% and 10.0%, flat +3.1 ps setup at SS and +6.1 ps hold at FF, summed drop 1.609% and 1.636% of 2.4%, idle 7.7% and two ports 59.94% of 64.32 mW, no SRAM enabled in idle; the stage attribution's bad input (ECO stage left out) failed as it must
   * - R7
     - ``signoff run --release``, partition, same checkout
     - SIGNOFF PASS, 29 checks (37 minutes, beside the make)
   * - R8
     - ``signoff run --release``, top, same checkout
     - SIGNOFF PASS, 30 checks, the partition's level and the record among them (131 minutes, beside the make and a DRC seed)
   * - V13
     - ``make views views-check-selftest views-check``, same checkout
     - every check passed: the models within 0.53 ps (partition) and 1.30 ps (top) of flat timing at every port, in both modes at SS, TT and FF; each of the six bad inputs failed as it must; 5 minutes
   * - C20
     - CI (``.ci/run``) on a clean checkout of ``a289a65`` with an empty HOME
     - 17 steps passed, 0 failed, 23 minutes

``make signoff`` took 128 minutes on 15 cores, with R7, the top's release run and a DRC seed beside it. It rewrote
three figures of runs/signoff.csv (the top's cell area, power and wire length). The power reports of runs/power
were written from W11 against release 1.2 (``make power-reports`` and, as run W11B, ``make power-breakdown``).

Before and after
----------------

Before is the layout of release 1.2: the cell classes of L16, and the sign-off and project figures of T22, F7, K8
and W10 on the same flow. After is the layout of commit ``a289a65``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (top)
     - Before
     - After
   * - hold cells added by the ECO stage
     - 56, all BUFx2
     - 56, all delay cells
   * - hold cells by cell
     - 5,729 delay cells, 471 buffers (465 BUFx2, 6 BUFx3)
     - 6,159 delay cells, 41 buffers (35 BUFx2, 6 BUFx3)
   * - hold cells by the stage that added them (delay cells / buffers)
     - tree 2,691 / 6; global route 2,633 / 409; route 405 / 0; ECO 0 / 56
     - tree 2,691 / 6; global route 3,007 / 35; route 405 / 0; ECO 56 / 0
   * - hold cells, share of placed cells
     - 6,200 of 61,710, 10.0%
     - 6,200 of 61,710, 10.0%
   * - standard-cell area
     - 8,943.4 um2
     - 8,933.2 um2
   * - the flow's timer after the ECO stage, SS setup / FF hold
     - +9.5 ps / +10.7 ps
     - +8.3 ps / +10.7 ps
   * - sign-off setup at SS / hold at FF
     - +18.2 ps / +10.1 ps (T22)
     - +18.2 ps / +10.1 ps (T23)
   * - flat timing, setup at SS / hold at FF
     - +0.8 ps at ``s3_axi_rdata[4]`` / +6.1 ps (F7)
     - +3.1 ps at ``s3_axi_rdata[122]`` / +6.1 ps (F8)
   * - top data logic, hold and delay cells among it, partial / full load (W10 and W11B)
     - 8.333 / 9.408 mW
     - 8.309 / 9.384 mW
   * - top power at sign-off
     - 240.60 mW (T22)
     - 240.57 mW (T23)
   * - idle standard-cell power
     - 4.931 mW, 7.7% of 64.344 mW (W10)
     - 4.930 mW, 7.7% of 64.321 mW (W11)
   * - two-port standard-cell power
     - 38.578 mW, 59.96% (W10)
     - 38.555 mW, 59.94% (W11)

Of the 465 BUFx2 before, 409 had been delay cells up to the route stage: the ECO stage's setup repair could size
a delay cell only out of its family, into a buffer, and its hold repair could add only buffers. With the delay
cells freed, the setup repair sized 554 cells down where it had sized 297 up, among them delay cells into smaller
ones (HB1xp67: 2,143 after the route stage, 2,729 at the end), and the hold repair's 56 cells are delay cells. The number of hold cells and their share did not change, so the 5%
aim stays missed; the cells are smaller (10.2 um2 less at the top) and draw 0.02 mW less at load. The two-port
share moves from 59.96% to 59.94% of full load, 0.06 points inside its budget.

DRC on the new layout
---------------------

The ECO stage rewired the nets of the cells that it changed, so the top's window table (runs/drc/) counts only the
draws on this layout: T23's (266 windows) and the further seeds of run D6, each passing the drc check with no
marker beyond the rules that stock blocks break. With seeds 1, 2, 4 and 13 they reach 586 of the 1,330 windows. The partition's
130 windows were all drawn on P14's layout (run D5), whose flow P15 repeats with the same figures.

The sign-off command's output timing with a reference pin (signoff/pending, row ``project:tool:output-reference``)
was read again on T23: at ``s3_axi_rdata[122]``, whose flat setup is +3.1 ps (F8), it reads +58.2 ps. The row
stays open and flat timing stands in for the outputs' setup.
