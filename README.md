# Hydrus-BSR

Hydrus-BSR is the AXI4 burst splitter and reassembly unit in front of the four interleaved LPDDR5 channel
controllers of an ADAS domain controller. It terminates six AXI4 initiator ports (128-bit data, 40-bit address,
8-bit ID), cuts every burst at the interleave granule, sends the pieces to their channels and returns R and B to
each initiator in AXI order. It is built in ASAP7 at 1.06 GHz (943 ps) as six copies of the hardened port
partition `hbsr_port` (five 128x64 SRAMs each) around the top level `hydrus_bsr` (crossbar, exclusive monitor and
APB registers). The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`.

<img src="runs/hydrus_bsr_routed.png" width="360" alt="hydrus_bsr routed: six partitions around the spine">

## Status

The locked limits changed at RTL freeze: the drop is taken at full-load power and split 2.0% for the top and 0.4%
for the partition, and both outlines are goals. This pass put the bumps on one 50 um array with VDD and VSS
alternating and widened the top's M8 and M9 mesh to carry that, balanced the scan chains (31 chains, the top's scan
ports widened from 28 to 31 bits), ran coverage in the landing checks, added the reset tests of the requirements
and the test plan (doc/testplan.rst), and added the integration views
(`make views`, doc/views.rst), the integration manual (doc/integration.rst) and the workload power reports
(runs/power/). The partition's layout is unchanged from the first pass; the top was rebuilt from synthesis to GDS.
Record: runs/r08_bumps_scan_limits.rst.

The partition is signed off on the new limits: whole run P8 gives SIGNOFF PASS (28 checks passed). The top's whole run T14 on the
rebuilt layout ends in SIGNOFF FAIL: 25 checks passed, DRC among them, and four failed. The bench, coverage and
gate-level simulation failed on an unfinished bench test of the working tree, and the drop check stopped on the
first pass's power sources, which were still committed. Each of the four was run again on the landed files and
passes: B1 (bench and gate-level simulation), C8 (bench, coverage and mutants of the landed bench, in CI) and I4
(drop, 1.418% against 2.0%). The top is therefore not signed off by one whole run on the new limits.
Figures come from layouts built with the flow of commit `9e4958b` (P8, T14) and the project's own checks on them
(K2, F2, W2, I5, on commit `0d5afba` or later). CI run C8 of commit `ca40ef0` passed 15 steps, 0 failed, in 18
minutes. I4 is the ir check alone on the T14 layout with the committed power sources, and B1 is the bench and gate-level simulation of the landed bench on the T14 layout, from a clean clone.

Not closed in this pass, and open: the clock structure (insertion delay of about half the period), the hold
padding (17,386 hold cells at the top and 6,015 in each partition, counted by cause in record r08), the account of
the placed size by class, the four surviving mutants, the disagreement of the simulator and Verilator on the
partition bench, the design review of the new clock and power-grid sections, the checks that `make views-check`
fails, and the release.

RTL freeze was declared at commit `d88b72e`. Later RTL changes need a reason from a report, a review or a failing
test; the widened scan ports (commit `2c3d2f5`) are one, for scan balance. The outline is fixed (doc/spec.rst,
Floorplan): the partition die is 96.498 x 127.980 um (12,349.8 um2) and the top die 340.362 x 376.380 um
(128,105.4 um2).

| Target | Limit | Measured | Margin | Run, commit |
|---|---|---|---|---|
| Clock, partition (routed, setup at SS) | 943 ps | +37.7 ps, TNS 0; hold +6.9 ps at FF | 37.7 ps, 6.9 ps | P8, 9e4958b |
| Clock, top (routed, setup at SS) | 943 ps | +6.3 ps, TNS 0; hold +6.4 ps at FF; shift setup +589.9 ps | 6.3 ps, 6.4 ps | T14, 9e4958b |
| Flat timing, both levels | 943 ps | +4.6 ps setup at SS, +6.4 ps hold at FF | 4.6 ps, 6.4 ps | F2, 9e4958b |
| Read and write throughput, one port | 1000 beats per 1000 cycles | 1000 and 1000 | 0 | P8, T14 |
| W beats at the channel ports under full load | 2,000 per 1000 cycles (own bound) | 2,689 | 689 | P8, T14 |
| Partition cells (synthesis) | 23,000 estimate, size check 69,000 | 25,212 | | P8 |
| Top own cells (synthesis) | 16,000 estimate, size check 48,000 | 35,409 | | T14 |
| Partition die | at most 12,350 um2 | 12,349.8 um2 | 0.2 um2 | P8 |
| Top die | at most 128,106 um2 | 128,105.4 um2 | 0.6 um2 | T14 |
| Partition utilization | 56% | 55.8% placed, 62.6% routed | | K2 |
| Channels between partitions | at most 10 um | 9.774 um | 0.226 um | K2 |
| SLVT share | at most 32% of instances | 0% | 32 points | K2 |
| Scan chains, longest against the mean | at most +10% | +4.4% (2,227 against 2,133) | 5.6 points | K2 |
| Static drop, partition, full load | 0.4% | 0.287% | 0.113 points | P8 |
| Static drop, top, full load | 2.0% | 1.418% on VDD, 1.410% on VSS | 0.582 points | I4, 0d5afba |
| Static drop, both levels summed | 2.4% | 1.702% on VDD, 1.696% on VSS | 0.698 points | I5 |
| DRC, router violations | clean | 0 and 0 at both levels | | P8, T14 |
| Idle standard-cell power | 15% of full load | 13.1% (9.9 of 75.7 mW) | 1.9 points | W2 |
| Two-port standard-cell power | 60% of full load | 58.9% (44.6 of 75.7 mW) | 1.1 points | W2 |
| SRAM enables in idle cycles | none | none | | W2 |
| Coverage, partition run of the top bench | 90% lines and branches | 100% and 99.5% | 10 and 9.5 points | P8 |
| Mutants caught | 85% of all, 70% in control | 29 of 30 and 19 of 20 at each level | 11.7 and 25 points | P8, T14 |

The power reports of the three workloads are in runs/power/ (power_summary.rst), and the IR maps of both levels and
rails in runs/ir/.

Known weaknesses:

- P8's and T14's bench, coverage and mutant figures were measured on a bench that held unfinished tests and did not
  land; T14's bench and gate-level simulation failed on one of those tests (a drain check in the idle run). B1
  passed both on the landed bench and the T14 layout; the landing checks measure coverage and mutants of the
  landed bench.
- The sign-off command's power takes the SRAM Liberty's power, about 4 times the requirements' 1.5 mW a macro, so
  its drop figures are conservative.
- Two-port power is 1.1 points inside its budget, because the top's own cells hardly scale with load.
- The hold repair of the routing stage does not read the don't-use list and places the kit's HB delay cells (4,473
  at the top).
- `make views-check` fails on the top: `apb_pwdata[31:3]`, which nothing reads, have pin labels but no metal in the
  GDS (29 pins), and the top's timing model gives outputs launched inside the partitions 10 to 13 ps early at SS.
- Four mutants survive without changing anything at the top's ports under inputs that the specification allows
  (record r07): the reset of the register block's `err_q` (the partitions' error flags, from which it reloads,
  are 0 from the first reset edge), `last_drain` (power only), the credit term of the AW queue's busy flag (the
  write tracker keeps the partition busy until each B) and the direction of the AW queue's round robin (the
  specification gives only the rate). The bench reads only the top's ports, since sign-off's design check fails a
  bench that reaches inside the design, so the root gate's enable cannot be asserted on directly.
- No case of the reset tests fails. A reset lined up with a round of the status snapshot handshake is not tested
  (doc/testplan.rst).
- The simulator and Verilator part on the partition bench's stream run (seed 1); both pass every check.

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
