Hydrus-BSR test plan
====================

The top-level testbench ``hbsr_tb`` (``tb/hbsr_tb.sv``) drives the six AXI initiator ports and the APB port of
``hydrus_bsr`` and answers the four channel ports with channel controller models. A reference model
(``model/hbsr_ref_pkg.sv``) predicts every piece at the channel ports and every response at the initiator ports,
holds a replica of the exclusive monitor and keeps the memory image. It checks each transfer at the edge at which
it happens, so most cases below need no check of their own beyond the model. The same bench serves both levels: the
partition is tested where it stands, in all six copies.

A run is one line of ``tb/runs.txt``. It passes when it prints ``BENCH PASS``, with no ``$error``. Every run starts
with both resets at their minimum lengths, and a watchdog ends a run that stalls. The bench reads only the ports of
``hydrus_bsr``, so it runs unchanged on the RTL and on the netlists, and a check on a signal inside a partition is
not possible.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Plusargs
     - Content
   * - ``+test=workload +seed=1``
     - every port streams reads and writes over all four channels (full load for power), W rate over the channels
   * - ``+test=throughput +seed=1``
     - one port with four-beat bursts against a 96-cycle channel, then lone reads and single-beat bursts over four
       channels, then pieces held at all four channel ports
   * - ``+test=partial +seed=1``
     - ports 0 and 3 stream, four ports idle (partial load for power)
   * - ``+test=idle +seed=1``
     - every port idle after configuration (idle power), then the wake of each partition
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random bursts of every type and size on every port, random channel latency, order and back-pressure, 256-beat
       bursts; seed 2 adds exclusive pairs
   * - ``+test=errors +seed=3``
     - directed and random SLVERR and DECERR from the channels, bursts that cross 4 KB
   * - ``+test=exclusive +seed=4``
     - the cases of the interface document (Exclusive accesses), every monitor entry on every channel
   * - ``+test=resets +seed=5``
     - each reset alone and both together in mid-traffic, first accesses after each, a noc_clk reset around an
       error on its way to ERR_COUNT
   * - ``+test=granule +seed=6``
     - register map and PSLVERR cases, five granule changes under traffic, a sleeping port across changes
   * - ``+test=ordering +seed=7``
     - same-ID pairs that overlap, reads around another port's write, full trackers
   * - ``+test=handshake_resets +seed=8``
     - resets in each cycle of a CTRL transfer between pclk and noc_clk, then in each cycle of a status snapshot
       round, each after an aligning ``presetn``

Cases
-----

Checks are named by the bench task or the model function that reports them. The model's checks act in every run.

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Case
     - Runs
     - Check
   * - pieces of INCR, WRAP and FIXED bursts, 16-beat and 256 B ends, channel from the granule
     - all
     - ``m_ar``, ``m_aw`` (piece predicted), ``check_granule``
   * - R and B in acceptance order per port, R never interleaved, data in burst order
     - all
     - ``check_order``, ``s_r``, ``s_b``
   * - W accepted only for an accepted AW, in AW order
     - all
     - ``Initiator::step`` (W before its AW)
   * - a read beat that is next in order reaches the port within 6 cycles
     - throughput
     - ``s_r`` (arrival limit)
   * - register map, reserved offsets, RO writes, codes 5 to 7, CTRL write while BUSY
     - granule
     - ``test_granule``, ``set_granule``
   * - counters at most 64 pclk cycles old and never above the count, settled once traffic stops
     - workload, random, errors, granule, resets
     - ``check_counters``, ``check_counters_settled``
   * - granule change at a drain point, each burst under one granule
     - granule, random, idle
     - ``check_granule``, ``granule_settled``
   * - ordering: same ID and direction with overlapping bytes
     - ordering
     - ``check_hazard``, ``check_pair_memory``, ``same_id_rounds``
   * - ordering: same ID without overlap, different IDs, pieces of one burst, two ports on one address
     - random, ordering
     - ``check_order``, ``read_served``, ``write_committed``
   * - ordering: a burst that crosses 4 KB among others
     - errors, resets
     - ``check_order``, ``s_r``, ``s_b``
   * - channel SLVERR and DECERR per beat, worst BRESP of the pieces
     - errors
     - ``s_r``, ``s_b``, ``test_errors``
   * - 4 KB crossing: SLVERR beats with RDATA 0, one B after the W beats, counted once
     - errors, resets
     - ``s_r``, ``s_b``, ``check_counters_settled``
   * - exclusive: pass, fail, replaced and oldest reservations, contention, writes near an exclusive read
     - exclusive, random seed 2
     - monitor replica in ``resolve_pass``, atomicity in ``write_committed``, ``test_exclusive``
   * - full load, partial load and idle windows for power
     - workload, partial, idle
     - figures ``full_*``, ``partial_*``, ``idle_*``
   * - no SRAM enabled in an idle cycle
     - idle, partial
     - enable probe in ``hbsr_tb`` (negedge block)
   * - 1000 read and 1000 write beats per 1,000 cycles on one port, read pipeline within 24 cycles
     - throughput
     - figures ``read_beats_per_kcycle``, ``write_beats_per_kcycle``, ``read_pipeline_cycles``
   * - one piece per cycle from a port that sends to all four channels
     - throughput
     - ``piece_rate``
   * - wake of a sleeping partition adds one edge, in every partition
     - idle
     - ``check_wake``
   * - a rise of ``cfg_drain`` opens the gate of a sleeping partition
     - idle
     - ``check_drain_wake``
   * - a read held at the port through a drain is taken at the first edge after ``s_axi_arready`` rises and leaves as
       from a sleeping partition
     - idle
     - ``check_drain_end_wake``
   * - pieces waiting on all four channels for their credits leave in round-robin order after the channel last sent,
       on AR and AW
     - throughput, and idle of the partition bench ``hbsr_port_tb``
     - ``check_issue_order`` of each bench, at the channel ports in ``hbsr_tb``
   * - ready outputs low and valid outputs low while the noc_clk logic is in reset
     - resets, handshake_resets
     - ``check_reset_outputs``
   * - ``noc_rst_n`` alone in mid-traffic
     - resets
     - model ``noc_reset``, ``check_counters_settled``
   * - ``presetn`` alone in mid-traffic
     - resets
     - CTRL read after it, ``check_counters``
   * - AXI access in the first cycle after ``noc_rst_n``
     - resets, handshake_resets
     - ``first_access_after_reset``, ``settle_noc_reset``
   * - APB access in the first cycle after ``noc_rst_n``, without a wait state
     - resets, handshake_resets
     - ``first_apb_after_noc_reset``
   * - AXI and APB access in the first cycle after ``presetn``
     - resets, handshake_resets
     - ``apb_read_first`` (completes, CTRL live value), model on the reads
   * - both resets together, with ``noc_rst_n`` from 12 cycles before to 38 cycles after ``presetn``
     - resets, handshake_resets
     - CTRL 0 after, ``settle_noc_reset``, ``probe_granule``
   * - ``noc_rst_n`` starting in each noc_clk cycle of a CTRL transfer
     - handshake_resets
     - ``settle_noc_reset`` (CTRL and granule are the written value), ``probe_granule``
   * - ``presetn`` alone and both resets starting in each pclk cycle of a CTRL transfer
     - handshake_resets, resets
     - CTRL applied or dropped whole, or 0 after both, ``probe_granule``
   * - ``noc_rst_n`` in each cycle from the acceptance of a burst that crosses 4 KB to its response
     - resets
     - ``reset_after_error`` (ERR_COUNT settles at 0)
   * - ``noc_rst_n`` starting in each noc_clk cycle of a status snapshot round
     - handshake_resets
     - ``first_apb_after_noc_reset``, BUSY seen 1 and a CTRL write refused, ``check_counters_after_noc_reset``,
       ``settle_noc_reset``, ``check_counters`` 64 pclk cycles after the reset, ``probe_granule``
   * - ``presetn`` starting in each pclk cycle of a status snapshot round
     - handshake_resets
     - ``apb_read_first`` (CTRL live value), STATUS reserved bits, ``wait_not_busy``, ``check_counters`` with the age
       limit from the first read, model on the read in the first cycle
   * - resets from a random start state
     - all, gate level
     - the sign-off command runs each run on the netlists from three random starts and all ones

Every reset in the runs is at its minimum length (16 noc_clk cycles, 4 pclk cycles, Hydrus-BSR specification,
Resets), asserted and released between clock edges.

The bench cannot see a snapshot round, so the second part of the handshake_resets run places its resets by
construction. ``presetn`` restarts the status handshake from its reset state, and a round then takes a fixed number of
pclk cycles (6 in the RTL), so after each aligning ``presetn`` the rounds stand at the same pclk edges. Each reset
under test starts at an offset counted from a fixed pclk edge after the aligning one, at every noc_clk offset over 16
pclk cycles (170 offsets) or every pclk offset over 16 (17 offsets). The span holds more than two rounds, so every
cycle of a round is met even where a round's noc_clk cycles shift by one against pclk.

Monitor clock gate
------------------

The exclusive monitor's gate is invisible at the ports whenever it works, so a bench of its own
(``tests/excl_mon_gate/excl_mon_gate_tb.sv``, ``make excl-mon-gate``) drives a gated and an ungated copy of
``hbsr_excl_mon`` (``test_en`` held at 1) with the same random stimulus and compares every output in every cycle. The
stimulus obeys what the crossbar guarantees and nothing more: every grant waits at least one edge in a request
buffer, which raises ``aw_wait`` or ``lock_wait`` before it, a channel grants an exclusive access only in its slot,
and the granule changes only inside a drain with no grant. Hot 256 B blocks, directed sequences (an exclusive read,
a sleep, a drain that moves the block to another channel, a write over it, then the exclusive write) and random
resets make the rare cases frequent. Four seeds of 500,000 cycles each give about 78,000 exclusive grants and
20,000 writes over a reservation, with the gated copy clocked in about 75% of cycles. ``make excl-mon-gate-selftest``
shows that a write granted without its waiting flag, and a monitor without the drain term in its wake, both differ
from the ungated copy. Removing one stage flag at a time from the wake term (by hand, not in the targets) was not
caught for the flags of stages 2 and 3 and the result registers; those terms were not shown to be needed, and no
proof covers them.

Not covered
-----------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Reason
   * - root gate enable low in idle cycles, and its one-cycle pulse when ``cfg_drain`` falls
     - No port shows it. The first request after a drain is accepted at the edge that ends the pulse, so it gains
       nothing from it (``check_drain_end_wake``), and the idle run's power shows only the sum over its window.
   * - issue queue ``busy`` while a credit is out
     - No port shows it, because the write tracker stays busy until the piece's B, long after the credit returns.
   * - RTL from a random start state
     - No run sets the start state. The gate-level runs of the sign-off command cover it.
   * - the top's slice gates closed in idle cycles, and the wake cycles of the specification (Crossbar and monitor
       clock gates)
     - No port shows a closed gate. The idle run's power shows only the sum over its window, and a piece into a
       sleeping channel reaches its channel port one cycle later, which the idle run prints but does not check
       (AR acceptance to the channel port in 10 edges with the partition awake, 9 before the top's gates).
   * - scan shift and ``test_mode``
     - Outside this bench. The scan shift simulation covers the chains.
