# Hydrus-BSR

Hydrus-BSR is the AXI4 burst splitter and reassembly unit in front of the four interleaved LPDDR5 channel
controllers of an ADAS domain controller. It terminates six AXI4 initiator ports (128-bit data, 40-bit address,
8-bit ID), cuts every burst at the interleave granule, sends the pieces to their channels and returns R and B to
each initiator in AXI order. It is built in ASAP7 at 1.06 GHz (943 ps) as six copies of the hardened port
partition `hbsr_port` (five 128x64 SRAMs each) around the top level `hydrus_bsr` (crossbar, exclusive monitor and
APB registers). The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the
hand-off to chip integration in `doc/integration.rst` and `doc/views.rst`.

<img src="runs/hydrus_bsr_routed.png" width="360" alt="hydrus_bsr routed: six partitions around the spine">

## Targets

Release 1.3 (commit `a289a65`, below) is the signed-off release: the layout of release 1.2 built again with the
kit's delay cells allowed in the top's last timing repair, as in every other stage that repairs hold (record r19).
The table gives its figures, from one clean checkout of `a289a65`: the whole sign-off runs P15 (partition) and T23
(top) of `make signoff`, the project's checks K9, F8, I10 and W11 of the same make, and the release runs R7 and R8.
Release 1.2's figures stand in the last column.

| Target | Limit | Release 1.3 | Margin | Run, commit | Release 1.2 |
|---|---|---|---|---|---|
| Clock, partition (routed, setup at SS, hold at FF) | 943 ps | +40.0 ps, TNS 0; hold +6.1 ps | 40.0 ps, 6.1 ps | P15, a289a65 | same (P14) |
| Clock, top (routed, setup at SS, hold at FF) | 943 ps | +18.2 ps, TNS 0; hold +10.1 ps | 18.2 ps, 10.1 ps | T23, a289a65 | same (T22) |
| Flat timing, both levels | 943 ps | +3.1 ps setup at SS, +6.1 ps hold at FF | 3.1 ps, 6.1 ps | F8, a289a65 | +0.8 ps, +6.1 ps (F7) |
| Top registers' mean clock latency at SS (own budget) | 435 ps | 454.9 ps | missed by 19.9 ps | F8, a289a65 | same (F7) |
| Partitions' registers against the top's mean at SS (own budget) | 15 ps | +19.3 ps (mean, flat) | missed by 4.3 ps | F8, a289a65 | same (F7) |
| Delay cells in front of the partitions' clock pins | none (the specification's clock structure) | 20 (3 or 4 a partition) | missed | K9, a289a65 | same (K8) |
| Read and write throughput, one port | 1000 beats per 1000 cycles | 1000 and 1000 | 0 | T23 bench, a289a65 | same |
| Partition cells (synthesis) | 23,000 estimate, size check 69,000 | 25,246 | | P15 | same |
| Top own cells (synthesis) | 16,000 estimate (35,500 corrected, doc/spec.rst), size check 48,000 | 35,179 | 12,821 to the size check | T23, a289a65 | same |
| Partition die | at most 12,350 um2 | 12,349.8 um2 | 0.2 um2 | P15 | same |
| Top die | at most 128,106 um2 | 128,105.4 um2 | 0.6 um2 | T23 | same |
| Channels between partitions | at most 10 um | 9.774 um | 0.226 um | K9 | same |
| SLVT share | at most 32% of instances | 0% | 32 points | K9 | same |
| Scan chains, longest against the mean | at most +10% | +4.3% (2,227 against 2,135) | 5.7 points | K9 | same |
| Static drop, partition, full load | 0.4% | 0.287% | 0.113 points | P15 | same |
| Static drop, top, full load | 2.0% | 1.349% | 0.651 points | T23, a289a65 | same (T22) |
| Static drop, summed over both levels | 2.4% | 1.609% VDD, 1.636% VSS | 0.764 points | I10, a289a65 | same (I9) |
| DRC, sign-off deck, windows of 10 um checked | no marker beyond a stock block's | none in the 586 of 1,330 top windows drawn on this layout (partition: all 130, on P14's layout, whose flow P15 repeats); router 0 violations | 744 top windows not drawn on this layout | T23, D6, D5 | none in 691 top windows (T22, D4) |
| Idle standard-cell power | 15% of full load | 7.7% (4.93 of 64.32 mW) | 7.3 points | W11, a289a65 | 7.7% (4.93 of 64.34 mW, W10) |
| Two-port standard-cell power | 60% of full load | 59.94% (38.56 of 64.32 mW) | 0.06 points | W11, a289a65 | 59.96% (W10) |
| SRAM enables in idle cycles | none | none | | W11 | none |
| Coverage, lines and branches | 90% | 99.7% and 98.9% top | 9.7 and 8.9 points | T23, a289a65 | same (T22) |
| Mutants caught | 85% of all, 70% in control | top 29 of 30, 18 of 20 in control (one more proved equivalent) | 11.7 and 20 points | T23, a289a65 | same (T22) |
| Hold cells (own aim) | under 5% of placed cells | 6.3% partition, 10.0% top (6,159 of the top's 6,200 are delay cells) | missed | K9, a289a65 | 6.3%, 10.0% (5,729 delay cells, K8 and L16) |
| Idle power (own aim of this pass) | 12% of full load | 7.7% | 4.3 points | W11 | |
| Two-port power (own aim of this pass) | 55% of full load | 59.94% | missed by 4.94 points | W11, records r17, r18 | |

The power reports of the three workloads are in runs/power/ (power_summary.rst, W11 with a table against release
1.2; power_breakdown.rst, W11 by class and unit against release 1.2), the drop maps in runs/ir/ (release 1.1's; I10's
figures differ by 0.002 points), the DRC window tables in runs/drc/, and the run records in runs/ (runs.rst has the
table of every run).
CI run C20 of commit `a289a65` passed 17 steps, 0 failed, from a clean checkout with an empty HOME (23 minutes
beside the release runs); later commits change documents, records and the defaults of scripts/drc.mk (the top's
seeds on this layout) and scripts/power.mk (release 1.2 as the power reports' reference).

## Release 1.3

Release 1.3 is commit `a289a65` (tag `v1.3`). From one clean checkout of it, with the locked limits beside it and
an empty build folder (record r19):

- `make signoff` gave SIGNOFF PASS for both levels (P15, 28 checks, and T23, 29 checks) and every project check
  passed (K9, F8, I10, W11), in 128 minutes with the layouts, whose final DEFs equal the working build's (L17). It
  rewrote three figures of runs/signoff.csv (the top's cell area, power and wire length).
- `signoff run --release` gave SIGNOFF PASS for the partition (run R7, 29 checks, 37 minutes) and the top (run R8,
  30 checks, the partition's level and the record among them, 131 minutes beside the make and a DRC seed).
- `make views`, `make views-check-selftest` and `make views-check` passed at both levels (run V13): every model arc
  within 1.30 ps of flat timing at every port, in both modes at SS, TT and FF, and each of the six bad inputs failed
  as it must.

Against release 1.2 the top's hold cells are delay cells but 41 (5,729 before), its cells 10.2 um2 smaller, flat
setup +3.1 ps (+0.8 ps) and the two-port share 59.94% (59.96%); sign-off's slacks and the hold cells' share (10.0%)
are unchanged (record r19).

## Release 1.2, 1.1 and 1.0

Release 1.2 was commit `3f5b424` (tag `v1.2`), the layout of release 1.1's partition with the top's crossbar and
exclusive monitor gated by their own activity (record r17). From a clean checkout of it, `make signoff` gave SIGNOFF
PASS for both levels (P14, T22) with every project check passing (K8, F7, I9, W10), `signoff run --release` passed
both levels (R5, R6) and the views passed their checks (V12) (record r18). Its figures: top setup +18.2 ps and hold
+10.1 ps, flat +0.8 and +6.1 ps, idle 7.7% and two ports 59.96% of 64.34 mW; the rest as in release 1.3.

Release 1.1 was commit `dfef583` (tag `v1.1`). From a clean checkout of it, `make signoff` gave SIGNOFF PASS for both
levels (P12, 28 checks, and T18, 29 checks) with every project check passing (K6, F5, I8, W5), `signoff run
--release` passed both levels (R3, R4), and the views passed their checks at the pins then checked (V7). Its figures:
partition setup +40.0 ps and hold +6.1 ps, top setup +19.2 ps and hold +9.0 ps, flat +21.0 and +6.1 ps, drop 0.287%
and 1.352% (summed 1.611% and 1.638% of 2.4%), idle 14.9% and two ports 58.8% of 65.8 mW. Release 1.0 was commit
`f293d03` (tag `v1.0`) with the layouts of P9 and T15.

## Status

Done in this pass (power recovery, releases 1.1 to 1.3):

- Where the idle power went, by class and unit at both levels (`make power-breakdown`, record r17): in release 1.1
  64% of the top's idle power clocked the 1,718 synthesis clock gates, and 90% of a partition's idle power lay
  outside its root gate, in the tree to its AXI skid gates; the partition's pin-to-gate path took 3.4%.
- The top gates its four channel slices, the six ports' data registers and the exclusive monitor with eleven root
  gates, and each request buffer's entry with a gate of its own (RTL commits `539394c`, `c986fb2`). The plan was
  reviewed before the RTL (doc/design_review.rst, rows G1 to G9); the locked bench passes on the RTL and the
  netlists, and a bench of its own holds the gated monitor to an ungated one cycle by cycle (`make excl-mon-gate`,
  in CI). Idle power fell from 14.9% to 7.7% of full load (9.81 to 4.93 mW).
- The timing models are checked at every port of both levels, in both modes, at SS, TT and FF, and the shift models
  leave out a hold arc that their constraints set false (doc/views.rst, runs V8 to V10). The models are raised where
  the model writer skips a path through an arc between two outputs of a cell, which made the top's models 11.41 ps
  optimistic at `m3_axi_awready` in V10; with that, `make views-check` passes at both levels (runs V11, V12).
- CI installs only what it uses.
- Every window of the partition has been through the sign-off DRC (run D5, screened seeds), and the window tables
  count a draw only where its run's drc check passed.
- Every stage of either level that repairs hold may use the kit's delay cells; the top's ECO stage had barred them
  (record r19). The cell classes count the hold cells by cell and by the stage that added them
  (`make cell-classes-top CHECK_STAGE=final`), with a bad input that must fail.
- The documents state the acceptance bound of a port (38 reads and 68 writes unanswered), the channel readies after
  `noc_rst_n`, CTRL after `presetn`, the bytes that a write clears in the monitor, splitting whatever AxCACHE, the
  `pclk` period of 10 to 14 ns and the bounds of the asynchronous inputs as the design has them.
- The integration manual gives the figures of release 1.3's views (V13).

Open:

- The two-port power keeps 0.06 points to its 60% budget (59.94%, W11), against 1.2 points in release 1.1, and the
  55% aim is missed: the floor with the present channel logic is about 55.7% (record r17). Two earlier layouts of
  this pass broke the budget (60.2% and 60.6%).
- Top setup at sign-off is 1.0 ps short of release 1.1's (+18.2 against +19.2 ps), and flat setup is +3.1 ps
  against release 1.1's +21.0 ps, at a partition output (`s3_axi_rdata[122]`). Run X3 (stronger slice gates) gave
  +6.3 ps flat but +4.9 ps at sign-off and was not taken (record r18).
- Sign-off times an output delay with a reference pin against that register's late arrival for setup, the
  optimistic side of the derate: at `s3_axi_rdata[122]` it reads +58.2 ps in T23 where flat timing reads +3.1 ps
  (record r19; in T21 +58.8 ps at `s3_axi_rdata[4]` against -2.5 ps from the flow's timer on the same netlist with
  the partition's model, record r18). signoff/pending lists it as a row whose reason starts with 'tool:', and flat
  timing stands in for the outputs' setup.
- The top's registers arrive at 454.9 ps at SS (own budget 435 ps), the partitions 19.3 ps after them (budget 15 ps),
  with 20 delay cells in front of the partitions, and hold cells are 10.0% of the top's placed cells, delay cells
  all but 41.
- A partition with one clock gate per AXI skid entry (run X2) would halve its idle power, but was built by rewriting
  the netlist and waits for gates in the RTL; it would add about 0.3 points of two-port margin.
- The top's DRC draws on release 1.3's layout (T23's and the further seeds of run D6) reached 586 of its 1,330
  windows; 744 were not drawn on it (record r19, runs/drc/). On release 1.2's layout 691 had been drawn (D4). The
  partition's 130 windows have all been drawn (run D5).
- Three mutants survive the locked bench in T23 (15, 96, 109), the first two without changing anything at the ports
  (below). 109 writes the B merge's page flags in every cycle; they feed only the partition's write error flag, so
  only two write bursts outstanding together on port 1, one crossing a page and one not, with the error count read,
  would show it.
- signoff/pending lists these as rows of the project's own (the three survivors, the two-port aim, the outputs'
  reference timing); no sign-off check fails, so no row names one.

RTL freeze was declared at commit `d88b72e`. Later RTL changes need a reason from a report, a review or a failing
test; the widened scan ports (commit `2c3d2f5`) were one, for scan balance, and the clock gates of the top in this
pass are another, for the idle power of run W5 (record r17). The outline is fixed (doc/spec.rst, Floorplan): the
partition die is 96.498 x 127.980 um (12,349.8 um2) and the top die 340.362 x 376.380 um (128,105.4 um2).

Known weaknesses:

- The sign-off command's power takes the SRAM Liberty's power, about 4 times the requirements' 1.5 mW a macro, so
  its drop figures are conservative estimates, and figures that rest on the SRAM's typical-only model are
  estimates.
- The top's gates hide nothing at the ports when they work, so the locked bench shows no closed gate. The monitor's
  gate has the bench of its own above, but removing the wake terms of its stages 2 and 3 and of its result
  registers was not caught by it, and no proof covers them (doc/testplan.rst). The channel and port gates rest on
  the review and the locked bench alone.
- In release 1.1 three mutants survived without changing anything at the ports under inputs that the specification
  allows, and two of them survive T21's, T22's and T23's draws too: the
  reset of the register block's `err_q` (the partitions' error flags are 0 by the second of the 16 reset cycles),
  `last_drain` (the read that waits through a drain is taken at the edge that ends the drain's one-cycle wake, as
  `check_drain_end_wake` shows, so only clock power changes) and, in release 1.1's draw, the credit term of the AW queue's
  busy flag (the write tracker stays busy while the credit is out). The bench reads only the ports, since sign-off's design check
  fails a bench that reaches inside the design, so the root gate's enable cannot be asserted on.
- No case of the reset tests fails. The snapshot sweep places its resets by aligning the handshake with a `presetn`
  first, so each reset under test follows a fresh round rather than one in steady state, and in RTL simulation a
  crossing hazard (such as a reset of the snapshot hold register) does not show at the ports. The counter check
  applies its "never above the true count" rule from 2 pclk cycles after a `noc_rst_n`, where the interface
  document allows the count from before the reset for 64 pclk cycles, so a read there could fail against a correct
  design. The runs pass as they stand.
- The top's M8 and M9 supply straps (2.0 um wide every 2.5 um, the supplies alternating) stand 0.5 um apart. The
  router's own report after the top's last stage lists 283 VDD-to-VSS spacing markers on M9, and the sign-off deck
  marks M8.S.8 and M9.S.8 there (141 and 131 in T23's windows); both rules are among those that stock blocks break,
  which sign-off counts apart and does not judge, so no sign-off check fails on them.
- The partition's scan order by leaf and the placement's first stitch share a few lines of the same shape
  (`flow/common/scan_leaf_order.tcl`, `flow/common/scan_stitch.tcl`).
- The sizing loop of the partitions' delay cells has the shape of the root's (`flow/common/clock_tree.tcl`), and the
  monitor's bench repeats the shape of a few RTL blocks (the write range of a piece, the crossbar's port decode).
  The power and breakdown scripts now read the design through one procedure (`scripts/power_design.tcl`).

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (this is the test command): design, bench, coverage and mutants through the sign-off command, the flow through placement of both levels, equivalence of the partition netlists, the floorplan and scan checks, early sign-off of both levels |
| `make synth-port synth-top` | synthesis of each level |
| `make hbsr_port-place hydrus_bsr-place` | floorplan, power grid, scan and placement of each level |
| `make hbsr_port-final hydrus_bsr-final` | clock tree, repair, routing, fill, GDS and the routed views of each level |
| `make signoff` | both levels from synthesis to GDS, then the sign-off command at both levels and the project's own checks on the final layouts (outside CI) |
| `make signoff-checks signoff-checks-selftest` | flat timing, IR maps and workload power on the sign-off runs' outputs, and the bad inputs that each must fail |
| `make checks checks-selftest` | the project's own checks, and the bad inputs that each must fail |
| `make views views-check views-check-selftest` | the integration views of both levels from the final layouts and the sign-off runs' parasitics (doc/views.rst, after `make signoff`), their checks, and the bad inputs that each check must fail |
| `make drc-seeds drc-windows drc-windows-selftest` | the sign-off DRC with the further seeds of scripts/drc.mk, the tables in runs/drc/ of the windows that each run drew, and the bad input that the table must refuse |
| `make power-reports POWER_RUN=NAME` | the reports of the three workloads in runs/power/, from the activity of `make power`, beside release 1.2's power by class |
| `make power-breakdown POWER_RUN=NAME` | the power of the three workloads by class and unit at both levels (runs/power/power_breakdown.rst) |
| `make excl-mon-gate excl-mon-gate-selftest` | the gated exclusive monitor against an ungated copy, cycle by cycle, and the bad inputs it must fail |
| `make model` | the protocol models (outside CI) |

Build products go to `build/`, which is best a link to a folder outside the checkout. The flow needs the
installed `signoff` command (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME`, OpenROAD, KLayout, Verilator and the four tools named in `tools/README.rst`, which also says which
tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the kit's SRAM, clock gate and AND-OR cell |
| `tb/`, `model/` | testbench and reference model |
| `formal/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and repair scripts by level |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, integration manual, views, design review |
| `runs/` | runs table, run records, layout pictures |
| `tools/` | everything that names a tool |
