# Hydrus-BSR

Hydrus-BSR is the AXI4 burst splitter and reassembly unit in front of the four interleaved LPDDR5 channel
controllers of an ADAS domain controller. It terminates six AXI4 initiator ports (128-bit data, 40-bit address,
8-bit ID), cuts every burst at the interleave granule, sends the pieces to their channels and returns R and B to
each initiator in AXI order. It is built in ASAP7 at 1.06 GHz (943 ps) as six copies of the hardened port
partition `hbsr_port` (five 128x64 SRAMs each) around the top level `hydrus_bsr` (crossbar, exclusive monitor and
APB registers). The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`.

<img src="runs/hydrus_bsr_routed.png" width="360" alt="hydrus_bsr routed: six partitions around the spine">

## Status

The design is not signed off. The partition `hbsr_port` is: a whole sign-off run of its routed layout gives
SIGNOFF PASS (run P5). The top `hydrus_bsr` is routed to GDS from the same `make signoff` flow, but its last whole
sign-off run is older than its layout, and a later partial run still misses setup by 1.9 ps on two port paths. The
power budgets of the idle and two-port workloads are not measured yet. The RTL is not frozen and the outline is not
fixed. Figures come from the layouts built from commit `eb334b6`, except where a row names an older run in
`runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition (routed, SS, setup) | 943 ps | +48.5 ps slack, hold +5.9 ps at FF | P5 |
| Clock, top (routed, SS, setup) | 943 ps | -1.9 ps on 2 of 29,899 ends, hold met | T10 |
| Read throughput, one port | 1000 beats per 1000 cycles | 1000 | bench `throughput` |
| Write throughput, one port | 1000 beats per 1000 cycles | 1000 | bench `throughput` |
| Read beat latency, capture at the partition to RVALID | 6 cycles | 5 cycles | partition bench `latency` |
| W beats at the channel ports under full load | 2,000 per 1000 cycles (own bound) | 2,689 | bench `workload` |
| Partition cells (synthesis) | 23,000 estimate, size check 69,000 | 25,137 | S3 |
| Top own cells (synthesis) | 16,000 estimate, size check 48,000 | 35,641 | C2 |
| Partition utilization | 56% | 55.9% placed, 62.6% routed | P5 |
| Channels between partitions | at most 10 um | 9.774 um | C2 |
| SLVT share | at most 32% of instances | 0% | C2 |
| Static IR drop | 0.6% partition, 1.8% top | 0.24%, 0.58% | P5, T8 |
| DRC, router violations | clean | partition 0 and 0; top 2 and 0 (T8) | P5, T8 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 26 and 19, top 26 and 19 | C2 |
| Idle and two-port power | 15% and 60% of full load | not measured | |

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks (this is the test command): design, bench and mutants through the sign-off command, the flow through placement of both levels, equivalence of the partition netlists, the floorplan and scan checks, early sign-off of both levels |
| `make synth-port synth-top` | synthesis of each level |
| `make hbsr_port-place hydrus_bsr-place` | floorplan, power grid, scan and placement of each level |
| `make hbsr_port-final hydrus_bsr-final` | clock tree, repair, routing, fill, GDS and the routed views of each level |
| `make signoff` | both levels from synthesis to GDS, then the sign-off command at both levels and the project's own checks on the final layouts (outside CI) |
| `make checks checks-selftest` | the project's own checks, and the bad inputs that each must fail |
| `make model` | the protocol models (outside CI) |

Build products go to `build/`, which is best a link to a folder outside the checkout. The flow needs the
installed `signoff` command (the project's sign-off), the ASAP7 platform of OpenROAD-flow-scripts under
`FLOW_HOME`, OpenROAD, KLayout, Verilator and the four tools named in `tools/README.rst`, which also says which
tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the kit's SRAM and clock gate |
| `tb/`, `model/` | testbench and reference model |
| `formal/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and placement scripts by level |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, interface, design review |
| `runs/` | runs table, run records, layout pictures |
| `tools/` | everything that names a tool |
