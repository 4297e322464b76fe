# Hydrus-BSR

Hydrus-BSR is the AXI4 burst splitter and reassembly unit in front of the four interleaved LPDDR5 channel
controllers of an ADAS domain controller. It terminates six AXI4 initiator ports (128-bit data, 40-bit address,
8-bit ID), cuts every burst at the interleave granule, sends the pieces to their channels and returns R and B to
each initiator in AXI order. It is built in ASAP7 at 1.06 GHz (943 ps) as six copies of the hardened port
partition `hbsr_port` (five 128x64 SRAMs each) around the top level `hydrus_bsr` (crossbar, exclusive monitor and
APB registers). The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`.

<img src="runs/hydrus_bsr_routed.png" width="360" alt="hydrus_bsr routed: six partitions around the spine">

## Status

Both levels are signed off: whole runs of the sign-off command on the routed layouts give SIGNOFF PASS for the
partition `hbsr_port` (runs P6 and P7, 27 checks) and for the top `hydrus_bsr` (runs T12 and T13, 29 checks, with
the partition's run as its level below). The project's own checks pass on the same layouts: scan shift of all 28 chains, the
four-state reset simulation, Vt mix, partition utilization and channels, flat timing across both levels, the
workload power budgets and the summed IR drop. Figures come from the layouts built from the frozen RTL (commit
`d88b72e`) and outline (commit `99eed03`) with the flow of commit `f866d7c`, signed off by `make signoff` on
commit `9421eff` (runs P7, T13 and K1, which repeat every figure of P6, T12, F1, W1 and I1); `runs/runs.rst` lists
every run and `runs/r07_first_full_pass.rst` records this one.

RTL freeze was declared at commit `d88b72e`. Later RTL changes need a reason from a report, a review or a failing
test. The outline is fixed (doc/spec.rst, Floorplan): the partition die is 96.498 x 127.980 um (12,349.8 um2) and
the top die 340.362 x 376.380 um (128,105.4 um2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition (routed, setup at SS) | 943 ps | +37.7 ps, TNS 0; hold +6.9 ps at FF | P6 |
| Clock, top (routed, setup at SS) | 943 ps | +18.3 ps, TNS 0; hold +8.9 ps at FF | T12 |
| Flat timing, both levels | 943 ps | +13.6 ps setup at SS, +6.9 ps hold at FF | F1 |
| Read throughput, one port | 1000 beats per 1000 cycles | 1000 | P6, T12 |
| Write throughput, one port | 1000 beats per 1000 cycles | 1000 | P6, T12 |
| Read beat latency, capture at the partition to RVALID | 6 cycles | 5 cycles | partition bench `latency` |
| W beats at the channel ports under full load | 2,000 per 1000 cycles (own bound) | 2,689 | P6, T12 |
| Partition cells (synthesis) | 23,000 estimate, size check 69,000 | 25,212 | P6 |
| Top own cells (synthesis) | 16,000 estimate, size check 48,000 | 35,292 | T12 |
| Partition utilization | 56% | 55.8% placed, 62.6% routed | P6 |
| Channels between partitions | at most 10 um | 9.774 um | T12 |
| SLVT share | at most 32% of instances | 0% | T12 |
| Static IR drop | 0.6% partition, 1.8% top, 2.4% summed | 0.224%, 1.758%, 1.98% | P6, T12, I1 |
| DRC, router violations | clean | 0 and 0 at both levels | P6, T12 |
| Idle standard-cell power | 15% of full load | 13.2% (9.9 of 75.4 mW) | W1 |
| Two-port standard-cell power | 60% of full load | 58.8% (44.3 of 75.4 mW) | W1 |
| SRAM enables in idle cycles | none | none | W1, bench `idle` |
| Coverage, top bench | 90% lines and branches | 99.7% and 98.9% | T12 |
| Mutants caught | 85% of all, 70% in control | 29 of 30 and 19 of 20 at each level | M1 |

Open items and known weaknesses:

- The sign-off command's power takes the SRAM Liberty's power (about 4.6 mW a macro over the workload run) where the
  requirements take 1.5 mW at full rate, and averages over the whole workload run rather than its full-load window.
  The drop figures are therefore conservative; the project's power check uses 1.5 mW.
- The two-port power is 1.2 points inside its budget, because the top's own cells hardly scale with load.
- Hold repair adds about 18,000 buffers at the top and 6,000 in each partition, since the inputs' minimum delay is 0
  at the mean tree arrival.
- Four surviving mutants change nothing at the ports (record r07): the credit term of the AW queue's busy flag
  and the direction of its round robin in the partition, the reset of the register block's error flag register
  and the wake after a drain at the top. The bench changes made after P6 and T12 (the wake check in every
  partition) are covered by the whole runs P7 and T13.
- The simulator and Verilator part on the partition bench's stream run (seed 1, cycle 590); both pass every check.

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
| `doc/` | specification, interface, design review |
| `runs/` | runs table, run records, layout pictures |
| `tools/` | everything that names a tool |
