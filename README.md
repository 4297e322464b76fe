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

Both levels are signed off: one `make signoff` on a clean checkout of commit `dfef583`, release 1.1, gave SIGNOFF
PASS for the partition (run P12, 28 checks) and the top (run T18, 29 checks), and every project check in the same
make passed (K6, F5, I8, W5). Its layouts equal those of P11 and T17 on commit `58581dd` (the same DEF files), and
every figure below repeated. The figures come from P12, T18 and their own checks unless another run is named.
Commits after `dfef583` change only documents, records, the DRC window tables and their generator.

| Target | Limit | Measured | Margin | Run, commit |
|---|---|---|---|---|
| Clock, partition (routed, setup at SS, hold at FF) | 943 ps | +40.0 ps, TNS 0; hold +6.1 ps | 40.0 ps, 6.1 ps | P12, dfef583 |
| Clock, top (routed, setup at SS, hold at FF) | 943 ps | +19.2 ps, TNS 0; hold +9.0 ps | 19.2 ps, 9.0 ps | T18, dfef583 |
| Flat timing, both levels | 943 ps | +21.0 ps setup at SS, +6.1 ps hold at FF | 21.0 ps, 6.1 ps | F5, dfef583 |
| Clock slew at the registers, typical corner | 60 ps | 43.9 ps partition, 51.3 ps top | 16.1 ps, 8.7 ps | P12, T18 |
| Top registers' mean clock latency at SS (own budget) | 435 ps | 386.6 ps (464.5 ps in F3, 521.8 ps before) | 48.4 ps | F5 |
| Partitions' registers against the top's mean at SS (own budget) | 15 ps | +6.5 ps (mean), 11 ps for the middle column | 8.5 ps | F5, T18 |
| Delay cells in front of the partitions' clock pins | none (the specification's clock structure) | 0 (8 in T15) | | K6, record r14 |
| Read and write throughput, one port | 1000 beats per 1000 cycles | 1000 and 1000 | 0 | P12, T18 |
| W beats at the channel ports under full load | 2,000 per 1000 cycles (own bound) | 2,689 | 689 | P12, T18 |
| Partition cells (synthesis) | 23,000 estimate, size check 69,000 | 25,246 | | P12 |
| Top own cells (synthesis) | 16,000 estimate (35,500 corrected, doc/spec.rst), size check 48,000 | 35,521 | 12,479 to the size check | T18 |
| Partition die | at most 12,350 um2 | 12,349.8 um2 | 0.2 um2 | P12 |
| Top die | at most 128,106 um2 | 128,105.4 um2 | 0.6 um2 | T18 |
| Partition utilization | 56% target, at least 54% | 58.5% of the core, cells and SRAMs of the final layout | 4.5 points over the floor | K6 |
| Channels between partitions | at most 10 um | 9.774 um | 0.226 um | K6 |
| SLVT share | at most 32% of instances | 0% | 32 points | K6 |
| Scan chains, longest against the mean | at most +10% | +4.4% (2,227 against 2,133) | 5.6 points | K6 |
| Static drop, partition, full load | 0.4% | 0.287% | 0.113 points | P12 |
| Static drop, top, full load | 2.0% | 1.327% on VDD, 1.352% on VSS | 0.648 points | T18, I8 |
| Static drop, both levels summed | 2.4% | 1.611% on VDD, 1.638% on VSS | 0.762 points | I8 |
| DRC, router violations | clean | 0 and 0 at both levels | | P12, T18 |
| DRC, sign-off deck, windows of 10 um checked | no marker beyond a stock block's | none; 126 of the partition's 130 windows (96.9%, 48 draws), 518 of the top's 1,330 (38.9%, 4 draws); each whole run draws 36 and 266 | 4 partition and 812 top windows never drawn | P12, T18, D1, D2, record r16 |
| Idle standard-cell power | 15% of full load | 14.9% (9.8 of 65.8 mW) | 0.1 points | W5 |
| Two-port standard-cell power | 60% of full load | 58.8% (38.7 of 65.8 mW) | 1.2 points | W5 |
| SRAM enables in idle cycles | none | none | | W5 |
| Coverage, lines and branches | 90% | 100% and 99.5% partition, 99.7% and 98.9% top | 10 and 8.9 points | P12, T18 |
| Mutants caught | 85% of all, 70% in control | partition 29 of 30 and 20 of 20 (28 and 20 by the top's bench alone, as at a release), top 29 of 30 and 19 of 20 | 11.7 and 25 points | P12, T18 |
| Hold cells (own aim) | under 5% of placed cells | 6.3% partition, 7.1% top (16.3% and 21.2% at first) | missed | K6, records r10, r14 |

The power reports of the three workloads are in runs/power/ (power_summary.rst), the drop maps of both levels and
rails in runs/ir/, the DRC window tables in runs/drc/, and the run records in runs/ (runs.rst has the table of
every run). CI runs C14 of commit `dfef583` and C15 of commit `dfaf721` passed 15 steps, 0 failed, from clean
checkouts with an empty HOME (C15 in 16 minutes).

## Release 1.1

Release 1.1 is commit `dfef583` (tag `v1.1`). From a clean checkout of it, with the locked limits beside it:

- `make signoff` gave SIGNOFF PASS for both levels (P12, 28 checks, and T18, 29 checks) and every project check
  passed (K6, F5, I8, W5), in 126 minutes. The figures it recorded equal those that runs/signoff.csv already held
  from P11 and T17, so the checkout stayed clean.
- `signoff run --release` gave SIGNOFF PASS for the partition (run R3, 29 checks, the record of P12's figures among
  them, 21 minutes) and the top (run R4, 30 checks, the partition's level and the record among them, 80 minutes).
- `make views`, `make views-check-selftest` and `make views-check` passed at both levels (run V7): every timing model
  arc within 1.02 ps of flat timing, and each of the five bad inputs failed as it must.

The layouts are those of P11 and T17 (the same DEF files). Since release 1.0 the views carry the sign-off
parasitics and their models are written and checked flat (record r15), the top's bench resets each cycle of a
status snapshot round and checks the partitions' issue order, and further DRC draws reached 126 of the partition's
130 windows and 518 of the top's 1,330 (record r16).

Release 1.0 was commit `f293d03` (tag `v1.0`) with the layouts of P9 and T15, whose release runs R1 and R2 passed
from a clean checkout of it. Its views had not passed their model check.

## Status

Closed in this pass:

- The top's timing model agrees with flat timing. Its check had timed the model into 5 fF at every output against
  the constraints' 10 fF at the initiator ports, which made the partitions' outputs look 13 to 39 ps early. The
  views now carry the sign-off run's parasitics, every model is written with the level flat, and the check holds
  both modes at pins of every partition column to flat timing within 2 ps: 1.02 ps at most (record r15,
  doc/views.rst).
- Each reset at its minimum length starts in each cycle of a status snapshot round, by construction after an
  aligning `presetn`, and the status registers are checked after each (handshake_resets run, doc/testplan.rst).
- Mutant 102 (the AW queue's round robin reversed) is caught by the top's bench (throughput run), so the partition's
  control draw is 20 of 20 by the bench that counts at a release.
- The interface document states how `s_axi_awready` and `s_axi_arready` follow `cfg_drain` (Granule change).
- The sign-off DRC ran with further seeds: 126 of the partition's 130 windows and 518 of the top's 1,330 have been
  through the deck with no marker beyond a stock block's, and the tables in runs/drc/ list each draw (record r16).
- Earlier passes closed the clock trunk (record r14), the hold padding by cause (record r10), the bump array
  (records r08, r12), scan balance (record r08), coverage in the landing checks, the placed size by class
  (doc/spec.rst, Cell count), the simulator disagreement (record r11) and the integration views.

Open:

- DRC: 4 of the partition's windows (95, 104, 119, 129) and 812 of the top's have never been drawn. The draws favour
  windows with many shapes, and the partition's four lie over the SRAMs or in the empty north-east corner, about one
  chance in thirty a draw; a top draw takes over an hour (record r16).
- Hold cells stay above the 5% aim (6.3% and 7.1%). Records r10 and r14 give the paths that keep them there and the
  attempts that did not lower them further.
- The partition's own tree is still 231.6 ps deep at SS, so the top's registers sit at about 40% of the period,
  and two delay cells in front of the top's register tree make up the rest (record r14).
- Three mutants survive without changing anything at the ports (below).
- Idle power keeps 0.1 points to its 15% budget (W5).

RTL freeze was declared at commit `d88b72e`. Later RTL changes need a reason from a report, a review or a failing
test; the widened scan ports (commit `2c3d2f5`) are one, for scan balance. No RTL changed in this pass, and no
layout. The outline is fixed (doc/spec.rst, Floorplan): the partition die is 96.498 x 127.980 um (12,349.8 um2) and
the top die 340.362 x 376.380 um (128,105.4 um2).

Known weaknesses:

- The sign-off command's power takes the SRAM Liberty's power, about 4 times the requirements' 1.5 mW a macro, so
  its drop figures are conservative estimates, and figures that rest on the SRAM's typical-only model are
  estimates.
- Idle power is 0.1 points and two-port power 1.2 points inside their budgets, because the top's own cells and
  clock trees hardly scale with load.
- Three mutants survive without changing anything at the ports under inputs that the specification allows: the
  reset of the register block's `err_q` (the partitions' error flags are 0 by the second of the 16 reset cycles),
  `last_drain` (the read that waits through a drain is taken at the edge that ends the drain's one-cycle wake, as
  `check_drain_end_wake` shows, so only clock power changes) and the credit term of the AW queue's busy flag (the
  write tracker stays busy while the credit is out). The bench reads only the ports, since sign-off's design check
  fails a bench that reaches inside the design, so the root gate's enable cannot be asserted on.
- No case of the reset tests fails. The snapshot sweep places its resets by aligning the handshake with a `presetn`
  first, so each reset under test follows a fresh round rather than one in steady state, and in RTL simulation a
  crossing hazard (such as a reset of the snapshot hold register) does not show at the ports. The counter check
  applies its "never above the true count" rule from 2 pclk cycles after a `noc_rst_n`, where the interface
  document allows the count from before the reset for 64 pclk cycles, so a read there could fail against a correct
  design. The runs pass as they stand.
- The timing models are checked at 25 of the partition's pins and 35 of the top's, not at TT, and the model writer
  leaves out the constraints' exceptions with `-to` (record r15).
- The partition's scan order by leaf and the placement's first stitch share a few lines of the same shape
  (`flow/common/scan_leaf_order.tcl`, `flow/common/scan_stitch.tcl`).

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
| `make power-reports POWER_RUN=NAME` | the reports of the three workloads in runs/power/, from the activity of `make power` |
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
