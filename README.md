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

Release 1.2 (commit `3f5b424`, below) is the signed-off release: the top gates its crossbar and exclusive monitor by
their own activity (doc/spec.rst, Crossbar and monitor clock gates; record r17), beside the partition of release
1.1. The table gives its figures, from one clean checkout of `3f5b424`: the whole sign-off runs P14 (partition) and
T22 (top) of `make signoff`, the project's checks K8, F7, I9 and W10 of the same make, and the release runs R5 and
R6 (record r18). Release 1.1's figures stand in the last column where they changed.

| Target | Limit | Release 1.2 | Margin | Run, commit | Release 1.1 |
|---|---|---|---|---|---|
| Clock, partition (routed, setup at SS, hold at FF) | 943 ps | +40.0 ps, TNS 0; hold +6.1 ps | 40.0 ps, 6.1 ps | P14, 3f5b424 | same layout (P12) |
| Clock, top (routed, setup at SS, hold at FF) | 943 ps | +18.2 ps, TNS 0; hold +10.1 ps | 18.2 ps, 10.1 ps | T22, 3f5b424 | +19.2 ps, +9.0 ps (T18) |
| Flat timing, both levels | 943 ps | +0.8 ps setup at SS, +6.1 ps hold at FF | 0.8 ps, 6.1 ps | F7, 3f5b424 | +21.0 ps, +6.1 ps (F5) |
| Top registers' mean clock latency at SS (own budget) | 435 ps | 454.9 ps | missed by 19.9 ps | F7, 3f5b424 | 386.6 ps (F5) |
| Partitions' registers against the top's mean at SS (own budget) | 15 ps | +19.3 ps (mean, flat) | missed by 4.3 ps | F7, 3f5b424 | +6.5 ps (F5) |
| Delay cells in front of the partitions' clock pins | none (the specification's clock structure) | 20 (3 or 4 a partition) | missed | K8, 3f5b424 | 0 (T18) |
| Read and write throughput, one port | 1000 beats per 1000 cycles | 1000 and 1000 | 0 | T22 bench, 3f5b424 | same |
| Partition cells (synthesis) | 23,000 estimate, size check 69,000 | 25,246 | | P14 | same |
| Top own cells (synthesis) | 16,000 estimate (35,500 corrected, doc/spec.rst), size check 48,000 | 35,179 | 12,821 to the size check | T22, 3f5b424 | 35,521 |
| Partition die | at most 12,350 um2 | 12,349.8 um2 | 0.2 um2 | P14 | same |
| Top die | at most 128,106 um2 | 128,105.4 um2 | 0.6 um2 | T22 | same |
| Channels between partitions | at most 10 um | 9.774 um | 0.226 um | K8 | same |
| SLVT share | at most 32% of instances | 0% | 32 points | K8 | same |
| Scan chains, longest against the mean | at most +10% | +4.3% (2,227 against 2,135) | 5.7 points | K8 | +4.4% |
| Static drop, partition, full load | 0.4% | 0.287% | 0.113 points | P14 | same |
| Static drop, top, full load | 2.0% | 1.349% | 0.651 points | T22, 3f5b424 | 1.352% (T18) |
| Static drop, summed over both levels | 2.4% | 1.609% VDD, 1.636% VSS | 0.764 points | I9, 3f5b424 | 1.611%, 1.638% (I8) |
| DRC, sign-off deck, windows of 10 um checked | no marker beyond a stock block's | none in the 691 of 1,330 windows drawn on this layout (partition: all 130); router 0 violations | 639 top windows not drawn on this layout | T22, D4, D5 | none (T18, D1, D2) |
| Idle standard-cell power | 15% of full load | 7.7% (4.93 of 64.34 mW) | 7.3 points | W10, 3f5b424 | 14.9% (W5) |
| Two-port standard-cell power | 60% of full load | 59.96% (38.58 of 64.34 mW) | 0.04 points | W10, 3f5b424 | 58.8% (W5) |
| SRAM enables in idle cycles | none | none | | W10 | none |
| Coverage, lines and branches | 90% | 99.7% and 98.9% top | 9.7 and 8.9 points | T22, 3f5b424 | same (T18) |
| Mutants caught | 85% of all, 70% in control | top 29 of 30, 18 of 20 in control (one more proved equivalent) | 11.7 and 20 points | T22, 3f5b424 | top 29 of 30, 19 of 20 (T18) |
| Hold cells (own aim) | under 5% of placed cells | 6.3% partition, 10.0% top | missed | K8, 3f5b424 | 6.3%, 7.1% (K6) |
| Idle power (own aim of this pass) | 12% of full load | 7.7% | 4.3 points | W10 | |
| Two-port power (own aim of this pass) | 55% of full load | 59.96% | missed by 4.96 points | W10, records r17, r18 | |

The power reports of the three workloads are in runs/power/ (power_summary.rst, with a table against release 1.1;
power_breakdown.rst by class and unit), the drop maps in runs/ir/ (release 1.1's; I9's figures differ by 0.002
points), the DRC window tables in runs/drc/, and the run records in runs/ (runs.rst has the table of every run).
CI runs C18 of commit `9236101` (the release records) and C19 of commit `403d5b4` (the DRC draws) passed 17 steps,
0 failed, from clean checkouts with an empty HOME (C19 in 17 minutes); later commits change only documents.

## Release 1.2

Release 1.2 is commit `3f5b424` (tag `v1.2`). From one clean checkout of it, with the locked limits beside it and
an empty build folder (record r18):

- `make signoff` gave SIGNOFF PASS for both levels (P14, 28 checks, and T22, 29 checks) and every project check
  passed (K8, F7, I9, W10), in 85 minutes after the layouts, which took 4. Its layouts equal those of the working
  build (L15, P12) byte for byte. It rewrote one figure of runs/signoff.csv: the top's power, 241.04 mW in T21,
  whose partitions' power had come from the partition's earlier run P12, is 240.60 mW in T22.
- `signoff run --release` gave SIGNOFF PASS for the partition (run R5, 29 checks, 20 minutes) and the top (run R6, 30 checks, the partition's level and the record among them, 98 minutes).
- `make views`, `make views-check-selftest` and `make views-check` passed at both levels (run V12): every model arc within 1.30 ps of flat timing at every port, in both modes at SS, TT and FF, and each of the six bad inputs failed as it must.

The aims of this pass that release 1.2 misses stay listed with their best figures and what limits them (record
r18): the two-port share of 55% (59.96%, floor about 55.7%), top setup of +19.2 ps (+18.2 ps) and flat setup of
+21.0 ps (+0.8 ps).

## Release 1.1 and 1.0

Release 1.1 was commit `dfef583` (tag `v1.1`). From a clean checkout of it, `make signoff` gave SIGNOFF PASS for both
levels (P12, 28 checks, and T18, 29 checks) with every project check passing (K6, F5, I8, W5), `signoff run
--release` passed both levels (R3, R4), and the views passed their checks at the pins then checked (V7). Its figures:
partition setup +40.0 ps and hold +6.1 ps, top setup +19.2 ps and hold +9.0 ps, flat +21.0 and +6.1 ps, drop 0.287%
and 1.352% (summed 1.611% and 1.638% of 2.4%), idle 14.9% and two ports 58.8% of 65.8 mW. Release 1.0 was commit
`f293d03` (tag `v1.0`) with the layouts of P9 and T15.

## Status

Done in this pass (power recovery, releases 1.1 to 1.2):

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
- The integration manual gives the figures of release 1.2's views (V12).

Open:

- The two-port power keeps 0.04 points to its 60% budget (59.96%, W10), against 1.2 points in release 1.1, and the
  55% aim is missed: the floor with the present channel logic is about 55.7% (record r17). Two earlier layouts of
  this pass broke the budget (60.2% and 60.6%).
- Top setup at sign-off is 1.0 ps short of release 1.1's (+18.2 against +19.2 ps), and flat setup fell from +21.0 to
  +0.8 ps, at a partition output (`s3_axi_rdata[4]`) behind three hold cells. Run X3 (stronger slice gates) gave
  +6.3 ps flat but +4.9 ps at sign-off and was not taken (record r18).
- Sign-off times an output delay with a reference pin against that register's late arrival for setup, the
  optimistic side of the derate: at `s3_axi_rdata[4]` it reads +58.8 ps where the flow's timer reads -2.5 ps on the
  same netlist with the partition's model and flat timing +0.8 ps (record r18). signoff/pending lists it as a row
  whose reason starts with 'tool:', and flat timing stands in for the outputs' setup.
- The top's registers arrive at 454.9 ps at SS (own budget 435 ps), the partitions 19.3 ps after them (budget 15 ps),
  with 20 delay cells in front of the partitions, and hold cells are 10.0% of the top's placed cells.
- A partition with one clock gate per AXI skid entry (run X2) would halve its idle power, but was built by rewriting
  the netlist and waits for gates in the RTL; it would add about 0.3 points of two-port margin.
- The top's DRC draws on the new layout (T22's and six further seeds, run D4) reached 691 of its 1,330 windows; 639
  were never drawn (record r18, runs/drc/). The partition's 130 windows have all been drawn (run D5).
- Three mutants survive the locked bench in T22 (15, 96, 109), the first two without changing anything at the ports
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
  allows, and two of them survive T21's and T22's draws too: the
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
| `make power-reports POWER_RUN=NAME` | the reports of the three workloads in runs/power/, from the activity of `make power`, beside release 1.1's power by class |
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
