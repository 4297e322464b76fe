module hbsr_xbar
  import hbsr_pkg::*;
#(
  parameter int W_SLOTS = 7
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_en,
  input  logic                                  cfg_valid,

  // read pieces from the ports
  input  logic [PORTS-1:0]                      ar_valid,
  input  logic [PORTS-1:0][CHAN_W-1:0]          ar_chan,
  input  logic [PORTS-1:0][TIDX_W-1:0]          ar_idx,
  input  logic [PORTS-1:0][AXI_ID_W-1:0]        ar_axid,
  input  logic [PORTS-1:0][ADDR_W-1:0]          ar_addr,
  input  logic [PORTS-1:0][PLEN_W-1:0]          ar_len,
  input  logic [PORTS-1:0][2:0]                 ar_size,
  input  logic [PORTS-1:0][1:0]                 ar_burst,
  input  logic [PORTS-1:0]                      ar_lock,
  input  logic [PORTS-1:0][3:0]                 ar_cache,
  input  logic [PORTS-1:0][2:0]                 ar_prot,
  input  logic [PORTS-1:0][3:0]                 ar_qos,
  output logic [PORTS-1:0][CHANNELS-1:0]        ar_credit,

  // write pieces from the ports
  input  logic [PORTS-1:0]                      aw_valid,
  input  logic [PORTS-1:0][CHAN_W-1:0]          aw_chan,
  input  logic [PORTS-1:0][TIDX_W-1:0]          aw_idx,
  input  logic [PORTS-1:0][AXI_ID_W-1:0]        aw_axid,
  input  logic [PORTS-1:0][ADDR_W-1:0]          aw_addr,
  input  logic [PORTS-1:0][PLEN_W-1:0]          aw_len,
  input  logic [PORTS-1:0][2:0]                 aw_size,
  input  logic [PORTS-1:0][1:0]                 aw_burst,
  input  logic [PORTS-1:0]                      aw_lock,
  input  logic [PORTS-1:0][3:0]                 aw_cache,
  input  logic [PORTS-1:0][2:0]                 aw_prot,
  input  logic [PORTS-1:0][3:0]                 aw_qos,
  output logic [PORTS-1:0][CHANNELS-1:0]        aw_credit,

  // write data pulls
  output logic [PORTS-1:0][CHANNELS-1:0]        w_credit,
  input  logic [PORTS-1:0]                      w_valid,
  input  logic [PORTS-1:0][DATA_W-1:0]          w_data,
  input  logic [PORTS-1:0][STRB_W-1:0]          w_strb,
  input  logic [PORTS-1:0]                      w_last,

  // responses to the ports
  output logic [PORTS-1:0]                      r_valid,
  output logic [PORTS-1:0][TIDX_W-1:0]          r_idx,
  output logic [PORTS-1:0][DATA_W-1:0]          r_data,
  output logic [PORTS-1:0][1:0]                 r_resp,
  output logic [PORTS-1:0]                      r_last,
  output logic [PORTS-1:0]                      b_valid,
  output logic [PORTS-1:0][TIDX_W-1:0]          b_idx,
  output logic [PORTS-1:0][1:0]                 b_resp,

  // channel ports
  output logic [CHANNELS-1:0]                   m_arvalid,
  input  logic [CHANNELS-1:0]                   m_arready,
  output logic [CHANNELS-1:0][CID_W-1:0]        m_arid,
  output logic [CHANNELS-1:0][ADDR_W-1:0]       m_araddr,
  output logic [CHANNELS-1:0][7:0]              m_arlen,
  output logic [CHANNELS-1:0][2:0]              m_arsize,
  output logic [CHANNELS-1:0][1:0]              m_arburst,
  output logic [CHANNELS-1:0][3:0]              m_arcache,
  output logic [CHANNELS-1:0][2:0]              m_arprot,
  output logic [CHANNELS-1:0][3:0]              m_arqos,
  output logic [CHANNELS-1:0]                   m_awvalid,
  input  logic [CHANNELS-1:0]                   m_awready,
  output logic [CHANNELS-1:0][CID_W-1:0]        m_awid,
  output logic [CHANNELS-1:0][ADDR_W-1:0]       m_awaddr,
  output logic [CHANNELS-1:0][7:0]              m_awlen,
  output logic [CHANNELS-1:0][2:0]              m_awsize,
  output logic [CHANNELS-1:0][1:0]              m_awburst,
  output logic [CHANNELS-1:0][3:0]              m_awcache,
  output logic [CHANNELS-1:0][2:0]              m_awprot,
  output logic [CHANNELS-1:0][3:0]              m_awqos,
  output logic [CHANNELS-1:0]                   m_wvalid,
  input  logic [CHANNELS-1:0]                   m_wready,
  output logic [CHANNELS-1:0][DATA_W-1:0]       m_wdata,
  output logic [CHANNELS-1:0][STRB_W-1:0]       m_wstrb,
  output logic [CHANNELS-1:0]                   m_wlast,
  input  logic [CHANNELS-1:0]                   m_bvalid,
  output logic [CHANNELS-1:0]                   m_bready,
  input  logic [CHANNELS-1:0][CID_W-1:0]        m_bid,
  input  logic [CHANNELS-1:0][1:0]              m_bresp,
  input  logic [CHANNELS-1:0]                   m_rvalid,
  output logic [CHANNELS-1:0]                   m_rready,
  input  logic [CHANNELS-1:0][CID_W-1:0]        m_rid,
  input  logic [CHANNELS-1:0][DATA_W-1:0]       m_rdata,
  input  logic [CHANNELS-1:0][1:0]              m_rresp,
  input  logic [CHANNELS-1:0]                   m_rlast,

  // grants as seen by the exclusive monitor, from the output registers
  output logic [CHANNELS-1:0]                   mon_ar_new,
  output logic [CHANNELS-1:0]                   mon_ar_lock,
  output logic [CHANNELS-1:0][AXI_ID_W-1:0]     mon_ar_axid,
  output logic [CHANNELS-1:0][PLEN_W-1:0]       mon_ar_len,
  output logic [CHANNELS-1:0]                   mon_aw_new,
  output logic [CHANNELS-1:0]                   mon_aw_lock,
  output logic [CHANNELS-1:0][AXI_ID_W-1:0]     mon_aw_axid,
  output logic [CHANNELS-1:0][PLEN_W-1:0]       mon_aw_len,
  input  logic                                  mon_result_valid,
  input  logic [CHAN_W-1:0]                     mon_result_chan,
  input  logic                                  mon_result_pass,

  // requests that the exclusive monitor must wake for
  output logic                                  mon_lock_wait,
  output logic                                  mon_aw_wait
);

  localparam int R_W = TIDX_W + DATA_W + 2 + 1;
  localparam int B_W = TIDX_W + 2;
  localparam int OUT_W = 8;

  logic [CHANNELS-1:0][PORTS-1:0]    ar_grant;
  logic [CHANNELS-1:0]               ar_load;
  logic [CHANNELS-1:0]               ar_lock_waiting;
  logic [CHANNELS-1:0]               ar_lock_wait_q;
  logic [CHANNELS-1:0][PORTS-1:0]    aw_grant;
  logic [CHANNELS-1:0]               aw_load;
  logic [CHANNELS-1:0][PORT_W-1:0]   aw_load_port;
  logic [CHANNELS-1:0][PLEN_W-1:0]   aw_load_len;
  logic [CHANNELS-1:0]               aw_load_lock;
  logic [CHANNELS-1:0]               aw_lock_waiting;
  logic [CHANNELS-1:0][PORT_W-1:0]   ar_load_port;
  logic [CHANNELS-1:0][PLEN_W-1:0]   ar_load_len;
  logic [CHANNELS-1:0]               ar_load_lock;

  logic [CHANNELS-1:0]               ar_allow_lock;
  logic [CHANNELS-1:0]               aw_allow_plain;
  logic [CHANNELS-1:0]               aw_allow_lock;
  logic [CHANNELS-1:0]               order_space;
  logic [CHANNELS-1:0][OUT_W-1:0]    writes_out;
  logic [CHANNELS-1:0][OUT_W-1:0]    writes_out_next;
  logic [CHANNELS-1:0]               writes_none;
  logic [CHANNELS-1:0]               writes_full;
  logic [CHANNELS-1:0]               aw_sent;
  logic [CHANNELS-1:0]               writes_up;
  logic [CHANNELS-1:0]               writes_down;
  logic [CHANNELS-1:0]               b_done;
  logic [CHANNELS-1:0]               excl_block;
  logic [CHANNELS-1:0][CID_W-1:0]    excl_id;
  logic [CHANNELS-1:0]               excl_result;
  logic [2:0]                        excl_slot;
  logic [CHANNELS-1:0]               slot_mine;

  logic [CHANNELS-1:0]               pull_req;
  logic [CHANNELS-1:0][PORTS-1:0]    pull_port;
  logic [CHANNELS-1:0]               pull_grant;
  logic [PORTS-1:0][CHANNELS-1:0]    pull_match;

  logic [CHANNELS-1:0]               r_cand_valid;
  logic [CHANNELS-1:0][PORT_W-1:0]   r_cand_port;
  logic [CHANNELS-1:0]               r_commit;
  logic [CHANNELS-1:0][PORTS-1:0]    r_select;
  logic [CHANNELS-1:0][R_W-1:0]      r_head;
  logic [PORTS-1:0][CHANNELS-1:0]    r_match;
  logic [CHANNELS-1:0]               b_cand_valid;
  logic [CHANNELS-1:0][PORT_W-1:0]   b_cand_port;
  logic [CHANNELS-1:0]               b_commit;
  logic [CHANNELS-1:0][PORTS-1:0]    b_select;
  logic [CHANNELS-1:0][B_W-1:0]      b_head;
  logic [PORTS-1:0][CHANNELS-1:0]    b_match;

  logic [CHANNELS-1:0][PLEN_W-1:0]   ar_out_len;
  logic [CHANNELS-1:0][PLEN_W-1:0]   aw_out_len;

  // clock gates of the channel and port slices
  logic [CHANNELS-1:0]               chan_wake;
  logic [CHANNELS-1:0]               chan_enable;
  logic [CHANNELS-1:0]               chan_clk;
  logic [PORTS-1:0]                  port_wake;
  logic [PORTS-1:0]                  port_enable;
  logic [PORTS-1:0]                  port_clk;
  logic [CHANNELS-1:0]               ar_waiting;
  logic [CHANNELS-1:0]               aw_waiting;
  logic [CHANNELS-1:0]               ar_busy;
  logic [CHANNELS-1:0]               aw_busy;
  logic [CHANNELS-1:0]               w_busy;
  logic [CHANNELS-1:0]               r_busy;
  logic [CHANNELS-1:0]               b_busy;
  logic [CHANNELS-1:0][OUT_W-1:0]    reads_out;
  logic [CHANNELS-1:0]               reads_none;
  logic [CHANNELS-1:0]               ar_sent;
  logic [CHANNELS-1:0]               r_done;

  // channel slices at the east end
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic [PORTS-1:0] ar_hit;
    logic [PORTS-1:0] aw_hit;

    // the slice sleeps while no piece waits, no transfer is outstanding and nothing moves inside it
    assign chan_wake[c] = ar_waiting[c] | aw_waiting[c] | ar_busy[c] | aw_busy[c] | !reads_none[c] | !writes_none[c]
                        | w_busy[c] | r_busy[c] | b_busy[c] | excl_block[c] | ar_lock_wait_q[c];

    hbsr_clk_ctrl u_clk_ctrl (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .wake    (chan_wake[c]),
      .enable  (chan_enable[c]),
      .gclk    (chan_clk[c])
    );

    for (genvar p = 0; p < PORTS; p++) begin : g_hit
      assign ar_hit[p] = ar_valid[p] && ar_chan[p] == CHAN_W'(c);
      assign aw_hit[p] = aw_valid[p] && aw_chan[p] == CHAN_W'(c);
    end

    hbsr_xbar_issue u_ar (
      .clk          (clk),
      .gclk         (chan_clk[c]),
      .enable       (chan_enable[c]),
      .test_en      (test_en),
      .rst_n        (rst_n),
      .in_valid     (ar_hit),
      .in_idx       (ar_idx),
      .in_axid      (ar_axid),
      .in_addr      (ar_addr),
      .in_len       (ar_len),
      .in_size      (ar_size),
      .in_burst     (ar_burst),
      .in_lock      (ar_lock),
      .in_cache     (ar_cache),
      .in_prot      (ar_prot),
      .in_qos       (ar_qos),
      .allow_plain  (1'b1),
      .allow_lock   (ar_allow_lock[c]),
      .lock_waiting (ar_lock_waiting[c]),
      .waiting      (ar_waiting[c]),
      .busy         (ar_busy[c]),
      .grant        (ar_grant[c]),
      .load         (ar_load[c]),
      .load_port    (ar_load_port[c]),
      .load_len     (ar_load_len[c]),
      .load_lock    (ar_load_lock[c]),
      .out_valid    (m_arvalid[c]),
      .out_ready    (m_arready[c]),
      .out_new      (mon_ar_new[c]),
      .out_id       (m_arid[c]),
      .out_axid     (mon_ar_axid[c]),
      .out_addr     (m_araddr[c]),
      .out_len      (ar_out_len[c]),
      .out_size     (m_arsize[c]),
      .out_burst    (m_arburst[c]),
      .out_lock     (mon_ar_lock[c]),
      .out_cache    (m_arcache[c]),
      .out_prot     (m_arprot[c]),
      .out_qos      (m_arqos[c])
    );

    hbsr_xbar_issue u_aw (
      .clk          (clk),
      .gclk         (chan_clk[c]),
      .enable       (chan_enable[c]),
      .test_en      (test_en),
      .rst_n        (rst_n),
      .in_valid     (aw_hit),
      .in_idx       (aw_idx),
      .in_axid      (aw_axid),
      .in_addr      (aw_addr),
      .in_len       (aw_len),
      .in_size      (aw_size),
      .in_burst     (aw_burst),
      .in_lock      (aw_lock),
      .in_cache     (aw_cache),
      .in_prot      (aw_prot),
      .in_qos       (aw_qos),
      .allow_plain  (aw_allow_plain[c]),
      .allow_lock   (aw_allow_lock[c]),
      .lock_waiting (aw_lock_waiting[c]),
      .waiting      (aw_waiting[c]),
      .busy         (aw_busy[c]),
      .grant        (aw_grant[c]),
      .load         (aw_load[c]),
      .load_port    (aw_load_port[c]),
      .load_len     (aw_load_len[c]),
      .load_lock    (aw_load_lock[c]),
      .out_valid    (m_awvalid[c]),
      .out_ready    (m_awready[c]),
      .out_new      (mon_aw_new[c]),
      .out_id       (m_awid[c]),
      .out_axid     (mon_aw_axid[c]),
      .out_addr     (m_awaddr[c]),
      .out_len      (aw_out_len[c]),
      .out_size     (m_awsize[c]),
      .out_burst    (m_awburst[c]),
      .out_lock     (mon_aw_lock[c]),
      .out_cache    (m_awcache[c]),
      .out_prot     (m_awprot[c]),
      .out_qos      (m_awqos[c])
    );

    assign m_arlen[c] = {(8 - PLEN_W)'(0), ar_out_len[c]};
    assign m_awlen[c] = {(8 - PLEN_W)'(0), aw_out_len[c]};
    assign mon_ar_len[c] = ar_out_len[c];
    assign mon_aw_len[c] = aw_out_len[c];

    // writes granted and not yet answered
    assign b_done[c] = m_bvalid[c] & m_bready[c];

    // writes are counted when the channel takes them, and a granted write that still waits in the output
    // register is seen from its valid, so awready does not reach the count through the grant
    assign aw_sent[c] = m_awvalid[c] & m_awready[c];
    assign writes_up[c] = aw_sent[c] & !b_done[c];
    assign writes_down[c] = b_done[c] & !aw_sent[c];

    // the sums and compares hang off the count alone, and the port handshakes only select among them
    always_comb begin
      writes_out_next[c] = writes_out[c];
      if (writes_up[c]) begin
        writes_out_next[c] = writes_out[c] + 1'b1;
      end else if (writes_down[c]) begin
        writes_out_next[c] = writes_out[c] - 1'b1;
      end
    end

    // the flags are kept as registers so that the grant does not wait on a compare of the count
    always_ff @(posedge chan_clk[c]) begin
      if (!rst_n) begin
        writes_out[c] <= '0;
        writes_none[c] <= 1'b1;
        writes_full[c] <= 1'b0;
      end else begin
        writes_out[c] <= writes_out_next[c];
        if (writes_up[c]) begin
          writes_none[c] <= 1'b0;
          writes_full[c] <= writes_out[c] >= OUT_W'(253);
        end else if (writes_down[c]) begin
          writes_none[c] <= writes_out[c] == OUT_W'(1);
          writes_full[c] <= writes_out[c] == '1;
        end
      end
    end

    // reads sent and not yet answered by their last beat. a beat of an id that names no
    // port was never sent, so it leaves the count alone.
    assign ar_sent[c] = m_arvalid[c] & m_arready[c];
    assign r_done[c] = m_rvalid[c] & m_rready[c] & m_rlast[c] & !reads_none[c]
                     & (m_rid[c][CID_W-1 -: PORT_W] < PORT_W'(PORTS));

    always_ff @(posedge chan_clk[c]) begin
      if (!rst_n) begin
        reads_out[c] <= '0;
        reads_none[c] <= 1'b1;
      end else if (ar_sent[c] && !r_done[c]) begin
        reads_out[c] <= reads_out[c] + 1'b1;
        reads_none[c] <= 1'b0;
      end else if (r_done[c] && !ar_sent[c]) begin
        reads_out[c] <= reads_out[c] - 1'b1;
        reads_none[c] <= reads_out[c] == OUT_W'(1);
      end
    end

    // a granted exclusive write holds the channel's writes until it fails or its b arrives
    assign excl_result[c] = mon_result_valid && mon_result_chan == CHAN_W'(c);

    always_ff @(posedge chan_clk[c]) begin
      if (!rst_n) begin
        excl_block[c] <= 1'b0;
      end else if (mon_aw_new[c] && mon_aw_lock[c]) begin
        excl_block[c] <= 1'b1;
      end else if (excl_result[c] && !mon_result_pass) begin
        excl_block[c] <= 1'b0;
      end else if (b_done[c] && m_bid[c] == excl_id[c]) begin
        excl_block[c] <= 1'b0;
      end
    end

    always_ff @(posedge chan_clk[c]) begin
      if (mon_aw_new[c] && mon_aw_lock[c]) begin
        excl_id[c] <= m_awid[c];
      end
    end

    // channel rules of the exclusive monitor. the waiting flag is registered, and an exclusive
    // read is granted only once writes have seen it for a cycle, so both sides read one value.
    // the flag also holds writes in the cycle after that grant, while the monitor still
    // compares with the entry that the read is about to set.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ar_lock_wait_q[c] <= 1'b0;
      end else begin
        ar_lock_wait_q[c] <= ar_lock_waiting[c];
      end
    end

    assign slot_mine[c] = excl_slot == {CHAN_W'(c), 1'b0};
    assign ar_allow_lock[c] = slot_mine[c] && ar_lock_wait_q[c] && writes_none[c] && !m_awvalid[c];
    assign aw_allow_plain[c] = !ar_lock_wait_q[c]
                             & !excl_block[c]
                             & !(mon_aw_new[c] & mon_aw_lock[c])
                             & order_space[c]
                             & !writes_full[c];
    assign aw_allow_lock[c] = aw_allow_plain[c] & slot_mine[c];

    hbsr_xbar_wch #(
      .BEAT_SLOTS (W_SLOTS)
    ) u_w (
      .clk          (chan_clk[c]),
      .rst_n        (rst_n),
      .push         (aw_load[c]),
      .push_port    (aw_load_port[c]),
      .push_len     (aw_load_len[c]),
      .push_lock    (aw_load_lock[c]),
      .order_space  (order_space[c]),
      .result_valid (excl_result[c]),
      .result_pass  (mon_result_pass),
      .pull_req     (pull_req[c]),
      .pull_port    (pull_port[c]),
      .pull_grant   (pull_grant[c]),
      .beat_data    (w_data),
      .beat_strb    (w_strb),
      .beat_last    (w_last),
      .m_wvalid     (m_wvalid[c]),
      .m_wdata      (m_wdata[c]),
      .m_wstrb      (m_wstrb[c]),
      .m_wlast      (m_wlast[c]),
      .m_wready     (m_wready[c]),
      .busy         (w_busy[c])
    );

    hbsr_xbar_rsp #(
      .W (R_W)
    ) u_r (
      .clk         (chan_clk[c]),
      .rst_n       (rst_n),
      .enable      (cfg_valid),
      .in_valid    (m_rvalid[c]),
      .in_port     (m_rid[c][CID_W-1 -: PORT_W]),
      .in_data     ({m_rid[c][TIDX_W-1:0], m_rdata[c], m_rresp[c], m_rlast[c]}),
      .in_ready    (m_rready[c]),
      .cand_valid  (r_cand_valid[c]),
      .cand_port   (r_cand_port[c]),
      .commit_next (r_commit[c]),
      .select      (r_select[c]),
      .head_data   (r_head[c]),
      .busy        (r_busy[c])
    );

    hbsr_xbar_rsp #(
      .W (B_W)
    ) u_b (
      .clk         (chan_clk[c]),
      .rst_n       (rst_n),
      .enable      (cfg_valid),
      .in_valid    (m_bvalid[c]),
      .in_port     (m_bid[c][CID_W-1 -: PORT_W]),
      .in_data     ({m_bid[c][TIDX_W-1:0], m_bresp[c]}),
      .in_ready    (m_bready[c]),
      .cand_valid  (b_cand_valid[c]),
      .cand_port   (b_cand_port[c]),
      .commit_next (b_commit[c]),
      .select      (b_select[c]),
      .head_data   (b_head[c]),
      .busy        (b_busy[c])
    );
  end

  // channel c may grant an exclusive access only in slot 2c, so the monitor sees at most one
  // every other cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excl_slot <= '0;
    end else begin
      excl_slot <= excl_slot + 1'b1;
    end
  end

  // per port arbiters of w pulls, r and b
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [CHANNELS-1:0] pull_want;
    logic [CHANNELS-1:0] r_want;
    logic [CHANNELS-1:0] b_want;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_want
      assign pull_want[c] = pull_req[c] & pull_port[c][p];
      assign r_want[c] = r_cand_valid[c] && r_cand_port[c] == PORT_W'(p);
      assign b_want[c] = b_cand_valid[c] && b_cand_port[c] == PORT_W'(p);
    end

    // a skid commits a beat to this port only after its candidate named the port, which wakes
    // the data registers in time for the edge after the commit
    assign port_wake[p] = |{r_want, b_want};

    hbsr_clk_ctrl u_clk_ctrl (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .wake    (port_wake[p]),
      .enable  (port_enable[p]),
      .gclk    (port_clk[p])
    );

    hbsr_xbar_arb #(
      .N (CHANNELS)
    ) u_pull_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .req     (pull_want),
      .advance (1'b1),
      .grant   (pull_match[p])
    );

    hbsr_xbar_arb #(
      .N (CHANNELS)
    ) u_r_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .req     (r_want),
      .advance (1'b1),
      .grant   (r_match[p])
    );

    hbsr_xbar_arb #(
      .N (CHANNELS)
    ) u_b_arb (
      .clk     (clk),
      .rst_n   (rst_n),
      .req     (b_want),
      .advance (1'b1),
      .grant   (b_match[p])
    );
  end

  // a beat whose id names no port is dropped rather than left to block its channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pull_grant[c] = 1'b0;
      r_commit[c] = r_cand_valid[c] && r_cand_port[c] >= PORT_W'(PORTS);
      b_commit[c] = b_cand_valid[c] && b_cand_port[c] >= PORT_W'(PORTS);
      for (int p = 0; p < PORTS; p++) begin
        pull_grant[c] = pull_grant[c] | pull_match[p][c];
        r_commit[c] = r_commit[c] | r_match[p][c];
        b_commit[c] = b_commit[c] | b_match[p][c];
      end
    end
  end

  // credit and pull pulses toward the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credit <= '0;
      aw_credit <= '0;
      w_credit <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          ar_credit[p][c] <= ar_grant[c][p];
          aw_credit[p][c] <= aw_grant[c][p];
        end
      end
      w_credit <= pull_match;
    end
  end

  // port side picks the channel bus that carries its beat
  for (genvar p = 0; p < PORTS; p++) begin : g_out
    logic [R_W-1:0] r_pick;
    logic [B_W-1:0] b_pick;
    logic           r_any;
    logic           b_any;

    always_comb begin
      r_pick = '0;
      b_pick = '0;
      r_any = 1'b0;
      b_any = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        r_pick = r_pick | ({R_W{r_select[c][p]}} & r_head[c]);
        b_pick = b_pick | ({B_W{b_select[c][p]}} & b_head[c]);
        r_any = r_any | r_select[c][p];
        b_any = b_any | b_select[c][p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r_valid[p] <= 1'b0;
        b_valid[p] <= 1'b0;
      end else begin
        r_valid[p] <= r_any;
        b_valid[p] <= b_any;
      end
    end

    always_ff @(posedge port_clk[p]) begin
      if (r_any) begin
        {r_idx[p], r_data[p], r_resp[p], r_last[p]} <= r_pick;
      end
      if (b_any) begin
        {b_idx[p], b_resp[p]} <= b_pick;
      end
    end
  end

  assign mon_lock_wait = |{ar_lock_waiting, aw_lock_waiting};
  assign mon_aw_wait = |aw_waiting;

  // w_valid repeats what the pull pipeline knows, reads push no w order, and the data registers
  // toward a port need no enable of their own
  logic unused_inputs;
  assign unused_inputs = &{1'b0, w_valid, ar_load, ar_load_port, ar_load_len, ar_load_lock, port_enable};

endmodule
