Hydrus-BSR interface
====================

Hydrus-BSR has six AXI4 subordinate ports toward the initiators (``s0_axi_`` to ``s5_axi_``), four AXI4 manager ports toward the channel controllers (``m0_axi_`` to ``m3_axi_``) and an APB4 port for its registers. Each initiator port belongs to one port partition ``hbsr_port`` (``u_port<N>`` serves ``s<N>_axi_``), and the partitions talk to the spine of the top level over the ``spn_``, ``cfg_`` and ``sts_`` ports given below.

All logic is synchronous to the rising edge of its clock. A valid, once asserted, holds its payload until it is accepted. Every partition port is driven from or captured in a register inside the partition, and no path at either level runs combinationally from an input port to an output port. Sizes not given here (split rules, queue depths, minimum reset lengths) are in the specification.


Top-level ports
---------------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``noc_clk``
     - in
     - 1
     - clock of the partitions, crossbar, monitor and noc side of the registers
   * - ``pclk``
     - in
     - 1
     - APB clock, asynchronous to ``noc_clk``
   * - ``noc_rst_n``
     - in
     - 1
     - asynchronous reset of the ``noc_clk`` domain, active low
   * - ``presetn``
     - in
     - 1
     - asynchronous reset of the ``pclk`` domain, active low
   * - ``scan_en``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``, test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 31
     - bits [2:0] and [30:28] feed the top's own ``noc_clk`` chains, bit 3 its ``pclk`` chain, bits [4p+7:4p+4] the chains of ``u_port<p>``
   * - ``scan_out``
     - out
     - 31
     - as ``scan_in``, low in the RTL, the chains being stitched in layout

AXI ports
~~~~~~~~~

The initiator ports ``s<N>_axi_`` (N = 0 to 5) and the partition's ``s_axi_`` carry the same signal set. The channel ports ``m<C>_axi_`` (C = 0 to 3) carry the same set without the lock signals, because the spine is the exclusive monitor.

.. list-table::
   :header-rows: 1
   :widths: 14 7 8 8 63

   * - Signal
     - Width
     - s
     - m
     - Use
   * - ``awvalid``
     - 1
     - in
     - out
     -
   * - ``awready``
     - 1
     - out
     - in
     - at s, see Acceptance
   * - ``awid``
     - 8
     - in
     - out
     - at m, ``{port[2:0], write tracker index[4:0]}``
   * - ``awaddr``
     - 40
     - in
     - out
     - at m, start address of the piece
   * - ``awlen``
     - 8
     - in
     - out
     - at m, beats of the piece less one, bits [7:4] always 0
   * - ``awsize``
     - 3
     - in
     - out
     - at m, the burst's size
   * - ``awburst``
     - 2
     - in
     - out
     - at m, FIXED for a FIXED burst and INCR otherwise
   * - ``awlock``
     - 1
     - in
     - none
     - exclusive access
   * - ``awcache``, ``awprot``, ``awqos``
     - 4, 3, 4
     - in
     - out
     - copied to every piece of the burst
   * - ``wvalid``
     - 1
     - in
     - out
     -
   * - ``wready``
     - 1
     - out
     - in
     - at s, see Acceptance
   * - ``wdata``
     - 128
     - in
     - out
     - all 128 bits pass unchanged, whatever the size and strobes
   * - ``wstrb``
     - 16
     - in
     - out
     - at m, as given, or all low for a failed exclusive write
   * - ``wlast``
     - 1
     - in
     - out
     - at s, last beat of the burst, at m last beat of the piece
   * - ``bvalid``
     - 1
     - out
     - in
     -
   * - ``bready``
     - 1
     - in
     - out
     - at m, registered, low while the channel's B skid holds two beats and its head is not leaving, and while ``cfg_valid`` is low
   * - ``bid``
     - 8
     - out
     - in
     - at s, the burst's AWID
   * - ``bresp``
     - 2
     - out
     - in
     - at s, see Responses
   * - ``arvalid``
     - 1
     - in
     - out
     -
   * - ``arready``
     - 1
     - out
     - in
     - at s, see Acceptance
   * - ``arid``
     - 8
     - in
     - out
     - at m, ``{port[2:0], read tracker index[4:0]}``
   * - ``araddr``, ``arlen``, ``arsize``, ``arburst``
     - 40, 8, 3, 2
     - in
     - out
     - as for AW
   * - ``arlock``
     - 1
     - in
     - none
     - exclusive access
   * - ``arcache``, ``arprot``, ``arqos``
     - 4, 3, 4
     - in
     - out
     - copied to every piece of the burst
   * - ``rvalid``
     - 1
     - out
     - in
     -
   * - ``rready``
     - 1
     - in
     - out
     - at m, registered, low while the channel's R skid holds two beats and its head is not leaving, and while ``cfg_valid`` is low
   * - ``rid``
     - 8
     - out
     - in
     - at s, the burst's ARID
   * - ``rdata``
     - 128
     - out
     - in
     - all 128 bits pass unchanged, whatever the size and strobes
   * - ``rresp``
     - 2
     - out
     - in
     - at s, see Responses
   * - ``rlast``
     - 1
     - out
     - in
     - at s, last beat of the burst, at m last beat of the piece

The channel-side ID is 3 + clog2(``TRACKER_DEPTH``) bits, which is the 8-bit ID of the channel ports at a depth of 32. A piece is at most 16 beats, so ``awlen`` and ``arlen`` [7:4] are always 0 at the channel ports, and ``awburst`` and ``arburst`` are INCR or FIXED there.

The channel controllers are expected to behave as follows. A controller may return R and B of different IDs in any order and may serve a read before a write that was granted earlier, but it answers each ID in order (AXI4). It returns OKAY, SLVERR or DECERR, answers only IDs that it has been sent, and shares ``noc_rst_n``.

APB port
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB4 control, on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - byte address, see Registers
   * - ``apb_pwdata``
     - in
     - 32
     - every write is a full word
   * - ``apb_prdata``
     - out
     - 32
     - 0 for every access that returns PSLVERR
   * - ``apb_pready``
     - out
     - 1
     - high in the first access cycle, except as Reset behaviour gives
   * - ``apb_pslverr``
     - out
     - 1
     - see Registers


Partition ports
---------------

``hbsr_port`` has the ``s_axi_`` set above and the ports below. Widths given as ``TIDX`` are clog2(``TRACKER_DEPTH``), which is 5.

.. list-table::
   :header-rows: 1
   :widths: 26 7 12 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``noc_clk``, ``noc_rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - clock, reset (synchronized inside, bypassed in ``test_mode``) and test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, ``scan_out`` tied low in the RTL
   * - ``spn_ar_valid``
     - out
     - 1
     - one AR piece in this cycle
   * - ``spn_ar_chan``
     - out
     - 2
     - channel, address bits [g+1:g] with g = 8 + granule code
   * - ``spn_ar_idx``
     - out
     - ``TIDX``
     - read tracker index
   * - ``spn_ar_axid``
     - out
     - 8
     - initiator ARID, for the exclusive monitor
   * - ``spn_ar_addr``
     - out
     - 40
     - start address of the piece
   * - ``spn_ar_len``
     - out
     - 4
     - beats of the piece less one
   * - ``spn_ar_size``, ``spn_ar_burst``, ``spn_ar_lock``, ``spn_ar_cache``, ``spn_ar_prot``, ``spn_ar_qos``
     - out
     - 3, 2, 1, 4, 3, 4
     - burst is INCR or FIXED, the others as the burst
   * - ``spn_ar_credit``
     - in
     - 4
     - a one-cycle pulse on bit c returns one AR credit of channel c
   * - ``spn_aw_valid``, ``spn_aw_chan``, ``spn_aw_idx``, ``spn_aw_axid``, ``spn_aw_addr``, ``spn_aw_len``, ``spn_aw_size``, ``spn_aw_burst``, ``spn_aw_lock``, ``spn_aw_cache``, ``spn_aw_prot``, ``spn_aw_qos``
     - out
     - as AR
     - one AW piece, with the write tracker index
   * - ``spn_aw_credit``
     - in
     - 4
     - as ``spn_ar_credit``, for AW
   * - ``spn_w_credit``
     - in
     - 4
     - W pull with at most one bit set per cycle. Bit c asks for the next W beat of channel c.
   * - ``spn_w_valid``
     - out
     - 1
     - the pulled beat
   * - ``spn_w_data``, ``spn_w_strb``, ``spn_w_last``
     - out
     - 128, 16, 1
     - data, strobes, last beat of the piece
   * - ``spn_r_valid``
     - in
     - 1
     - one R beat, no back-pressure
   * - ``spn_r_idx``
     - in
     - ``TIDX``
     - read tracker index (low bits of the channel RID)
   * - ``spn_r_data``, ``spn_r_resp``, ``spn_r_last``
     - in
     - 128, 2, 1
     - data, response, channel RLAST (last beat of the piece)
   * - ``spn_b_valid``, ``spn_b_idx``, ``spn_b_resp``
     - in
     - 1, ``TIDX``, 2
     - B of one write piece, no back-pressure
   * - ``spn_x_valid``, ``spn_x_idx``, ``spn_x_pass``
     - in
     - 1, ``TIDX``, 1
     - result of an exclusive write at its AW grant
   * - ``cfg_valid``
     - in
     - 1
     - the noc_clk copy of the configuration is valid
   * - ``cfg_granule``
     - in
     - 3
     - granule code 0 to 4 (256 B shifted left by the code)
   * - ``cfg_drain``
     - in
     - 1
     - stop accepting new AW and AR bursts
   * - ``sts_idle``
     - out
     - 1
     - no accepted burst unanswered, and no piece, beat or credit in flight
   * - ``sts_rd_beat``, ``sts_wr_beat``
     - out
     - 1
     - one pulse per R or W handshake at ``s_axi``
   * - ``sts_err_burst``
     - out
     - 1
     - one pulse per burst answered SLVERR for crossing 4 KB

Spine protocol
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Interface
     - Rule
   * - AR and AW
     - After reset the partition holds ``REQ_CREDITS`` (1) AR credit and one AW credit per channel. It sends at most one piece per cycle on each bus, and a piece for channel c only with the credit of c. The spine returns the credit from a register that pulses at the edge at which the piece is granted into the channel's output register, and several bits may pulse in one cycle. When pieces for several channels wait with their credits, the partition sends them in round-robin order of channel, starting after the channel of the last piece sent on that bus (after reset, as if channel 3 had been last).
   * - W
     - If ``spn_w_credit[c]`` is sampled high at edge t, the partition drives ``spn_w_valid`` with the next W beat of channel c, in that channel's AW issue order of this partition, from its output register loaded at edge t + ``W_PULL_LATENCY`` (3). The spine samples it at edge t + 4. The spine pulls only beats of AW pieces that it has granted, and at most one per cycle per partition, so the beat is always in the write buffer.
   * - R
     - At most one beat per cycle, only for an outstanding piece. Beats of one piece arrive in order, and beats of different pieces interleave in any way.
   * - B
     - One per write piece, only for an outstanding piece.
   * - X
     - For an exclusive write piece, ``spn_x`` arrives in the same cycle as its B or before it.
   * - cfg
     - ``cfg_granule`` changes only while ``cfg_drain`` is high and every port's ``sts_idle`` is high.


Registers
---------

The registers are in the ``pclk`` domain, at 12-bit byte offsets, 32 bits wide. Reserved bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 14 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - [2:0] GRANULE, granule code (256 B shifted left by the code)
   * - 0x004
     - STATUS
     - RO
     - see text
     - [0] BUSY, [13:8] PORT_IDLE (bit 8 + p for ``u_port<p>``)
   * - 0x008
     - ERR_COUNT
     - RO
     - 0
     - [15:0] bursts of all ports answered SLVERR for crossing 4 KB, saturating at 0xFFFF
   * - 0x00C
     - RD_BEATS
     - RO
     - 0
     - [31:0] R handshakes at all six ports, wrapping
   * - 0x010
     - WR_BEATS
     - RO
     - 0
     - [31:0] W handshakes at all six ports, wrapping
   * - 0x014
     - ID
     - RO
     - 0x48420001
     - constant

A read of CTRL returns the value last accepted at the pclk side. Every accepted CTRL write, including one of the current value, goes to the noc side and is applied at a drain point (see Granule change). BUSY is 1 from an accepted CTRL write until a snapshot taken after the transfer shows the value live at the noc side, and the value is sent again if the snapshot differs. After ``presetn`` BUSY is 1 until a snapshot shows the noc side idle. BUSY is kept at the pclk side, not taken from a snapshot.

PORT_IDLE and the counters are kept on the noc side and reach the pclk side as snapshots through a request and acknowledge handshake. A read returns a value at most 64 ``pclk`` cycles old that is never larger than the true count. Once traffic stops, the value read equals the true count within 64 ``pclk`` cycles. A burst is counted in ERR_COUNT no later than the handshake of its last response.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Outcome
   * - read or write of an unmapped offset, or with ``apb_paddr[1:0]`` not 0
     - PSLVERR, ``apb_prdata`` 0
   * - write to a RO register
     - PSLVERR, no change
   * - CTRL write of a code from 5 to 7
     - PSLVERR, no change
   * - CTRL write while BUSY is 1
     - PSLVERR, no change


Transactions
------------

Acceptance
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Low while any of these holds
   * - ``s_axi_awready``, ``s_axi_arready``
     - the port is in reset, ``cfg_valid`` is low, ``cfg_drain`` is high, its skid register is full (two bursts, which it reaches once the order queue is full)
   * - ``s_axi_wready``
     - the port is in reset, ``cfg_valid`` is low, no AW burst accepted before this cycle has W beats still due, its skid register is full

A port holds at most 38 accepted reads and 68 accepted writes unanswered. W beats are accepted only for a burst whose AW has been accepted, in AW order. The port counts the AW bursts accepted less the W bursts ended by their last beat, and ``s_axi_wready`` is registered from that count after the cycle's handshakes, so the first W beat of a burst is taken one cycle after its AW at the earliest. Tracker entries, slots, credits and a held piece only delay acceptance or issue and never change a result. While a piece is held by the same-ID rule, younger bursts of the same direction at that port wait behind it.

Each channel arbitrates AR and AW round-robin over the six ports, so a waiting piece is granted after at most five grants to other ports. Each port receives at most one R and one B beat per cycle, with channels served round-robin.

Pieces at the channel ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every burst reaches the channel ports as the pieces of the specification's split rules, each on the channel that owns its address. Bursts are split whatever AxCACHE, so a Non-modifiable burst is cut and a WRAP burst sent as INCR pieces, which AXI4 does not allow for Non-modifiable transactions. A piece carries the fields of the AXI ports table. Different pieces of one burst may be served in any order and on different channels. A burst that crosses 4 KB sends no piece.

Response order
~~~~~~~~~~~~~~

At each port, R bursts are returned whole and in the order in which their AR was accepted, whatever their IDs, and are never interleaved. B responses are returned in the order in which their AW was accepted. The beats of a burst carry its data in burst order, which for a WRAP burst is the wrap order starting at its address.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - RRESP of each beat
     - BRESP
   * - every piece OKAY
     - OKAY
     - OKAY
   * - a channel returns SLVERR or DECERR
     - that beat's response as the channel returned it
     - the worst of the pieces' responses, DECERR over SLVERR over OKAY
   * - exclusive read
     - EXOKAY for each OKAY beat, errors as returned
     -
   * - exclusive write that passed
     -
     - EXOKAY, or the channel's error
   * - exclusive write that failed
     -
     - OKAY, or the channel's error
   * - INCR burst that crosses 4 KB
     - SLVERR on each of ``len`` + 1 beats, ``rdata`` 0
     - one SLVERR after all its W beats are accepted and dropped

An INCR burst crosses 4 KB when the last byte of its last beat, at Aligned(address, size) + (``len`` + 1) x 2^size - 1, lies in another 4 KB page than its address. WRAP and FIXED bursts never cross. A crossing burst takes its place in the response order, is counted once in ERR_COUNT and by ``sts_err_burst``, and is checked before the exclusive rules.

Exclusive accesses
~~~~~~~~~~~~~~~~~~

The monitor in the spine holds 16 reservations of {port, AXI ID, address, total bytes}, where total bytes is (``len`` + 1) x 2^size, a power of two from 1 to 128 to which the address is aligned (AXI4). The rules act at each channel's grants. A channel grants an exclusive access only in its own cycle of every eight (Hydrus-BSR specification, Exclusive monitor).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Action
   * - exclusive read granted
     - Sets a reservation. It overwrites the entry of the same {port, AXI ID}, else takes a free entry, else replaces the oldest. An entry that is set again becomes the youngest. Its OKAY beats return EXOKAY.
   * - exclusive write granted
     - Passes if an entry of its {port, AXI ID} holds the same address and total bytes, and then clears that entry. A passed write is performed. A failed one goes to the channel with every strobe low, clears only the entry of its {port, AXI ID} and is not treated as a write. The partition receives the result on ``spn_x`` before the B.
   * - other write granted
     - Clears every reservation whose bytes overlap those of the piece, whatever the strobes: the bytes that AXI4 gives its beats, from its address to the end of its last beat, and for a FIXED piece the one beat at its address. A passed exclusive write counts as such a write for the other reservations.
   * - exclusive read waiting
     - Granted only when the channel has no write outstanding (AW grants less B responses). No new write is granted on the channel while it waits, nor at the edge after its grant.
   * - exclusive write granted, after it
     - No other write is granted on that channel until the write has failed or its B has arrived.

Every decision in a cycle uses the reservations as they stood before it. An exclusive read and a write that overlaps it are never granted in the same cycle, because their bytes lie in one 256 B block and so on one channel, where writes are held while an exclusive read waits.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - exclusive read of X, then exclusive write of X with the same {port, ID}, and no other write to X in between
     - the write passes, is performed and returns EXOKAY
   * - another port's write to X granted between them
     - the exclusive write fails, memory keeps the other write's data
   * - one {port, ID} reads A exclusively, then B, then writes A exclusively
     - the reservation of A was overwritten, so the write to A fails
   * - 17 reservations set without a write
     - the oldest is replaced, and its exclusive write fails
   * - an exclusive read of X and a write overlapping X reach the channel together
     - they are granted in different cycles. A write granted first is answered before the read is granted, and the read returns its data. A write held behind the read clears the reservation when it is granted.
   * - a write to X is outstanding on the channel when an exclusive read of X arrives
     - the read waits until the write's B has arrived, and returns the written data
   * - two ports contend for X, each reading then writing exclusively
     - a failed write clears no other reservation, so in every round of attempts at least one contender passes
   * - an exclusive write of X passes, and another write to X is granted after it
     - the other write is granted only after the exclusive write's B, and memory ends with the other write's data
   * - exclusive write with no reservation of its {port, ID}
     - fails

Ordering where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - one port, same direction, same ID, overlapping bytes
     - performed in acceptance order, because the younger piece is held until the older one is complete. Memory ends with the younger write's data, and a younger read never returns data older than an older read returned.
   * - one port, same direction, same ID, no overlap
     - performed in any order, responses in acceptance order
   * - one port, same direction, different IDs
     - performed in any order, responses in acceptance order
   * - one port, a read and a write that overlap
     - order free (AXI4 sets none between the read and write channels). An initiator that needs one waits for B.
   * - pieces of one burst
     - performed in any order, data and response returned as for one burst
   * - two ports, one address, any directions
     - order free. One address maps to one channel, and the order is the one in which that channel's controller performs them. A read returns the memory contents at its place in that order.
   * - requests during a granule change
     - see Granule change
   * - a burst that crosses 4 KB among other bursts
     - reaches no channel and holds no later piece back, its response keeps its place in acceptance order

Granule change
~~~~~~~~~~~~~~

A CTRL write is applied at a drain point so that one address never maps to two channels at once.

1. The pclk side accepts the write, sets BUSY and sends the value to the noc side.
2. Every port stops accepting AW and AR bursts (``cfg_drain`` high). W beats of accepted bursts and all responses continue.
3. When every port is idle, the new granule is applied to all ports in one cycle.
4. Acceptance resumes and BUSY clears.

A partition registers ``s_axi_awready`` and ``s_axi_arready`` from the ``cfg_`` input register that captures ``cfg_drain``, so both fall at the second ``noc_clk`` edge after ``cfg_drain`` rises at the partition and, unless another condition of Acceptance holds them low, rise at the second edge after it falls.

Every burst is split wholly under one granule. Bursts accepted before the drain use the old granule and bursts accepted after it the new one. A drain lasts as long as the initiators take to complete their accepted bursts, so an initiator that holds ``rready`` or ``bready`` low delays it. Reservations are kept across a change, and sleeping partitions wake on the change of ``cfg_``.

Reset behaviour
~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. An AXI ready output is low at every ``noc_clk`` edge at which the logic behind it samples its synchronized reset asserted, and no AXI valid output is high while that reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - AXI ports
     - APB port and registers
   * - ``noc_rst_n`` alone
     - Every ``noc_clk`` register resets. Transfers accepted before the reset are never answered. Every ready output (``s*_axi_*ready``, ``m*_axi_rready``, ``m*_axi_bready``) stays low until the pclk side has sent CTRL again and the noc copy is valid, and the granule is then the pclk CTRL value. A channel port's ``rready`` and ``bready`` stay low until a piece for the channel first reaches the spine, which can be up to 7 cycles before the request appears at the channel port, since they are registered in the channel slice, which sleeps until then. Reservations are cleared.
     - Transfers continue. BUSY rises when a snapshot shows the noc copy invalid, about 45 ``noc_clk`` and 7 ``pclk`` cycles after the reset begins, and stays 1 until the resent CTRL is applied, so a CTRL write meanwhile gets PSLVERR. A CTRL write accepted before BUSY rises is sent and applied like any other. The counters restart at 0, and a snapshot read may return the count from before the reset for up to 64 ``pclk`` cycles.
   * - ``presetn`` alone
     - Traffic continues and the live configuration is unchanged.
     - Every ``pclk`` register resets. ``apb_pready`` is low while the reset is asserted and until the pclk copy of CTRL has been reloaded from the noc copy. A CTRL write in flight when the reset asserts is applied or dropped as a whole. After ``presetn``, CTRL follows the noc side while BUSY is 1, so a write in flight can still change it; its value is final once BUSY reads 0. The snapshots refresh from the noc side.
   * - both
     - As for ``noc_rst_n`` alone. The granule is 256 B (CTRL reset value).
     - As for ``presetn`` alone, except that the noc copy is not valid. After ``presetn``, ``apb_pready`` stays low until the noc side has left its reset and answered a snapshot, however long ``noc_rst_n`` lasts. Whenever the pclk side leaves reset while the noc copy is not valid, it keeps CTRL at its reset value and sends it.

An access that starts in the first cycle after a reset ends waits with its valid held (or with ``apb_pready`` low) and then completes normally.

Outside this specification
~~~~~~~~~~~~~~~~~~~~~~~~~~

The following break AXI4 and are neither generated by the testbench nor detected by the design: a reserved burst type, a WRAP burst whose length is not 2, 4, 8 or 16 or whose address is not aligned to its size, a FIXED burst of more than 16 beats, a write whose W beat count differs from its length, an exclusive access that breaks the AXI4 exclusive rules, and a transfer wider than the port. A channel controller that returns EXOKAY or an ID that it was not sent is outside it as well.
