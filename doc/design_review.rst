Design review
=============

The architecture was reviewed against the requirements before design work, by working concrete cases through it. Rows R1 to R11 come from the first review and S1 to S4 from a second one. Rows C1, C2, C3 and C5 are the findings of the review of the first signed-off layouts, V1 to V12 come from a third review, of the clock trees and the power grid that answer them, held before the layouts were rebuilt, V13 to V20 from a review of the top's clock trunk before its whole runs, and V21 to V25 from the work on release 1.1 (the views, the resets of the status snapshot, the issue order at the top's bench and the DRC windows), and G1 to G9 from a review of the crossbar and monitor clock gates, held on the changed plan before their RTL was written. Each row gives the case that fails, its severity, the fix that was made in the architecture or the reason for none, and the test or run that covers it. Bench runs are named as in the testbench, ``make model`` runs the protocol models, and flow checks are named by their make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 30 21

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A legal 4 KB read (16 B beats, 256 beats, 4 KB aligned) needed 256 reassembly slots before acceptance, so it was never accepted. A 256-beat burst of 1 B beats was a single piece of 256 beats, the write buffer filled before its AW could be issued, and W stalled for good.
     - high
     - A piece ends at its 16th beat or at a 256 B boundary. Slots and tracker entries are taken per piece in split order, and a burst takes only an order-queue entry when accepted.
     - random run (256-beat full-width, 1 B and 2 B 256-beat, 64-beat 4 B bursts, reads and writes), ``make model`` (burst longer than the ring)
   * - R2
     - One 16-beat piece of a 64-beat read was answered DECERR. The SRAMs hold only data and the tracker entry was freed before the beat left, so the initiator saw OKAY. The exclusive flag was lost the same way.
     - high
     - Two-bit response flops beside the slot-valid flops, and the exclusive flag in the order-queue entry.
     - errors run (SLVERR and DECERR on single beats and on whole pieces, reads and writes, B keeps the worst)
   * - R3
     - After any reset the root gate's enable was 0, so the gated logic saw no edge during reset and kept its power-up state. The ``cfg_`` registers were gated, so ready never rose and nothing could wake the gate.
     - high
     - Enable held at 1 in reset and two cycles after, enable register reset to 1, ``cfg_`` registers on the free-running clock with a change waking the gate, minimum reset length covering it all.
     - resets run (an access in the first cycle after each reset), every bench run from all-ones and random register starts (the simulator's start-state option, run by hand), ``xcheck-port`` and ``xcheck-top`` (four-state, no control output unknown after reset), granule run (change while the port sleeps), ``eq-port`` and ``eq-port-placed`` (the synthesized and the placed partition netlists, with their clock gates and scan flops, equal the RTL)
   * - R4
     - With a 1 KB granule, ``presetn`` alone restored the default granule and sent it, so address 0xC00 moved from channel 3 to channel 0 while a write to it was in flight.
     - high
     - ``presetn`` alone keeps the live configuration and reloads the pclk copy from it. A granule change is applied only at a drain point.
     - resets run (each reset alone in mid-traffic, both together), granule run (change under traffic)
   * - R5
     - Port 0 ID 5 reserved A and then B. The stale entry for A let a later exclusive write to A pass. An exclusive read and an overlapping write granted in one cycle could leave the reservation set.
     - medium
     - An exclusive read overwrites the entry of its {port, ID}. An exclusive read and an overlapping write are never granted in one cycle, because both lie on one channel and the channel holds writes while an exclusive read waits.
     - exclusive run (one ID twice, all 16 reservations and a 17th, exclusive read and write of one address at the channel together)
   * - R6
     - A write to X was granted, then an exclusive read of X. The controller served the read first and returned the old X, the reservation survived the write, a later exclusive write passed and one update was lost.
     - high
     - An exclusive read is granted only when its channel has no write outstanding, and no new write is granted while it waits.
     - ``make model`` (channel that reorders reads and writes), exclusive run (channel model serves the read first)
   * - R7
     - Two ports contended for X. Each failed exclusive write, sent with strobes low, cleared the other's reservation, and with fixed latencies neither ever passed.
     - medium
     - A failed exclusive write clears only its own entry and is not treated as a write.
     - ``make model`` (progress with two contending ports), exclusive run (two ports contend, each passes)
   * - R8
     - The pipeline allowance of 32 cycles at 32 entries left out that a slot outlives its tracker entry, and a depth of 24 or 25 chosen for cell count gave 940 to 980 beats per 1,000 cycles.
     - medium
     - Slots taken at split and freed when read into the output stage, a pipeline budget of 24 cycles beside the 96-cycle channel, and ``TRACKER_DEPTH`` never below the depth that covers the round trip.
     - throughput run (read and write beats per kcycle, read pipeline cycles)
   * - R9
     - Dropping ``m<c>_axi_rready`` for the channel that lost arbitration in the same cycle made a path from input port to output port with 943 - 375 - 375 - 30 = 163 ps, against about 175 ps of logic and buffers.
     - high
     - R and B are captured in two-entry skid registers that drive ready from their own state. No path at either level runs from an input port to an output port.
     - sign-off timing in ``func`` at SS with the port budgets (no path from an input port to an output port at either level)
   * - R10
     - A die 272 um wide with the partitions at the east edge left 70 um of east edge for about 1,800 channel pins (25.7 per um), and its height of 322 um exceeded the 320 um stated.
     - medium
     - A full-height east column of top rows holds the channel slices and pins. The column's width and the spine's height were set from the first placement and global route of the top, and the outline is fixed at RTL freeze.
     - ``floorplan-check`` and ``floorplan-check-selftest`` (partition outline, macros, pin edges), ``hydrus_bsr-place`` (global route overflow and pin density of the placed top)
   * - R11
     - The cell settings of 46,000 and 32,000, with sign-off's allowance of 1.5 times the setting, bound each level only at three times its estimate.
     - medium
     - No change. The setting is a ceiling of twice each estimate, because synthesis settings alone move the count by half, and the count is reported against the estimates at every synthesis. At first synthesis the top is above its setting and within the allowance.
     - cell count tables of the specification, runs table
   * - S1
     - Port 0 wrote 1 and then 2 to X with one AWID. The pieces took different tracker indices and so different channel IDs, the controller performed the second first, and memory ended with 1. Two same-ID reads of X could likewise return the new data and then the old.
     - high
     - A piece waits while an older outstanding piece of the same direction and AXI ID overlaps its bytes (same-ID hold).
     - ordering run (channel model that performs different IDs out of order, same-ID overlapping reads and writes), ``make model`` (same-ID hold)
   * - S2
     - X held 5. Port 0's exclusive write of 6 passed, and port 1's plain write of 100 was granted in the next cycle. The controller performed 100 first, so memory ended with 6 while port 0 received EXOKAY.
     - high
     - After an exclusive write is granted, no other write is granted on its channel until it has failed or its B has arrived.
     - exclusive run (channel model that reorders writes), ``make model`` (channel that reorders writes)
   * - S3
     - All six ports' request buses turned from the spine into the 20 um east column toward the channel slices, about 2,000 wires in each half against 1,283 vertical tracks on M3, M5 and M7.
     - high
     - The request picks and arbiters are placed at the spine's east end, so only the 448 wires of each merged channel turn into the column.
     - ``hydrus_bsr-place`` (global route overflow at the east end of the spine and in the east column)
   * - S4
     - W credit was given to a port only at the head of the W order FIFO, so every change of port idled the channel for at least 8 cycles. With six ports writing four-beat pieces the four channels carried about 1.3 W beats per cycle, full load did not stream writes, and the reference of the power budgets shrank.
     - medium
     - The W pull protocol. The spine pulls beats ahead of the FIFO head at a fixed latency into a W buffer of 7 slots per channel.
     - workload run (W beats per cycle at the channel ports), partial and idle runs against it, throughput run (write beats per kcycle)
   * - C1
     - The top's registers sat at 486 to 509 ps at SS and delay cells pushed each partition's registers out to the same mean, so about half of the period was clock tree, and every 100 ps of tree that two registers did not share cost about 10 ps of setup and hold margin.
     - high
     - Clock trees: a budget from the derates, the partition's root gate at its registers' mean location, leaves of 32 sinks within 40 um at a 65 ps aim, SRAM clocks under the root buffer, and at most 15 ps between the levels' means. An east clock pin was measured and not taken.
     - record r09, runs L1 to L6 (clock latency and skew before and after at SS and FF), P9 and T15 (sign-off's clock check), F3 (flat clock arrival of both levels)
   * - C2
     - About 18,000 hold buffers at the top and 6,000 in each partition, with hold repair allowed to add 40%.
     - high
     - The trees of C1, scan chains ordered by clock leaf after the tree, SRAM clocks ahead of their registers, a 12 ps minimum input delay on the spine inputs from the top's registers, and the kit's HB delay cells for hold at every stage.
     - record r10, ``cell-classes-port`` and ``cell-classes-top`` (hold cells by the pins that they end on), K3
   * - C3
     - Each supply's bumps stood on their own 50 um grid with the other net offset by (25, 25) um, which doubled the bumps of a 50 um array.
     - high
     - One 50 um checkerboard array, centred on the die after V9, with the M8 and M9 mesh widened to 2.0 um straps every 5 um.
     - records r08 and r09, runs I2 to I4 and I6 (drop of both levels and rails at full-load power), T15 (sign-off's drop check)
   * - C5
     - The partition chains held about 2,227 flops and the top's three ``noc_clk`` chains about 4,200, so the tester shifted 1.8 times longer than balanced chains need.
     - medium
     - Six top ``noc_clk`` chains with the top's scan ports widened to 31 bits, and the longest ``noc_clk`` chain held within 10% of the mean.
     - record r08, ``scan-shift-top`` (31 chains, ``--balance 0.10``), K2 and K3
   * - V1
     - A path from a partition's ``spn_ar`` register to the request buffer at the spine's east end parts near the top's root, 0.1 x 500 = 50 ps of derate at SS, which no port budget showed.
     - high
     - A row for paths between the levels in the budget of Clock trees, taken from the 150 ps that the spine's port budget keeps beyond its wire, and measured by flat timing.
     - F3 (flat setup and hold across the boundary, register to register, at SS and FF)
   * - V2
     - The 20 ps minimum input delay on ``spn_*`` assumed the top's launching register at most 7 ps ahead of the partition's mean, while the budget allowed 15 ps, and the delay cells could only add delay, so a partition that came out late was not caught.
     - high
     - The minimum input delay is 12 ps (27.6 ps clock to output at FF less 15 ps), and the flow stops when a partition's registers end more than 15 ps from the top's mean, early or late.
     - T15 (the top's tree stage), F3
   * - V3
     - The registers' mean location of the partition falls on the SRAM column, so legalizing put the root gate and its enable register 23 um apart on opposite sides of it, and the 300 ps budget left out the pin's wire and the gate.
     - high
     - Both cells move side by side to the nearer side of the macros before the tree is built, and the budget row counts the wire and the gate.
     - P9 (placement of both cells, gating and setup slack of the enable path)
   * - V4
     - The free-running tree and the gated tree were not said to be balanced, the spread row counted the early enable register and the SRAMs, the reading of sign-off's 5% or 30 ps rule was not stated, and a change of ``cfg_`` might put the early enable register on a port path.
     - medium
     - Both trees are one tree that the tree builder balances, the spread row leaves out the enable register and the SRAMs and keeps 30 ps, and the enable register reads only registered ``cfg_`` values.
     - P9 (sign-off's clock check of registers on port paths)
   * - V5
     - The list of ungated registers left out the reset synchronizer, which must keep sampling ``noc_rst_n`` while the gate is closed.
     - medium
     - The reset synchronizer and the ``sts_*`` registers are named as free-running. They already were in the RTL.
     - resets run (each reset while the partitions sleep)
   * - V6
     - The table asked 25 to 45 ps of SRAM lead, the flow aimed at 45 ps and reached 29 to 38 ps, and the hold of the SRAM pins at FF was not derived.
     - medium
     - The lead is aimed at 45 ps and bounded by the first level under the root buffer, and the hold is derived in the budget. The count of hold cells that end on SRAM pins is measured.
     - ``cell-classes-port`` (hold cells on SRAM pins), K3
   * - V7
     - The 65 ps aim at SS against the 60 ps limit at TT rested on an underived slew ratio, and the clock gates' and the SRAM buffers' nets were not covered.
     - medium
     - The ratio is given in the budget, and sign-off measures every clock pin at TT.
     - P9 and T15 (sign-off's clock slew at TT)
   * - V8
     - Chains ordered by leaf still cross about 340 groups each, and a shift out of the early enable register needs about 200 ps of hold.
     - medium
     - The crossings and the enable register's padding are stated, and their hold cells are counted.
     - ``cell-classes-port`` (hold cells on SI pins), ``scan-shift-port``
   * - V9
     - The array from (25, 25) um left the north 43 um without bumps, so a cell there was up to 91 um from a VSS bump.
     - medium
     - The array is centred on the die, 7 by 8 bumps, at most 66 um from any point to a bump of each supply.
     - I6 and T15 (drop of both rails at full-load power)
   * - V10
     - The pads were not drawn, and three straps of the other supply pass under every pad, and the two levels' drop checks left the M6 between two M7 crossings out.
     - medium
     - The pads land by vias only on their own supply's M9 straps, which the integration manual states, and the uncounted M6 is named.
     - doc/integration.rst (Supplies and bumps)
   * - V11
     - The partition's ``s_axi_*`` budget gave 30 ps to the top's port buffer and wire where 34 ps were measured, so 470 + 34 + 413 + 30 = 947 ps.
     - low
     - The partition's ``s_axi_*`` delays are 505 ps, which leaves 408 ps inside.
     - P9 and T15 (port paths), F3
   * - V12
     - The top's tree script said that the partitions' registers come some 60 ps ahead of the top's mean, against 20 to 50 ps in the specification.
     - low
     - Both say 20 to 40 ps, as measured, and the flow stops beyond 15 ps after the delay cells.
     - T15 (the top's tree stage)
   * - V13
     - The top's trunk sized each column's buffer by latency alone and chose a BUFx8 for the middle column, whose pins the placement's estimate put at 84.8 ps of slew against the 65 ps aim.
     - medium
     - Sizes are tried only within the slew aim, so every column takes a BUFx24, and the middle column's partitions come about 11 ps ahead of the top's mean.
     - T17 (clocks), record r14
   * - V14
     - The flow's old rule put a BUFx4 in front of a partition whenever it was 10 ps short, which with the middle column 13 ps short left u_port1 22 ps late and stopped the flow.
     - medium
     - A delay cell goes in front of a partition only where it brings its registers nearer to the top's mean.
     - T17 (the top's tree stage), record r14
   * - V15
     - The trunk took every load of the clock port as the register tree's root and balanced only the first, moved them all beside the middle buffer, and stopped without a clear message if there was none.
     - low
     - The trunk stops unless the port drives exactly one load, the tree builder's root buffer.
     - T17 (the top's tree stage)
   * - V16
     - Partitions were grouped into columns by their pins' x rounded to 20 um, which a shifted or mirrored partition would break, and a partition without a clock pin was left out silently.
     - low
     - Columns come from the floorplan's north and south rows, and each partition must have been taken off the clock net before the tree was built.
     - T17 (the top's tree stage)
   * - V17
     - The delay cell in front of the register tree's root was found as the root net's driver, which could be the middle buffer, and would then be resized or removed.
     - low
     - A cell that is not one of the root's delay cells stops the flow.
     - T17 (the top's tree stage)
   * - V18
     - The tree builder's options for slew and skew aims and for cells of the upper levels are the router's own, and stood in the layout scripts.
     - low
     - They are given through a hook in tools/, as are the clock arrival commands.
     - tools/README.rst
   * - V19
     - The specification's figures for the trunk's stages were the placement's estimates, the clocks' parting point was given as 120 ps after the pin, and the text said delay cells stop while the top's registers come ahead, which is the reverse of the flow.
     - low
     - The figures are the routed ones and the text follows the flow.
     - doc/spec.rst (Clock trees), F4
   * - V20
     - A clock gate of the top stood at 61 ps of slew at TT by the review's own extraction, against sign-off's 60 ps.
     - medium
     - Sign-off's clock check measured it within the limit on the same tree (T16, T17), and an aim of 58 ps cost 384 tree cells and 2,200 hold cells, so the aim stays at 65 ps.
     - T16 and T17 (clocks)
   * - V21
     - The top's timing model gave the outputs launched inside the partitions 13 to 39 ps early against its check. The check had timed the model into 5 fF at every output against the constraints' 10 fF at the initiator ports. Held to flat timing with the sign-off parasitics, the model was still up to 4.9 ps early at FF, because the views came from the flow's own extraction and read the partition through its model.
     - high
     - The check takes each output's load from the reference run. The views carry the sign-off run's parasitics, and every model is written and checked with the level flat, in both modes and at pins of every partition column.
     - V6 and V7 (``views-check``), record r15
   * - V22
     - No run started a reset in each cycle of a status snapshot round, which the requirements ask for every transfer between the clocks, because the bench cannot see a round.
     - medium
     - An aligning ``presetn`` restarts the handshake, so the rounds fall on the same pclk edges. The handshake_resets run then starts ``noc_rst_n`` in each noc_clk cycle and ``presetn`` in each pclk cycle over 16 pclk cycles and checks the status registers after each.
     - handshake_resets run in P12 and T18 (bench, gate level, mutants), doc/testplan.rst
   * - V23
     - Mutant 102 (the AW queue's round robin reversed) was caught only by the partition's own bench, which does not count at a release.
     - medium
     - The throughput run holds AW and AR ready low at all four channel ports, releases them together and checks the issue order at the channel ports.
     - throughput run in P12 (mutants)
   * - V24
     - The top bench's drain checks relied on ``s_axi_arready`` following the ``cfg_drain`` input register, which no document stated.
     - low
     - The interface document states it (Granule change).
     - idle and granule runs
   * - V25
     - The sign-off DRC ran on 36 of the partition's 130 windows and 266 of the top's 1,330, and the README gave the router's count alone.
     - medium
     - Further draws with other seeds until every window of the partition was drawn, and of the top as far as time allowed, with a table of the windows that each draw checked.
     - D1 and D2, record r16, runs/drc/
   * - G1
     - The monitor's wake left out the new-grant flags, so an exclusive read granted at edge g was taken into the first stage at g + 1 but its reservation was set one edge late, after a plain write granted at g + 2 had been compared with the entry's old content, and the read's reservation survived the write.
     - high
     - The wake term holds every exclusive grant's new-grant flag and every flag one stage ahead of a monitor register. The rule is stated in the specification (Crossbar and monitor clock gates).
     - ``excl-mon-gate`` (the gated monitor against an ungated copy, cycle by cycle, four seeds of 500,000 cycles), exclusive run
   * - G2
     - The port slice woke on the head of a skid, but the port arbiters grant the candidate, which is the tail while the head commits, so a port's data registers could miss the beat that followed another port's beat in the same skid.
     - high
     - The port slice wakes on any skid's candidate naming the port. The port arbiters stay on the free-running clock, so a commit at edge n implies the wake after edge n - 1 and the data registers are clocked at n + 1.
     - random, partial and throughput runs (RTL and gate level)
   * - G3
     - A granule change while the monitor slept with valid reservations left each reservation's channel stale, and the first write after the drain could be compared against the old channel.
     - high
     - ``cfg_drain`` is part of the monitor's wake term, so the monitor is clocked through every drain.
     - ``excl-mon-gate`` (drains with granule changes, and its selftest with the drain term removed), granule run
   * - G4
     - Wake terms were given as unregistered logic (the pull request's compares), the placement of eleven gates and their enables was not stated, and the wake paths lose the insertion delay below the gates.
     - medium
     - Every term is an OR of registers or of a compare of a register with a constant. A read count with a registered zero flag was added. The flow places each gate and its enable register at the mean of its registers and clocks the enable beside the gate, and the wake paths are timed at SS with propagated clocks.
     - T21 (slack at both corners, clocks); T19 failed the clock check at the monitor's enable register, which the flow then gave a buffer of its own (specification, Clock trees)
   * - G5
     - The read count was not specified, and a last beat of an ID that was never sent could lower it to zero with reads outstanding.
     - medium
     - An 8-bit count (at most 6 x 32 reads), lowered only by a last beat whose ID names a port and only above zero.
     - random and errors runs
   * - G6
     - ``cfg_valid`` reaches the skids' registered ``in_ready`` while their gate may be closed, against the plan's statement that every input of a gated register arrives while it is open.
     - low
     - The exception is stated, with the reason it is harmless (the ready stays low until the channel's first request). The interface document states that ``rready`` and ``bready`` stay low until then.
     - resets and handshake_resets runs
   * - G7
     - Gated spine registers sample reset one edge after the free-running ones, which the reset length's derivation did not count.
     - low
     - The Reset section counts 5 cycles for the spine as for a partition, within the 16-cycle minimum.
     - resets and handshake_resets runs
   * - G8
     - In a sleeping channel the exclusive read's waiting flag would be set one edge later, so a write captured an edge after the read could be granted ahead of it.
     - medium
     - The waiting flag stays on the free-running clock beside the request buffers, so writes are held from the same edge as without gates.
     - exclusive run
   * - G9
     - A port slice that held the W pull arbiter woke only when its piece reached the head of the W order FIFO, which cost a bubble at each change of port.
     - low
     - The pull, R and B arbiters stay on the free-running clock. Only the data registers toward each partition are gated.
     - throughput run (1000 write beats per 1000 cycles)
