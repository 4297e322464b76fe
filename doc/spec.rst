Hydrus-BSR specification
========================

Hydrus-BSR is the AXI4 burst splitter and reassembly unit of the memory interconnect of an ADAS domain controller. It stands in front of the four interleaved LPDDR5 channel controllers and terminates six AXI4 initiator ports (CPU cluster, GPU, two vision accelerators, ISP and safety island). Every burst is cut into pieces that each lie in one interleave granule, every piece is sent to the channel that owns its address, and the responses are put back in AXI order before they return to the initiator. The design is built in ASAP7 and runs at 1.06 GHz (943 ps). Its ports and registers, and the outcome wherever requests meet, are given in the Hydrus-BSR interface document.


Design
------

Levels
~~~~~~

The design has two levels. The port partition ``hbsr_port`` is hardened once and placed six times. The top level ``hydrus_bsr`` holds the six copies, the spine between their two rows and the channel ports. Cell counts are given under Cell count.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Level
     - Module
     - Contents
   * - partition
     - ``hbsr_port``
     - AXI port registers, read and write splitters, per-channel issue queues, read and write trackers, read reassembly buffer, write buffer, B merge, root clock gate, 5 SRAMs
   * - top
     - ``hydrus_bsr``
     - ``hbsr_xbar``, ``hbsr_excl_mon``, ``hbsr_regs``, reset synchronizers, port buffers

The copies are ``u_port0`` (CPU cluster), ``u_port1`` (GPU), ``u_port2`` (vision accelerator 0), ``u_port3`` (vision accelerator 1), ``u_port4`` (ISP) and ``u_port5`` (safety island). They are identical. The spine prepends the port number to the channel-side ID, so no copy needs a strap.

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - ``hbsr_axi_in``
     - Skid registers on AW, W and AR, and the ``cfg_`` input registers, all on the free-running clock. Drives the ready outputs of the AXI port, and counts the accepted AW bursts whose W beats are still due.
   * - ``hbsr_rd_split``, ``hbsr_wr_split``
     - Cut bursts into pieces (see Split rules), allocate tracker entries and buffer slots, and answer 4 KB crossings.
   * - ``hbsr_issue_q``
     - One AR queue and one AW queue per channel, each sending a piece only with the credit of its channel.
   * - ``hbsr_rd_track``
     - ``TRACKER_DEPTH`` read entries. The index is the channel-side ARID. An entry holds the piece's AXI ID, block and byte range for the same-ID hold, and a slot pointer that starts at the piece's base slot and advances by one per beat.
   * - ``hbsr_rd_reasm``
     - Reassembly ring of 128 beats in two SRAMs, 128 slot-valid flops and 128 two-bit response flops, the read order queue of accepted bursts (AXI ID, length, exclusive and error flags) and the R output stage.
   * - ``hbsr_wr_buf``
     - Write buffer ring of 128 beats in three SRAMs, with the per-channel W order queues (four pieces each) that set the order in which the spine pulls beats.
   * - ``hbsr_wr_track``, ``hbsr_b_merge``
     - ``TRACKER_DEPTH`` write entries, and the write order queue. B merge combines the responses of a burst's pieces and returns B in acceptance order.
   * - ``hbsr_clk_ctrl``
     - Root clock gate of the partition and its enable register.

Every unit has a ``*_busy`` output that is the OR of the unit's own registers and never a function of its inputs. It is 1 whenever one of those registers would change at the next edge without new input. A unit may build it from its registers directly or as a register loaded with the OR of their next values, which gives the same signal. A flag that lagged by a cycle would let the gate skip an edge while an output handshake is pending, and the beat would be sent twice. The clock enable is built from these outputs (see Clocking).

Data flow
~~~~~~~~~

Reads. An AR burst takes an entry of the read order queue when the splitter takes it from the port's skid register. The read splitter then cuts it into pieces one at a time, in acceptance order. A piece waits for a free read tracker entry and for one reassembly slot per beat, taken in split order from the ring, and then enters the AR queue of its channel. It is sent to the spine when that channel has an AR credit. Its beats return on ``spn_r`` with the tracker index, and each is written to the slot that the entry's pointer names. The output stage reads the ring head whenever it has room, in the order of the read order queue, so R bursts leave in acceptance order and are never interleaved. A 256-beat burst streams through the ring in 16 pieces.

Writes. An AW burst takes an entry of the write order queue when the splitter takes it from the port's skid register, and the port takes W beats only for bursts whose AW it has accepted. The write splitter cuts the burst as for reads. A piece is allocated a write tracker entry and one write buffer slot per beat, taken in order from the ring, and its W beats are written to those slots as they arrive. Once its last beat is written, the piece is pushed to the AW queue of its channel, and the W order queue of that channel is pushed in the same cycle. A channel that has granted a piece therefore never waits for the initiator. The spine pulls the granted beats at most one per cycle per port. The B of each piece returns on ``spn_b``, and B merge answers the burst once its W beats are complete and every piece has answered.

Spine
~~~~~

The crossbar ``hbsr_xbar`` has a port slice beside each partition, the request logic at the east end of the spine and a channel slice for each channel in the east column. Every port's AR, AW and W buses run east to the east end, where the request buffers (one entry per port, channel and direction), the per-channel round-robin arbiters for AR and AW, the 6:1 request picks, the W order FIFOs, the W pull matching and the channel W buffers are placed. Only the merged channel buses continue into the east column (see Floorplan). Each channel slice holds the channel port's output registers and a two-entry skid register on R and on B that drives ``m<c>_axi_rready`` and ``m<c>_axi_bready`` from its own state. The head of each skid is also the registered channel bus that runs west along the spine, with a registered port select. An arbiter behind the skids gives each port at most one R and one B beat per cycle. A beat whose ID names no port is dropped, so that it cannot block the channel.

``hbsr_regs`` sits at the west end of the spine in the pclk domain, beside the APB pins. No path at either level runs combinationally from an input port to an output port.

Exclusive monitor
~~~~~~~~~~~~~~~~~

The exclusive monitor ``hbsr_excl_mon`` sits beside the arbiters, because it acts at AR and AW grants. It holds 16 reservations of {port, AXI ID, address, size}, where the size is log2 of the burst's bytes. A write is compared only with the reservations of its own channel, because one 256 B block maps to one channel, and each reservation keeps its channel under the current granule. Overlap is by address range, whatever the strobes.

A channel may grant an exclusive access only in its own slot of a 3-bit cycle counter (channel c in slot 2c). The monitor therefore takes at most one exclusive access every other cycle, and a channel one every eight cycles. The work of a grant at edge g runs in three stages.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Stage
     - Registered at
     - Work
   * - 1
     - g + 1
     - per reservation, compare of the 256 B block with the write piece of its channel, and the ID match of the exclusive access
   * - 2
     - g + 2
     - byte overlap, pass of an exclusive write, the entry that an exclusive read sets, and the ``spn_x`` result, which the partition samples at g + 3
   * - 3
     - g + 3
     - clears of the overlapped entries and of the exclusive write's own entry, and the rank update

Clears that are still in stage 3 are left out of the pass check. On the entry that an exclusive read sets, the set overrides a clear, because that clear was computed against the entry's old content. The channel rules of the interface document (Exclusive accesses) hold writes while an exclusive read waits, and after an exclusive write until it fails or its B arrives. Besides the wait for the channel's writes, an exclusive read takes one more cycle for the channel's waiting flag and up to 7 for its slot. The W beats of an exclusive write are pulled only once its result is known, so its first pull is registered 4 cycles after its grant instead of 1, and a failed write goes out with every strobe low.


Partition pipeline
------------------

Split rules
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Burst
     - Pieces
   * - INCR
     - A piece ends at its 16th beat or at a 256 B boundary, whichever comes first. The first piece starts at the burst's address and later ones at the aligned address that follows.
   * - WRAP
     - Cut at the wrap point into at most two pieces, each sent as INCR. The first runs from the start address to the top of the wrap container and the second from the bottom of the container to the beat before the start. A burst that starts at the bottom of its container is one piece.
   * - FIXED
     - Sent whole as one FIXED piece.
   * - exclusive
     - Never split. AXI4 limits an exclusive access to 128 B aligned to its size, so it always lies in one piece.
   * - crossing 4 KB
     - Not sent. It is answered with SLVERR in its place in the response order.

Bursts are split whatever AxCACHE, so a Non-modifiable burst is cut and a WRAP burst sent as INCR pieces, which AXI4 does not allow for Non-modifiable transactions. A piece counts beats and not bytes, so narrow bursts obey the 16-beat end as well. A WRAP container is at most 256 B and aligned, and a FIXED burst is at most 16 beats, so both already obey the INCR rule. The granule is never under 256 B and every granule boundary is also a 256 B boundary. The granule therefore never moves the end of a piece and only selects the piece's channel, which is address bits [g+1:g] with g = 8 + granule code.

The 16-beat end is needed because the response path from the spine has no back-pressure. Every beat in flight must own a reserved slot, and a piece must fit the 128-beat ring.

Same-ID hold
~~~~~~~~~~~~

A piece is held back, and the splitter with it, while an older outstanding piece of the same direction and the same AXI ID overlaps its bytes. A read piece is outstanding until its last beat is written to the ring, and a write piece until its B has arrived. Every piece lies in one 256 B block, so the check compares the block address and the byte range within the block. The block address is compared as ``addr[19:8]``, because a false match only delays a piece. Without the hold, two pieces of one AXI ID get different tracker indices and so different channel-side IDs, and the channel controller may then perform them in either order.

Read beat latency
~~~~~~~~~~~~~~~~~

The latency of a read beat that is next in order and meets no contention is counted from the clock edge that captures it at the ``spn_r`` inputs.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Step
     - Limiting path in the cycle before
   * - 0
     - capture in the free-running input register
     - spine wire (see Port budgets)
   * - 1
     - slot pointer of the entry registered, data registered
     - 32:1 mux of the slot pointers
   * - 2
     - SRAM write, slot valid set
     - register to SRAM pins, SRAM setup
   * - 3
     - SRAM samples the read of the ring head
     - head valid flag (kept a cycle ahead in a register), SRAM setup
   * - 4
     - SRAM read data registered in the output stage, slot freed, ``s_axi_rvalid`` asserted
     - SRAM clock to read data
   * - 5
     - the initiator samples ``s_axi_rvalid``
     - output stage to the north edge

A slot is read no earlier than the edge after it was written, so the SRAM is never read at the address written in the same cycle. In the read path's unit testbench every one of 79,466 checked beats took exactly 5 cycles.

Slot and tracker lifetimes
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Resource
     - Entries
     - Taken
     - Freed
   * - read order queue
     - ``RD_ORDER_DEPTH``
     - AR burst taken from the skid register
     - burst moved to the output stage
   * - read tracker entry
     - ``TRACKER_DEPTH``
     - piece allocated
     - last beat of the piece written to the ring
   * - reassembly slot
     - 128
     - piece allocated, one per beat
     - beat read into the output stage
   * - write order queue
     - ``WR_ORDER_DEPTH``
     - AW burst taken from the skid register
     - B taken into the response register
   * - write buffer slot
     - 128
     - piece allocated, one per beat
     - beat read out for a pull
   * - write tracker entry
     - ``TRACKER_DEPTH``
     - piece allocated
     - B of the piece arrived
   * - AR or AW credit
     - ``REQ_CREDITS`` per channel
     - piece sent to the spine
     - piece granted at the channel

A slot lives about one cycle longer than the tracker entry of its piece. Write buffer slots are read out of ring order, because each channel pulls in its own order, and the ring head passes up to two freed slots per cycle.


Memories
--------

Each partition has five 128x64 1R1W SRAMs, 30 in all. Each is the kit macro ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on one long edge on M4) behind the wrapper ``hbsr_sram_128x64``, with the write mask tied to all ones. The address is the slot number.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - SRAM
     - Unit
     - Contents of bits 63:0
   * - 0
     - ``hbsr_wr_buf``
     - W data [63:0]
   * - 1
     - ``hbsr_wr_buf``
     - W data [127:64]
   * - 2
     - ``hbsr_wr_buf``
     - strobes [15:0], piece end, channel [1:0], tracker index [4:0], 24 bits used
   * - 3
     - ``hbsr_rd_reasm``
     - R data [63:0]
   * - 4
     - ``hbsr_rd_reasm``
     - R data [127:64]

Read data is valid after the edge that samples the read enable and is held until the next read. An SRAM is never read and written at the same address in one cycle, and its enables are low in every cycle without an access. The read responses stay in flops beside the ring because a piece's tracker entry is freed before its beats leave. The macro has an abstract view with one timing corner (218 ps clock to read data, 50 ps setup), so every SRAM timing figure here is an estimate.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Clock
     - Period
     - Domain
   * - ``noc_clk``
     - 943 ps
     - partitions, crossbar, monitor, noc side of ``hbsr_regs``
   * - ``pclk``
     - a period from 10 ns, the signed-off period, to 14 ns, asynchronous to ``noc_clk``
     - APB side of ``hbsr_regs``
   * - shift
     - 10 ns on both clock ports
     - scan shift

``noc_clk`` enters at the west edge at the spine. The top's register tree drives the spine and the east column, and a trunk of its own drives the clock pin of each partition, which sits at the middle of its inner edge.

Clock trees
~~~~~~~~~~~

Every register of a level is clocked through one tree built from that level's clock pin. The trees are sized against the derates. Sign-off times clock paths with 5% early and late derates, so a path whose launching and capturing clocks part L ps before the registers loses 0.1 L of setup margin and of hold margin. Inside a partition the 943 ps period keeps about 30 ps for that after the 30 ps uncertainty and the slowest paths, and hold has 8 ps of uncertainty and a 6 ps repair margin. Latencies are the mean of early and late arrival at SS unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Quantity
     - Budget
     - Reason
   * - partition tree, clock pin to registers
     - at most 300 ps
     - the pin's wire to the root gate at the registers' mean location and the gate (about 90 ps), then about four levels of 40 to 50 ps at SS; 0.1 x 300 = 30 ps of derate on paths that part at the root
   * - spread of a partition's registers
     - at most 30 ps
     - sign-off keeps registers on port paths within 5% of the period or 30 ps of the mean, and the tighter reading, 30 ps, is kept. The enable register and the SRAMs, which are clocked early on purpose, are not counted.
   * - trunk, clock pin to the partitions' pins
     - at most 200 ps
     - three buffers over about 310 um of wire (Clock trees, At the top). After routing, at SS: 31 ps to the middle buffer, 72 ps across it and its 106 um branches, and 53 to 73 ps from a column's buffer to its pins, 155 ps to the middle column's pins and 175 ps to the outer ones.
   * - top registers, mean
     - at most 435 ps
     - the latest partition pin plus the partition's own tree (231.3 ps at SS in the views of release 1.3), which the top's registers are balanced to
   * - paths between the levels
     - at most 30 ps of derate at SS
     - their clocks part at the middle buffer's output, about 100 ps after the pin and at most 300 ps before the registers, and 0.1 x 300 = 30 ps. These come out of the 150 ps that the spine's 450 ps port budget keeps beyond its wire (Port budgets), and flat timing of both levels measures them.
   * - partitions' registers against the top's mean
     - within 15 ps at SS
     - the flow stops if a partition ends further off. The partition's minimum input delay of 12 ps on ``spn_*`` and ``cfg_*`` follows from it: 29 ps clock to output at FF, 27.6 ps with the derate, less 15 ps.
   * - SRAM clock ahead of the registers of the nearest leaf, at FF
     - aimed at 45 ps, at least 25 ps
     - the SRAM's inputs need 50 ps of hold and 8 ps of uncertainty. A register gives 27.6 ps of clock to output, and the wire and logic before the pin the rest, so that no hold cell should end on an SRAM pin.
   * - clock slew at the registers
     - 65 ps aim at SS
     - sign-off allows 60 ps at TT. The kit's buffers switch about 1.3 times faster at TT than at SS, so 65 ps at SS is about 50 ps at TT. The clock gates inserted by synthesis drive about seven registers each, and each SRAM's clock buffer drives two clock pins, and these nets are held to the same aim by the tree builder.

In the partition the root clock gate and its enable register stand side by side at the mean location of the partition's registers. That location (about 47, 63 um) falls on the SRAM column, so both cells move to the nearer side of it (the west side, about 36 um from the west edge) before the tree is built. The free-running registers (the AXI input skid registers, the ``spn_r``, ``spn_b``, ``spn_x`` and ``cfg_`` input registers, the status registers and the reset synchronizer) are sinks of the same tree, and the tree builder balances the branches behind the gate against them. A leaf drives up to 32 registers or clock gates within 40 um. Leaves of 7 sinks at a 50 ps aim, as first built, gave 1,290 leaves in 7 levels. Synthesis adds about 1,230 clock gates of about seven registers each, which drive their registers directly.

The SRAMs' clock pins stay off the tree while it is built, since the tree builder would give them a tree of their own, clocked far from their registers. Each SRAM then gets one buffer beside its clock pins. The buffer first hangs from the net above the nearest register leaf, and climbs the tree one level at a time until its clock comes at least 45 ps ahead of that leaf's registers at FF, but never above the first level under the root buffer. The SRAMs reach that level at 28 to 36 ps ahead.

At the top, the partitions' clock pins are kept off the net while the tree builder builds the register tree, since with them on it the builder took the six pins on a tree of its own from the middle of the die (220 to 245 ps to the pins) and balanced them to their latest register rather than their mean, which left one or two delay cells in front of each pin. The partitions then hang on a trunk of three levels: a BUFx16f beside the clock port, a BUFx24 at the middle of the three partition columns (156.6, 188.3 um), and in each column a buffer midway between its north and south partition, 45 um from each pin. Each column's buffer takes the size that brings its partitions nearest to the latest column, among those that keep the placement's estimate of the slew at their pins within the 65 ps aim. Only BUFx24 does, so the middle column, whose buffer sits beside the middle buffer while the outer ones have 106 um of wire, comes about 17 ps ahead of the outer ones. The register tree's root buffer moves beside the middle buffer and hangs on it, which brought the registers 66 ps earlier than at the place that the builder had chosen for a source at the port. Delay cells go in front of the root while one, in the size among BUFx2 to BUFx6f that brings the top's registers nearest to the partitions' mean, brings them nearer. Without the top's clock gates that took a BUFx4 and a BUFx6f; with them the top's registers come after the partitions and none is taken. A delay cell goes in front of a partition only where it would bring its registers nearer to their aim, and the flow stops if a partition ends more than 15 ps from the top's mean. The tree's upper levels take BUFx16f and BUFx24, which gave a register tree of 7 levels and 308 to 326 ps against 9 levels and 415 to 431 ps with BUFx4 to BUFx12 (the builder's estimates). The top's leaves take the same 32 sinks within 40 um and 65 ps aim, and the tree keeps its own skew within 30 ps, which gave fewer hold cells than no limit. An aim of 58 ps took 876 tree cells instead of 492 and 6,555 hold cells instead of 4,341. In flat timing of the final layouts (run F4) the top's registers arrive at a mean of 386.6 ps at SS and 245.8 ps at FF, and the partitions' registers at 393.1 and 249.0 ps. A clock pin on the east edge at the spine, beside the channel slices, was tried with the earlier tree: the top's registers came at a mean of 500 ps against 471 ps from the west edge, because the farthest partitions' pins set the top's latency, so the pin stays at the west end with the APB and test pins.

The top's eleven slice gates (Crossbar and monitor clock gates) are sinks of its register tree. Before the tree is built, each gate and its enable register are placed side by side at the mean location of the registers behind the gate, found through the clock gates that synthesis added, and after the tree is built the enable register is moved onto the net that clocks its gate. The tree builder builds a tree behind each gate and balances the gated branches against the free-running sinks, so a gate hangs at a leaf of the free-running tree and its registers are reached through three or four more levels. The top's registers then arrived at a mean of 443.0 ps by the tree stage's estimate at SS, against 404.5 ps without the gates. The free-running request buffers are balanced to the gated registers rather than left early, because the paths from the buffers into the gated output registers and back into the buffers' pops carry the grant. Placing the gates beside the register tree's root instead of at their registers gave 453.6 ps, and hanging them two levels higher above a tree built without them left the gated registers 110 to 220 ps after the free-running ones. The builder drives each gated tree from a BUFx24 right behind the gate, and the weak ICGx1 takes 55 ps into it at SS but 24 ps at FF. At FF the top's registers therefore come about 40 ps further ahead of the partitions than at SS, and hold repair pads the partitions' AXI inputs with delay cells that cost them setup at SS: the worst setup slack at sign-off is +11.6 ps on those inputs, against +19.2 ps before the gates. A BUFx4 behind each gate brought the corners together again (+28.8 ps setup, +9.6 ps hold) but cost the top about 1 mW at load in deeper trees, which took the two-port power over its 60% budget, so it is not used. The builder also hung the gates together on one net of its upper levels, whose wire reached the monitor's gate 80 um from its driver, and sign-off measured 66 ps of slew at TT at the monitor's enable register. A gate more than 60 um from its driver therefore gets a BUFx4 of its own beside it, on the same net, for itself and its enable register. Taking that buffer from the net above instead loaded the upper net with the far wire and brought every register 25 ps later. No delay cell goes in front of the register tree's root. Each partition takes one or two delay cells, each in the size among BUFx2 to BUFx6f that brings its registers nearest to the top's mean (within 2 ps at the tree stage, where BUFx4 alone left the middle column 11 ps early). An aim 10 ps after the mean helped some partitions' inputs at SS and cost others their hold padding, so the aim stays at the mean.

After the tree is built, each scan chain is stitched again in the same order, with the flops of one clock leaf kept together, and the synchronizers' first stages first as before. A chain still moves from one leaf to another about 340 to 390 times, and the hold of each such shift is repaired like any other path. The enable register, which is clocked about 200 ps ahead of the leaves, needs several delay cells between its QN and the next SI. Hold repair may use the kit's HB delay cells, whose pins sit on the same tracks as the buffers' and which the router reached without violations at both levels.

Root clock gate
~~~~~~~~~~~~~~~

Each partition has one clock gate (``hbsr_clk_gate``, an integrated clock gate cell) at the root of its tree (Clock trees). It gates every register of the partition except the AXI input skid registers, the ``spn_r``, ``spn_b``, ``spn_x`` and ``cfg_`` input registers, the ``sts_*`` output registers, the reset synchronizer and the enable register. The enable register takes the OR of every unit's ``*_busy`` output, the valid of each AXI skid register and a change of any ``cfg_`` input register, so no path from a port reaches it. Outstanding credits and the valid of each ``spn_`` input register are held in the busy outputs. The register resets to 1 and is held at 1 while the synchronized reset is asserted and for two cycles after, so the gated logic is clocked through its synchronous reset. The gate's test enable is ``scan_en``.

The gate samples its enable at the root of the partition tree, while the registers that feed the enable are clocked at the leaves, later by the insertion delay of the tree. The edge at the gate therefore comes early against the data, and an enable that still settles in logic when that edge arrives would clip or drop a clock pulse. To avoid this, the enable is taken from a register that is clocked from the root net beside the gate, so its clock is as early as the gate's and the path from the register to the gate is a short wire. Only the path into the enable register loses the insertion delay, and that path is a shallow OR of registered flags. It is timed with propagated clocks at the slow corner like any other path, with no exception.

The input registers stay on the free-running clock so that no request is lost on wake. AXI requests would wait at the port, but ``spn_r``, ``spn_b`` and ``spn_x`` have no back-pressure, and a change of ``cfg_`` must wake the gate. The ``spn_*_credit`` inputs have no register of their own and go straight into the issue queues' credit counters, which are gated. A credit returns only while its piece is outstanding, and the counter that is not yet home holds the queue's busy output, so the gate is open whenever a credit can arrive. A request captured at edge n sets the enable register at edge n + 1, and the gated logic takes it at edge n + 2. A skid register hands on its entry only at an edge that reaches the gated logic. Responses and credits arrive only while a piece is outstanding, which holds the enable at 1, so they never wait for a wake.

Synthesis adds clock gates on register enables elsewhere, with ``scan_en`` on their test enable.

Crossbar and monitor clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top gates its crossbar and its exclusive monitor by their own activity, with eleven root gates built as in the partitions: a ``hbsr_clk_ctrl`` each, with the gate, its enable register, the same reset rule and ``scan_en`` on the test enable. The enable register of gate G is loaded with G's wake term at every edge, so the gated edge n + 1 passes exactly when the term was 1 in the state after edge n - 1. A gated register may therefore change at edge n + 1 only if the flag that announces the change, one stage earlier, is part of the wake term after edge n - 1. Every term is an OR of registers, or of a compare of a register with a constant, so no port reaches an enable register.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Gated registers
     - Wake term
   * - ``g_chan[c].u_clk_ctrl`` (four, in the east column)
     - AR and AW arbiters and output registers of channel c, its W order FIFO, pull pipeline, beat FIFO and W output register, its R and B skids, its read and write counts, ``excl_block`` and ``excl_id``
     - a piece waiting in one of the channel's AR or AW request buffers, the valid or new-grant flag of its AR or AW output register, a read or a write outstanding at the channel (``reads_none``, ``writes_none``), an entry of the W order FIFO, a W beat pulled, held or on ``m_wvalid``, a beat, commit or port select in the R or B skid, ``excl_block``, or the channel's exclusive read waiting flag
   * - ``g_port[p].u_clk_ctrl`` (six, beside each partition)
     - the R and B data registers toward partition p (``r_idx``, ``r_data``, ``r_resp``, ``r_last``, ``b_idx``, ``b_resp``)
     - the candidate of any channel's R or B skid, the beat that heads the skid after the next edge, naming port p
   * - ``u_excl_mon.u_clk_ctrl``
     - every register of the monitor
     - an exclusive AR or AW waiting in a request buffer or newly granted, any valid flag of the monitor's three stages and of its result registers, a valid reservation or a set in stage 1 together with an AW waiting in a request buffer or newly granted, or ``cfg_drain``
   * - free-running
     - the request buffers (one entry per port, channel and direction), each channel's exclusive read waiting flag (``ar_lock_wait_q``), the port arbiters of W pulls, R and B, the AR, AW and W credit pulses, ``r_valid`` and ``b_valid`` toward the partitions, the exclusive slot counter, the enable registers, ``hbsr_regs`` and the reset synchronizers
     - none

The request buffers take the ``spn_ar`` and ``spn_aw`` pieces, which have no back-pressure, so they stay on the free-running clock and are the channel's wake. Each buffer's entry sits behind one clock gate of its own (``hbsr_clk_gate`` in ``hbsr_xbar_req``), opened by the push, because with the gates that synthesis adds on about seven bits each, the free-running tree drove about 520 gates of the 48 buffers in every cycle (1.45 mW of the top's 2.63 mW in idle, run W6). A buffer hands on its entry only at an edge that reaches the gated logic, since the grant that pops it and loads the credit pulse is qualified by the channel's enable. The exclusive read waiting flag follows the buffers on the free-running clock, so writes are held from the same edge as without gates. The slot counter runs free so that the channels' slots stay in step.

A channel counts the reads that it has sent and not yet answered with a last beat, in 8 bits as it counts writes until their B (at most 6 x 32 pieces). A last beat lowers the count only when the count is above zero and its ID names a port, because a beat of an ID that was never sent lies outside the interface. The R and B skids are therefore clocked whenever a beat may come, and ``m_rready`` and ``m_bready`` never take a beat past a closed gate. A W beat arrives only for a pull in flight, and ``m_awready``, ``m_arready`` and ``m_wready`` matter only while the output register that they answer is valid. A monitor result arrives only for an exclusive write, which holds ``excl_block`` and an entry of its channel's W order FIFO. Two inputs reach gated registers while their gate may be closed: ``cfg_valid``, which the skids' registered ``in_ready`` follows, and ``cfg_granule``, which the monitor's per-reservation channel follows. A sleeping skid keeps ``in_ready`` low after ``cfg_valid`` rises until its channel first wakes, when a piece for the channel first reaches the spine, up to 7 cycles before the request appears at the channel port and so before any R or B can come. The monitor wakes for the whole drain, in which the granule changes.

The port arbiters stay on the free-running clock. A skid commits a beat to port p at edge n only if its candidate named p after edge n - 1, which is port p's wake term, so the data registers of port p are clocked at edge n + 1, where they take the beat with ``r_valid`` or ``b_valid``. A port slice therefore wakes in time and costs no cycle.

The monitor is clocked at every edge at which its state would change without gates. Its first stage takes a grant one edge after the output register, and every grant that it must see (every exclusive one, and every write while a reservation is valid or being set) waits at least one edge in a request buffer before it, so the wake term holds that buffer or the new-grant flag one edge ahead of each stage. Plain writes granted while no reservation is valid or being set are not taken into the first stage, which changes nothing, because they can clear no reservation. The reservations are kept while the monitor sleeps, since its registers hold, and it sleeps with valid reservations only while no write waits or is granted.

Waking costs a cycle only for a piece into a sleeping channel.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event at edge n
     - Earliest effect
   * - a piece enters a sleeping channel's request buffer
     - enable at n + 1, grant into the output register and credit pulse at n + 2 (n + 1 when awake)
   * - an exclusive read enters a sleeping channel's request buffer
     - waiting flag at n + 1 as when awake, grant at n + 2 or at its slot after
   * - a beat enters a channel's R or B skid
     - commit at n + 1, ``r_valid`` or ``b_valid`` and the port's data registers at n + 2, as without gates
   * - a write piece is granted
     - first pull at n + 1, as without gates
   * - an exclusive AR or AW enters a request buffer
     - monitor enable at n + 1, so the monitor is clocked from n + 2, before the grant can reach its first stage
   * - an AW enters a request buffer while a reservation is valid or being set
     - monitor enable at n + 1, so the first stage takes the grant at n + 2 or later and no write escapes its compare

Gated registers reset one edge after the free-running ones, because the enable register is set at the first edge of reset and the gated logic samples reset at the edge after, as in a partition.

In scan shift every gate is open. In capture, the enable registers are scan flops like any other and the gates follow them.

Crossings
~~~~~~~~~

The granule and the other controls cross from ``pclk`` to ``noc_clk`` through a request and acknowledge handshake with the value held stable, and counters and status return the same way. Request and acknowledge pass through two-flop synchronizers (``hbsr_sync``). The data of a crossing, and ``noc_rst_n``, are bounded by a maximum delay of one ``noc_clk`` period, and ``presetn`` by 10 ns, without clock latency and with no hold check. The bound is safe because the control reaches the receiving side at least two of its cycles after the data is launched, and one ``noc_clk`` period is shorter than two cycles of either clock. No multicycle or false path is used inside one clock.

The configuration handshake runs at a drain point. The noc side raises ``cfg_drain``, waits 8 cycles (``DRAIN_GUARD``) and then for every port's ``sts_idle``, applies the granule and ``cfg_valid`` to all ports in one cycle, and releases ``cfg_drain`` one cycle later. A port must lower ``sts_idle`` within those 8 cycles if it accepts a burst as the drain begins. The status handshake runs all the time. One round takes about 7 pclk cycles, so a snapshot is at most about 10 pclk cycles old when it is read. After every CTRL transfer the next snapshot must show the value live at the noc side, or the value is sent again.


Resets
------

``noc_rst_n`` and ``presetn`` are asynchronous and active low. Each is synchronized in its own domain by ``hbsr_rst_sync``, a two-flop synchronizer that samples the pin like data, because no ASAP7 scan flop has an asynchronous reset. There is one ``noc_rst_n`` synchronizer in every partition and one in the spine, and one ``presetn`` synchronizer in the spine for ``hbsr_regs``. Logic behind the synchronizers uses synchronous reset. ``test_mode`` bypasses the synchronizers so that the tester drives reset straight from the pin. The bypass select is an instantiated AND-OR cell (AO22) that synthesis keeps, because a mux mapped with its consensus term would let the raw reset reach the registers while ``test_mode`` is low.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum low
     - Derivation
   * - ``noc_rst_n``
     - 16 ``noc_clk`` cycles
     - The synchronized reset is asserted within 3 edges of the pin, two for the flops and one more when the first sample goes metastable. In a partition and in the gated slices of the spine the enable register is set at the next edge and the gated logic samples reset at the edge after, so both need 5. The remainder is margin.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - 3 edges through the synchronizer and 1 at which the pclk registers reset

Both clocks must run during reset. Every control register is reset directly, and every payload register is written before it is read, so one edge clears every pipeline behind a synchronizer.

The pclk side holds the CTRL value from its request until it has seen the acknowledge fall, so the noc side can capture it in any cycle after its own reset. The snapshot crossing relies on the minimum length of ``noc_rst_n``, as follows. The noc side's snapshot hold register has no reset, because the pclk side may still be copying it. After its reset the noc side answers no snapshot request for 32 ``noc_clk`` cycles (``SNAP_GUARD``), and an acknowledge that the pclk side synchronized before the reset is acted on within 3 pclk edges. The hold register therefore stays stable for at least 16 + 32 - 3 = 45 ``noc_clk`` cycles (42.4 ns) against three pclk cycles, which is why the ``pclk`` period must not exceed 14 ns (Clocking); ``SNAP_GUARD`` must grow for a slower ``pclk``. A request cut short by ``presetn`` lasts at least one pclk period, about 10 ``noc_clk`` cycles, so the noc side sees it whole and completes it. After ``presetn``, CTRL follows the noc side while BUSY is 1, so a write in flight can still change it; its value is final once BUSY reads 0. The noc side also synchronizes the ``presetn`` pin and takes a new request only 40 ``noc_clk`` cycles (``APB_GUARD``) after it sees the pin high. The pclk registers are reset only once the pin has passed their synchronizer, up to three pclk edges, so from a random start with both resets at their minimum lengths the noc side would otherwise leave its reset first and take a request from pclk registers that were not yet reset. The bench runs pass from all-ones and from random register starts.

The seven ``noc_rst_n`` synchronizers sample one pin and may release on edges one apart. No partition accepts a transfer until ``cfg_valid`` is high, and the spine raises it only after its own release and a full handshake with the pclk side. By then every synchronizer has released.

A reset of one domain alone works as follows. ``noc_rst_n`` alone resets every ``noc_clk`` register, including the reservations and the counters. The first snapshot after it shows the noc copy of CTRL invalid, the pclk side sends its value again, and no AXI port accepts a transfer until the noc copy is valid. ``presetn`` alone resets the pclk side only. The live configuration and the traffic are unaffected, and the pclk side takes CTRL from the first snapshot. The outcome at the ports is given in the interface document (Reset behaviour).


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks and checks
   * - ``func``
     - 0
     - 0
     - ``noc_clk`` at 943 ps and ``pclk`` at 10 ns. Setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, typical for power.
   * - ``shift``
     - 1
     - 1
     - Both clock ports at 10 ns. Every clock gate is open and every reset synchronizer is bypassed.

Every SDC and limits file names both modes. Each partition has 4 scan chains of about 2,227 flops, and the top has 7 of its own (six ``noc_clk`` chains of about 2,090 flops and one ``pclk`` chain), so 31 chains reach the top's scan ports. Scan ports 0 to 2 and 28 to 30 carry the top's ``noc_clk`` chains, port 3 its ``pclk`` chain and ports 4 to 27 the partitions' chains, four for each. The longest chain must stay within 10% of the mean of all chains, so that the partitions set the tester's shift length. Chains stay in one clock domain, and the pclk registers form a chain of their own. The scan outputs are tied low in the RTL and the chains are stitched in layout.


Floorplan
---------

Partition
~~~~~~~~~

The partition's outline was sized from its netlist and is fixed since RTL freeze. The core area was ((netlist cell area + growth of the scan flops) x 1.04 + macro area) / 0.56, its height 112/84 of its width with an even count of rows, and the core margin is 1.08 um. The factor 1.04 is the growth that taps and repair added at the first placement. The floorplan script still prints that computed outline beside the fixed one.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um²)
   * - ``hbsr_port`` die
     - 96.498
     - 127.980
     - 12,349.8
   * - ``hbsr_port`` core
     - 94.338
     - 125.820
     - 11,869.6
   * - ``hydrus_bsr`` die
     - 340.362
     - 376.380
     - 128,105.5

As placed from the frozen RTL, the partition's core is 55.8% filled with 5,159 um² of standard cells, 65 um² of taps and 1,404 um² of SRAMs.

The five SRAMs stand back to back in a column at the centre of the core, 16.7 um wide, with halos of 2.16 um at the sides and 1.08 um at the ends. The three write-buffer SRAMs are stacked on the west side with pins facing west (100.8 um high), and the two reassembly SRAMs are stacked on the east side with pins facing east (67.2 um high). Writes flow down the west half, from AXI W at the north edge through the SRAMs to ``spn_w`` at the south edge. Reads flow up the east half, from ``spn_r`` at the south edge through the SRAMs to AXI R at the north edge. The macros block M1 to M4 only, so signals between the halves cross over them on M5 and M6.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Edge (R0)
     - Pins
     - Count
     - Layers
   * - north
     - ``s_axi_*``, with AW, W and B above the west half and AR and R above the east half
     - 450
     - M3, M5
   * - south
     - ``spn_aw_*`` and ``spn_w_*`` on the west 44%, ``cfg_*``, ``sts_*``, ``noc_rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in the middle 12%, ``spn_r_*``, ``spn_ar_*``, ``spn_b_*`` and ``spn_x_*`` on the east 44%, ``noc_clk`` at the middle on M5
     - 485
     - M3, M5

Signals use M1 to M6. Power straps run on M5 and M6, with the partition's power pins on M6.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Region
     - Height (um)
     - Contents
   * - north strip
     - 14.04
     - port buffers of ``s0_axi`` to ``s2_axi``
   * - north row
     - 127.98
     - ``u_port0``, ``u_port1``, ``u_port2`` from west to east, in R0, with plain channels between them
   * - spine
     - 90.18
     - port slices, ``hbsr_regs`` and the APB, clock, reset and test pins at the west end, request logic and exclusive monitor at the east end
   * - south row
     - 127.98
     - ``u_port3``, ``u_port4``, ``u_port5`` from west to east, mirrored (MX) about the spine
   * - south strip
     - 14.04
     - port buffers of ``s3_axi`` to ``s5_axi``
   * - east column
     - full height, 30.02 wide
     - channel slices, each beside its own pins: channel 0 at the north corner, then 1, 2, and 3 at the south corner

The die is 340.362 x 376.380 um. Its height is 1.08 + 14.04 + 127.98 + 90.18 + 127.98 + 14.04 + 1.08 = 376.38 um with the core margins. Partitions sit on a 0.432 um grid that keeps their M3 and M5 pins on the top's tracks, and both channels take the same pitch, rounded down on that grid so that neither is wider than 10 um. The width is a west margin of 1.296 um, three partitions of 96.498 um, two channels of 9.774 um and the east column, rounded up to a site: 1.296 + 3 x 96.498 + 2 x 9.774 + 30.024 = 340.362 um. The channels hold no rows.

Each partition's AXI port faces the die edge across its strip, the channel ports are on the east edge and the APB, clock, reset and test pins on the west edge. Top signals use up to M7, power runs on M7 to M9, and the bumps on a 50 um pitch over the whole block are the power sources.

The request picks and arbiters are placed at the east end of the spine so that only the merged channel buses turn into the east column. A merged channel is 448 wires (the ``m<c>_axi_*`` signal set), so the worst horizontal cut in each half of the column is crossed by the 448 wires of the farther channel. With the picks at the channel slices instead, about 1,710 request wires and 300 R and B wires would turn into each half. The 1,792 channel pins take the whole east edge, about 4.8 pins per um on M4 and M6, and the partitions leave only M7, which is vertical, above them.

The spine height and the column width were set from the first global route of the placed top. About 1,800 horizontal wires cross the east third of the spine (six ports' AR, AW and W buses and four channels' R and B buses). The first spine, 70.2 um high, gives about 4,500 tracks on M2, M4 and M6 for them, but the crossbar's own cells fill the east half of the spine and take most of M2 there. At that height and with a 20 um column the route overflowed on 24,316 gcell edges (27,324 tracks) at the crossbar. At 90.18 um and 30 um it overflowed on 2,043 edges, and by 590 tracks once the crossbar's write-count flags were registered. These are global route figures of a placement with ideal clocks. The top's outline follows from the partition's, so it is fixed with it.

Power grid
~~~~~~~~~~

The bumps stand on one 50 um array centred on the top, with VDD and VSS alternating as on a checkerboard (VDD where the column and row indices, counted from the south-west bump, add up to an even number). The array has as many columns and rows as keep every 16 um pad inside the die: 7 columns from x = 20.181 um and 8 rows from y = 13.190 um, 28 VDD and 28 VSS bumps. The nearest bumps of one supply stand 70.7 um apart. A point inside the array is at most 50 um from a bump of each supply, and no point of the die more than 66 um, where the array first started at (25, 25) um and left the north 43 um without bumps (up to 91 um to a VSS bump). The pads are not drawn in this block. The chip's pads stand above M9 and land by vias only on the M9 straps of their own supply under each pad, while the straps of the other supply pass under the pad without a via. Sign-off feeds each supply at points on its own straps under its pads.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M9, M8
     - 2.0
     - 5.0 a supply
     - top mesh, the widest straps these layers take, so that three straps of each supply pass under every pad
   * - M7
     - 0.544
     - 10.8
     - top, over the whole core, reaching the partitions' M6 straps through V6
   * - M6
     - 0.288
     - 4.32
     - partition straps and supply pins, and the top's straps over its own rows
   * - M5
     - 0.12
     - 2.16
     - straps over the rows at both levels, and over each SRAM, where they land on its M4 supply bars
   * - M1, M2
     - 0.018
     - row pitch
     - rails

The checkerboard halves each supply's bumps against a grid that put each supply on its own 50 um array, so current reaches a cell over up to 50 um of mesh instead of 35. The M8 and M9 straps were widened from 1.6 um every 10 um to 2.0 um every 5 um for each supply, 2.5 times the metal, to hold the top's drop inside its 2.0% share at full load with a quarter of it in hand. The partitions take their supply only from the top's M7 straps, which cross each partition every 10.8 um and meet its M6 supply pins at every crossing. The two levels' drops are measured apart and added. The partition's check feeds all of its M6 supply pins, and the top's check adds each partition's own sign-off power to its instance, so the M6 between two M7 crossings (at most 5.4 um of a 0.288 um strap) is counted at neither level. The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, since the grid generator's default arrays break the kit's via spacing.


Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, and setup uncertainty is 30 ps and hold uncertainty 8 ps. Minimum delays are 0 unless a row gives one. The top's budgets are fixed by the requirements.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Top ports
     - Input and output delay
     - Left inside the top
   * - ``s*_axi_*``
     - 470 ps
     - 943 - 30 - 470 = 443 ps from the die pin to the partition's port register
   * - ``m*_axi_*``
     - 375 ps
     - 538 ps from the die pin to the channel slice register
   * - ``apb_*``
     - 5 ns
     - 4.97 ns at 10 ns

The partition's budgets are derived from these and from the wire delay of the spine. The wire was timed at SS with the LVT library, the kit's average signal resistance and capacitance (32 ohm/um and 0.17 fF/um) and a 5% late derate. Every partition input is driven by a BUFx4, either the top's port buffer or a spine repeater, and every output drives 5 fF. The constraints use the budgets below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - Partition ports
     - Input and output delay
     - Left inside
     - Derivation
   * - ``s_axi_*``
     - 505 ps
     - 408 ps
     - 470 ps outside the die, plus 35 ps for the top's port buffer in the 14 um strip and about 20 um of wire to the partition's edge (34 ps measured)
   * - ``spn_*``, ``cfg_*``, ``sts_*``
     - 450 ps, and a minimum input delay of 12 ps (Clock trees)
     - 463 ps
     - 300 ps for a spine register's clock to output (51 ps), the 280 um from a west partition's inner edge to the east end with two BUFx4 repeaters (220 ps) and the capture register's setup (29 ps). The other 150 ps cover the port slice's select gates, detours and the spine's M2 tracks, on which the same wire takes 40 ps longer.
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 450 ps in ``func``, 2.5 ns in ``shift``
     -
     - They reach the top's west pins over wiring as long as the spine's. In ``shift`` the tester's 2 ns come first.
   * - ``noc_rst_n``
     - 300 ps from the pin to the first synchronizer flop in ``func``, 2.5 ns in ``shift``
     -
     - The top bounds the pin to every first flop at 943 ps, so the seven synchronizers release within one cycle of each other.

Every partition port is registered inside the partition. No top path runs from an input port to an output port, because 375 ps in and 375 ps out leave 163 ps.

Read path cycle budget
~~~~~~~~~~~~~~~~~~~~~~

A read beat that is next in order must reach the AXI port within 6 cycles of arriving at the partition, without contention. The pipeline of Read beat latency presents ``s_axi_rvalid`` to the initiator at edge 5, which leaves one cycle spare. The slot address takes one cycle, a 32:1 lookup of the entry's slot pointer, because the pointer is advanced when it is written back rather than added to on the way. No cycle holds more than one SRAM access. The tightest cycle is the SRAM read at edge 4. After the macro's 218 ps with the 10% derate of a macro that has one timing view, and the output stage's setup, about 660 ps are left for the route from the column to the output stage.

Throughput
~~~~~~~~~~

Each port, uncontended, must sustain one read and one write beat per cycle. The throughput run streams four-beat bursts on one port into a channel model that answers 96 cycles after it accepts a request, and it prints ``read_beats_per_kcycle`` and ``write_beats_per_kcycle``, the beats handshaked at the port over 2,000 steady-state cycles per 1,000 cycles. The goal is 1000 each.

At one beat per cycle a four-beat piece is split every 4 cycles, so ``TRACKER_DEPTH`` entries carry four times as many beats, and every entry and slot must be free again within 4 x ``TRACKER_DEPTH`` cycles. A slot's lifetime is the channel's 96 cycles, the 3 cycles by which a piece's last beat trails its first, and the pipeline of the partition and the spine. The pipeline budget is 24 cycles, counted from the split to the output stage's read and covering the stages below. For writes it includes the wait for the piece's beats.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles at most
   * - split to the partition's ``spn_ar`` or ``spn_aw`` output register
     - 6
   * - partition pin to the channel port's output register (request buffer, arbiter, pick)
     - 7
   * - channel port's input to the partition's ``spn_r`` or ``spn_b`` pin (skid, port arbiter, channel bus)
     - 7
   * - capture to the output stage's read (edges 0 to 4 of Read beat latency)
     - 4

The round trip is 96 + 3 + 24 = 123 cycles, which 31 entries cover at four beats each. A depth of 24 would bring the partition nearest its cell estimate (23,155 cells at first synthesis) but leaves the round trip uncovered. A depth of 48 does not fit the 8-bit ID of the channel ports, whose 3 port bits leave 5 bits for the index. ``TRACKER_DEPTH`` is 32.

As built, the throughput run gives 1000 read and 1000 write beats per 1,000 cycles, and it measures the read pipeline at 18 cycles against the budget of 24.

An order-queue entry lives longer than a tracker entry by the cycles from the skid register to the split and, for a read, until the burst moves to the output stage. ``RD_ORDER_DEPTH`` is 32. In the read path's unit testbench it gives 1000 beats per 1,000 cycles at the 96-cycle channel and keeps that rate up to a channel latency of 120 cycles, where the 32 tracker entries become the limit. With 16 entries the rate was 629. ``WR_ORDER_DEPTH`` is 64, because a write's entry lives until its B is taken into the response register. At the longest round trip tried in the write path's unit testbench (a 110-cycle answer after a 10-cycle grant), 32 entries gave 955 beats per 1,000 cycles and 64 gave 977. Both depths are powers of two, because the queue pointers wrap at their width.

With every port sending to random channels, a channel carries about 0.75 R and 0.55 to 0.70 W beats per cycle in the crossbar's unit testbench, because a port takes at most one beat per cycle in each direction and W follows the AW order of each channel.

Request buffers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine's east end holds one request buffer entry for each port, channel and direction, and each partition holds ``REQ_CREDITS`` (1) AR credit and one AW credit per channel. The buffers take 24 x 2 x 74 = 3,552 flops. A credit returns 4 cycles after its piece leaves the partition's request register (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1
     - the east end captures the piece in its request buffer
   * - 2
     - the piece is granted into the channel's output register, and the credit register pulses ``spn_ar_credit`` or ``spn_aw_credit``
   * - 3
     - the partition's credit counter takes the credit back
   * - 4
     - the next piece for the channel is in the partition's request register

Each port and channel therefore carries one piece every 4 cycles, which is one beat per cycle for four-beat pieces, and a port sending to all four channels sends one piece per cycle. With two entries per buffer the top came to 56,266 cells at synthesis.

W pull and the channel W buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine pulls W beats from a partition one at a time with ``spn_w_credit``, and the partition answers at a fixed latency (``W_PULL_LATENCY``, 3). At its AW grant a piece enters the channel's W order FIFO, which holds four pieces, and AW is granted only while that FIFO has room. Pulls for a channel follow its W order FIFO and may run ahead of the FIFO head, across pieces and ports, as long as the channel's W buffer has a free slot, counting pulls in flight. A change of port at the head therefore costs no cycle. Each port takes at most one pull per cycle, given round-robin over the channels.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - d
     - the east end decides a pull for port p and channel c, with fewer than 7 of the channel's slots in use
   * - d + 1
     - the ``spn_w_credit`` register holds the pull, and the slot is counted from here
   * - d + 2
     - ``u_port<p>`` samples ``spn_w_credit[c]``
   * - d + 5
     - the partition's ``spn_w`` output register holds the beat
   * - d + 6
     - the spine samples the beat into the W FIFO, or straight into the channel's output register when the FIFO is empty and the register free
   * - d + 7
     - at the earliest, the beat leaves the output register, and the pull decided in the following cycle sees the freed slot

A slot is in use for 7 cycles per beat, so 7 slots sustain one beat per cycle. Each channel's W buffer is a 6-entry FIFO of 145 bits (data, strobes and last) followed by a 146-bit output register with a bypass, which gives 7 slots. The four channels take 4 x 6 x 145 + 4 x 146 = 4,064 flops. In the crossbar's unit testbench 7 slots gave 1000 beats per 1,000 cycles and 6 gave 857. The pull decision does not look at ``m<c>_axi_wready``, because the pull matching spans all four channels and the ready arrives late. Credit for whole pieces given to every port ahead of the head would instead need 24 buffers, about 13,900 flops.

IR drop
~~~~~~~

Static IR drop must stay within 3% per rail at 1.25 times full-load power. Static drop scales with current, so this is 2.4% at full-load power. The drops of the two levels add, and the limit is shared out as 2.0% for the top (bumps to partition power pins) and 0.4% for the partition (its power pins to its cells). Sign-off takes the drop at the power of the workload run's full-load window.

The grid that carries this is described under Power grid. Full load is all six ports streaming reads and writes across all four channels, and every SRAM counts 1.5 mW at full rate.

Power
~~~~~

Power budgets are read from the testbench's activity at the typical corner. The workload run gives full load, the partial run streams reads and writes on two ports with four idle, and the idle run keeps every port idle after configuration.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Budget
   * - idle
     - standard-cell power at most 15% of full-load standard-cell power, and no SRAM enabled in any cycle
   * - partial
     - standard-cell power at most 60% of full-load standard-cell power
   * - workload
     - the reference for both

The idle figure holds the clock trees up to each root gate, the free-running input registers, the top's registers that synthesis could not gate, and leakage. It is met by closing every root gate and keeping SRAM enables low. The partial run moves half the beats of full load. If the rest of the power followed the beats, the partial run would come to 0.15 + 0.85 / 2 = 57.5% with the idle figure at its limit. It stays below that, because the four idle partitions' trees stop as well.

Vt mix
~~~~~~

SLVT cells must be at most 32% of the standard-cell instances at each level. Tap, fill and decap cells are not counted. Synthesis maps to LVT and uses SLVT only where a path misses at SS with LVT. SLVT leakage also counts in the idle figure. Neither level uses SLVT cells so far.

Cell count
~~~~~~~~~~

The estimates are 23,000 cells for the partition and 16,000 for the top's own cells. The sizing setting of each level is a ceiling of twice its estimate (46,000 and 32,000), because synthesis settings alone move the count by half, and sign-off's size check allows 1.5 times the setting. The counts below come from the first synthesis of this design, with LVT cells at SS. Its area is an estimate with ideal clocks. The frozen RTL synthesizes to 25,246 partition cells and 35,527 top cells (runs P11 and T17). What the layout adds to each is given by class at the end of this section.

.. list-table:: Partition ``hbsr_port`` at first synthesis
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Instance
     - Module
     - Cells
     - Registers
     - Clock gates
   * - own
     - ``hbsr_port``
     - 1,100
     - 7
     - 0
   * - ``u_axi_in``
     - ``hbsr_axi_in``
     - 1,368
     - 609
     - 86
   * - ``u_rd_split``
     - ``hbsr_rd_split``
     - 1,194
     - 439
     - 67
   * - ``u_wr_split``
     - ``hbsr_wr_split``
     - 2,560
     - 318
     - 48
   * - ``u_ar_q``
     - ``hbsr_issue_q``
     - 1,681
     - 683
     - 99
   * - ``u_aw_q``
     - ``hbsr_issue_q``
     - 1,803
     - 683
     - 99
   * - ``u_rd_track``
     - ``hbsr_rd_track``
     - 4,578
     - 1,722
     - 264
   * - ``u_rd_reasm``
     - ``hbsr_rd_reasm``
     - 4,001 with 2 SRAMs
     - 1,312
     - 141
   * - ``u_wr_buf``
     - ``hbsr_wr_buf``
     - 2,165 with 3 SRAMs
     - 894
     - 102
   * - ``u_wr_track``
     - ``hbsr_wr_track``
     - 2,285
     - 1,470
     - 194
   * - ``u_b_merge``
     - ``hbsr_b_merge``
     - 2,386
     - 765
     - 133
   * - ``u_clk_ctrl``
     - ``hbsr_clk_ctrl``
     - 13
     - 3
     - 1
   * - ``u_rst_sync``
     - ``hbsr_rst_sync``
     - 3
     - 2
     - 0
   * - total
     -
     - 25,137
     - 8,907
     - 1,234

The partition's cell area is 5,764 um² at synthesis, the SRAMs included. It is 9.3% over its estimate at the ``TRACKER_DEPTH`` chosen under Throughput, and the read tracker is its largest unit. After placement, with scan flops, taps and repair, it has 26,745 cells.

.. list-table:: Top ``hydrus_bsr`` at first synthesis, each partition as its timing view
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Instance
     - Module
     - Cells
     - Registers
     - Clock gates
   * - own
     - ``hydrus_bsr``
     - 2,200 with the 6 partitions
     - 0
     - 0
   * - ``u_xbar``
     - ``hbsr_xbar``
     - 25,441
     - 11,039
     - 1,546
   * - ``u_excl_mon``
     - ``hbsr_excl_mon``
     - 6,600
     - 1,261
     - 158
   * - ``u_regs``
     - ``hbsr_regs``
     - 1,211
     - 367
     - 14
   * - ``u_noc_rst_sync``, ``u_apb_rst_sync``
     - ``hbsr_rst_sync``
     - 3 each
     - 2 each
     - 0
   * - total
     -
     - 35,458
     - 12,671
     - 1,718

The top is 2.2 times its estimate. It is above its setting and within the 48,000 cells that the size check allows. The estimate left out the W FIFOs, the R and B skids, the partition-side response registers and the monitor. The planned size of the top's own cells is therefore corrected to 35,500 at synthesis, made up as below (counts from the synthesis of run T15).

Most of the crossbar's registers are storage. Besides the request buffers and W buffers derived under Sizes and margins, the R and B skids take 4 x 288 + 4 x 30 = 1,272, the partition-side ``spn_r`` and ``spn_b`` registers 6 x 137 + 6 x 8 = 870, and the AR and AW output registers 8 x 79 = 632. ASAP7 flops have only a QN output, so an inverter adds about one cell for each flop output in use. The whole design comes to about 186,000 cells at synthesis, the SRAM macros included.

.. list-table:: Top's own cells at synthesis against the estimate
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - Registers
   * - crossbar (``u_xbar``)
     - 25,633
     - 11,039, of them 4,064 in the W buffers, 1,272 in the R and B skids, 870 partition-side ``spn_r`` and ``spn_b`` registers and 632 AR and AW output registers
   * - exclusive monitor (``u_excl_mon``)
     - 6,602
     - 1,261
   * - glue and port logic of the top itself
     - 2,197
     - 0
   * - register block (``u_regs``)
     - 1,085
     - 375
   * - reset synchronizers
     - 10
     - 4
   * - total, against the estimate of 16,000
     - 35,527
     - 12,679

From synthesis to the routed layout each level grows by the cells that the flow adds, each counted by the step that added it (``make cell-classes-port cell-classes-top CHECK_STAGE=final``, record r10). Fill cells are left out and taps are counted.

.. list-table:: Cells added from synthesis to the layout (runs P11 and T17)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - ``hbsr_port``
     - ``hydrus_bsr``
     - whole design
   * - synthesized and kept
     - 25,197
     - 35,371
     - 186,553
   * - taps and row ends
     - 2,212
     - 6,036
     - 19,308
   * - clock tree, delay cells and SRAM clock buffers
     - 363
     - 506
     - 2,684
   * - port buffers
     - 933
     - 4,528
     - 10,126
   * - slew, load and wire repair
     - 2
     - 104
     - 116
   * - setup repair and copies
     - 1,620
     - 7,757
     - 17,477
   * - hold repair
     - 2,034
     - 4,167
     - 16,371
   * - scan output drivers
     - 1
     - 3
     - 9
   * - placed
     - 32,362
     - 58,472
     - 252,644

The whole design holds 252,644 placed instances against the estimate of 154,000 cells. Of the difference, synthesis gives 32,600 (19,400 at the top and 13,200 in the six partitions), taps 19,300, and clock trees, port buffers and setup and hold repair 46,700. The top's repair on global routes no longer gives nets into and over the partitions buffers against crosstalk, which took 10,300 cells in the layouts of runs P9 and T15 (record r14).
