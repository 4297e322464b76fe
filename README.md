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

Both levels are signed off: one `make signoff` on a clean checkout of commit `e857747` gave SIGNOFF PASS for the
partition (run P9, 28 checks) and the top (run T15, 29 checks), and every project check in the same make passed
(K3, F3, I6, W3). The figures below come from those runs unless another is named.

| Target | Limit | Measured | Margin | Run, commit |
|---|---|---|---|---|
| Clock, partition (routed, setup at SS, hold at FF) | 943 ps | +40.0 ps, TNS 0; hold +6.1 ps | 40.0 ps, 6.1 ps | P9, e857747 |
| Clock, top (routed, setup at SS, hold at FF) | 943 ps | +22.4 ps, TNS 0; hold +9.7 ps; shift setup +576.4 ps | 22.4 ps, 9.7 ps | T15, e857747 |
| Flat timing, both levels | 943 ps | +19.9 ps setup at SS, +6.1 ps hold at FF | 19.9 ps, 6.1 ps | F3, e857747 |
| Clock slew at the registers, typical corner | 60 ps | 43.9 ps partition, 48.1 ps top | 16.1 ps, 11.9 ps | P9, T15 |
| Top registers' mean clock latency at SS (own budget) | 500 ps | 464.5 ps (521.8 ps before) | 35.5 ps | F3 |
| Partitions' registers against the top's mean at SS (own budget) | 15 ps | +8.8 ps | 6.2 ps | F3 |
| Read and write throughput, one port | 1000 beats per 1000 cycles | 1000 and 1000 | 0 | P9, T15 |
| W beats at the channel ports under full load | 2,000 per 1000 cycles (own bound) | 2,689 | 689 | P9, T15 |
| Partition cells (synthesis) | 23,000 estimate, size check 69,000 | 25,246 | | P9 |
| Top own cells (synthesis) | 16,000 estimate (35,500 corrected, doc/spec.rst), size check 48,000 | 35,521 | 12,479 to the size check | T15 |
| Partition die | at most 12,350 um2 | 12,349.8 um2 | 0.2 um2 | P9 |
| Top die | at most 128,106 um2 | 128,105.4 um2 | 0.6 um2 | T15 |
| Partition utilization | 56% target, at least 54% | 58.5% of the core, cells and SRAMs of the final layout | 4.5 points over the floor | K3 |
| Channels between partitions | at most 10 um | 9.774 um | 0.226 um | K3 |
| SLVT share | at most 32% of instances | 0% | 32 points | K3 |
| Scan chains, longest against the mean | at most +10% | +4.4% (2,227 against 2,133) | 5.6 points | K3 |
| Static drop, partition, full load | 0.4% | 0.287% | 0.113 points | P9 |
| Static drop, top, full load | 2.0% | 1.327% on VDD, 1.352% on VSS | 0.648 points | T15, I6 |
| Static drop, both levels summed | 2.4% | 1.612% on VDD, 1.639% on VSS | 0.761 points | I6 |
| DRC, router violations | clean | 0 and 0 at both levels | | P9, T15 |
| Idle standard-cell power | 15% of full load | 14.1% (9.4 of 66.5 mW) | 0.9 points | W3 |
| Two-port standard-cell power | 60% of full load | 58.9% (39.2 of 66.5 mW) | 1.1 points | W3 |
| SRAM enables in idle cycles | none | none | | W3 |
| Coverage, lines and branches | 90% | 100% and 99.5% partition, 99.7% and 98.9% top | 10 and 8.9 points | P9, T15 |
| Mutants caught | 85% of all, 70% in control | 29 of 30 and 19 of 20 at each level | 11.7 and 25 points | P9, T15 |
| Hold cells (own aim) | under 5% of placed cells | 6.3% partition, 7.6% top (16.3% and 21.2% before) | missed | K3, record r10 |

The power reports of the three workloads are in runs/power/ (power_summary.rst), the drop maps of both levels and
rails in runs/ir/, and the run records in runs/ (runs.rst has the table of every run). CI runs C9 of commit
`e857747` and C11 of commit `9666eae` passed 15 steps, 0 failed, from clean checkouts with an empty HOME (C11 in
18 minutes); later commits change only documents and records.

## Release 1.0

Release 1.0 is commit `f293d03`, which adds to `e857747` only the figures that P9 and T15 wrote to
runs/signoff.csv, the reports and the records. Its layouts are those of P9 and T15 (the flow repeats them exactly).
From a clean checkout of it, with the locked limits beside it, `signoff run --release` passed for both
levels: the partition in run R1 (SIGNOFF PASS, 29 checks, the record of P9's figures among them) and the top in run
R2 (SIGNOFF PASS, 30 checks, the partition's level and the record among them). R1 started while that checkout stood
at `96b7167`, which differs from `f293d03` only in the top's rows of runs/signoff.csv and the records. On the same checkout every project
check passed (run K4: scan shift through all 35 chains, four-state reset, Vt mix, partitions and channels, cell
classes, flat timing, drop sum and workload power). The tag `v1.0` marks the release commit, and later changes
start from it.

## Status

Closed in this pass:

- Clock structure: the partition's root gate stands at its registers' mean location, leaves take 32 sinks within
  40 um, the SRAMs are clocked 28 to 36 ps ahead at FF, and the levels' means are held within 15 ps. The top's
  registers came from 522 ps to 465 ps at SS, and the partitions' clock delay cells from 18 to 8 (record r09).
- Hold padding: hold cells fell from 53,476 to 17,516 over the design, by the trees, scan chains stitched again
  by clock leaf, the SRAM clocks, a 12 ps minimum input delay at the spine and the kit's delay cells (record r10).
- Bump array: one 50 um checkerboard array, now centred on the die, 28 bumps of each supply (records r08, r12).
- Scan balance: 31 chains, the longest 4.4% over the mean (record r08).
- Coverage in the landing checks, the placed size by class (doc/spec.rst, Cell count), the simulator
  disagreement (a bench evaluation-order race, record r11), and the review of the new Clocking, Floorplan and Power
  grid sections (doc/design_review.rst, rows C1 to C5 and V1 to V12).
- The integration views and their checks (run V3), with metal now drawn under the pins of unread inputs.

Open:

- Hold cells stay above the 5% aim (6.3% and 7.6%). Record r10 gives the paths that keep them there and the
  three attempts that did not lower them further.
- The partition's own tree is still about 232 ps deep at SS and the top's trunk about 240 ps, so the top's
  registers sit near half the period, and each partition still takes one or two clock delay cells. A hand-built
  trunk on the upper layers is the next step (record r09).
- The top's timing model gives outputs launched inside the partitions 10 to 13 ps early at SS, and `make
  views-check` fails on that (doc/views.rst); the cause is not found.
- Four mutants survive without changing anything at the ports (below).

RTL freeze was declared at commit `d88b72e`. Later RTL changes need a reason from a report, a review or a failing
test; the widened scan ports (commit `2c3d2f5`) are one, for scan balance. No RTL changed in this pass. The outline
is fixed (doc/spec.rst, Floorplan): the partition die is 96.498 x 127.980 um (12,349.8 um2) and the top die
340.362 x 376.380 um (128,105.4 um2).

Known weaknesses:

- The sign-off command's power takes the SRAM Liberty's power, about 4 times the requirements' 1.5 mW a macro, so
  its drop figures are conservative estimates, and figures that rest on the SRAM's typical-only model are
  estimates.
- Idle power is 0.9 points and two-port power 1.1 points inside their budgets, because the top's own cells hardly
  scale with load.
- The repair on the top's global routes adds about 10,300 buffers on nets into and over the partitions, counted
  but not reduced (record r10).
- Four mutants survive without changing anything at the ports under inputs that the specification allows (record
  r07): the reset of the register block's `err_q`, `last_drain` (power only), the credit term of the AW queue's
  busy flag and the direction of the AW queue's round robin. The bench reads only the ports, since sign-off's
  design check fails a bench that reaches inside the design, so the root gate's enable cannot be asserted on.
- No case of the reset tests fails. A reset lined up with a round of the status snapshot handshake is not tested
  (doc/testplan.rst).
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
| `make views views-check views-check-selftest` | the integration views of both levels from the final layouts (doc/views.rst), their checks, and the bad inputs that each check must fail |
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
