Design review
=============

The architecture was reviewed against the requirements before design work, by working concrete cases through it. Rows R1 to R11 come from the first review and S1 to S4 from a second one. Each row gives the case that fails, its severity, the fix that was made in the architecture or the reason for none, and the test or run that covers it. Bench runs are named as in the testbench, ``make model`` runs the protocol models, and flow checks are named by their make targets.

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
