module hbsr_port
  import hbsr_pkg::*;
(
  input  logic                noc_clk,
  input  logic                noc_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // axi subordinate port
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [AXI_ID_W-1:0] s_axi_awid,
  input  logic [ADDR_W-1:0]   s_axi_awaddr,
  input  logic [7:0]          s_axi_awlen,
  input  logic [2:0]          s_axi_awsize,
  input  logic [1:0]          s_axi_awburst,
  input  logic                s_axi_awlock,
  input  logic [3:0]          s_axi_awcache,
  input  logic [2:0]          s_axi_awprot,
  input  logic [3:0]          s_axi_awqos,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [DATA_W-1:0]   s_axi_wdata,
  input  logic [STRB_W-1:0]   s_axi_wstrb,
  input  logic                s_axi_wlast,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [AXI_ID_W-1:0] s_axi_bid,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [AXI_ID_W-1:0] s_axi_arid,
  input  logic [ADDR_W-1:0]   s_axi_araddr,
  input  logic [7:0]          s_axi_arlen,
  input  logic [2:0]          s_axi_arsize,
  input  logic [1:0]          s_axi_arburst,
  input  logic                s_axi_arlock,
  input  logic [3:0]          s_axi_arcache,
  input  logic [2:0]          s_axi_arprot,
  input  logic [3:0]          s_axi_arqos,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [AXI_ID_W-1:0] s_axi_rid,
  output logic [DATA_W-1:0]   s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rlast,

  // read pieces to the spine
  output logic                spn_ar_valid,
  output logic [CHAN_W-1:0]   spn_ar_chan,
  output logic [TIDX_W-1:0]   spn_ar_idx,
  output logic [AXI_ID_W-1:0] spn_ar_axid,
  output logic [ADDR_W-1:0]   spn_ar_addr,
  output logic [PLEN_W-1:0]   spn_ar_len,
  output logic [2:0]          spn_ar_size,
  output logic [1:0]          spn_ar_burst,
  output logic                spn_ar_lock,
  output logic [3:0]          spn_ar_cache,
  output logic [2:0]          spn_ar_prot,
  output logic [3:0]          spn_ar_qos,
  input  logic [CHANNELS-1:0] spn_ar_credit,

  // write pieces to the spine
  output logic                spn_aw_valid,
  output logic [CHAN_W-1:0]   spn_aw_chan,
  output logic [TIDX_W-1:0]   spn_aw_idx,
  output logic [AXI_ID_W-1:0] spn_aw_axid,
  output logic [ADDR_W-1:0]   spn_aw_addr,
  output logic [PLEN_W-1:0]   spn_aw_len,
  output logic [2:0]          spn_aw_size,
  output logic [1:0]          spn_aw_burst,
  output logic                spn_aw_lock,
  output logic [3:0]          spn_aw_cache,
  output logic [2:0]          spn_aw_prot,
  output logic [3:0]          spn_aw_qos,
  input  logic [CHANNELS-1:0] spn_aw_credit,

  // write data pulled by the spine
  input  logic [CHANNELS-1:0] spn_w_credit,
  output logic                spn_w_valid,
  output logic [DATA_W-1:0]   spn_w_data,
  output logic [STRB_W-1:0]   spn_w_strb,
  output logic                spn_w_last,

  // responses from the spine
  input  logic                spn_r_valid,
  input  logic [TIDX_W-1:0]   spn_r_idx,
  input  logic [DATA_W-1:0]   spn_r_data,
  input  logic [1:0]          spn_r_resp,
  input  logic                spn_r_last,
  input  logic                spn_b_valid,
  input  logic [TIDX_W-1:0]   spn_b_idx,
  input  logic [1:0]          spn_b_resp,
  input  logic                spn_x_valid,
  input  logic [TIDX_W-1:0]   spn_x_idx,
  input  logic                spn_x_pass,

  // configuration and status
  input  logic                cfg_valid,
  input  logic [GRAN_W-1:0]   cfg_granule,
  input  logic                cfg_drain,
  output logic                sts_idle,
  output logic                sts_rd_beat,
  output logic                sts_wr_beat,
  output logic                sts_err_burst
);

  localparam int PIECE_W = TIDX_W + AXI_ID_W + ADDR_W + PLEN_W + 3 + 2 + 1 + 4 + 3 + 4;

  logic                rst_n;
  logic                clk;
  logic                clk_en;
  logic                wake;

  logic [GRAN_W-1:0]   granule;
  logic                drain;
  logic                cfg_change;
  logic                accepting;

  logic                aw_valid;
  logic                aw_ready;
  logic [AXI_ID_W-1:0] aw_id;
  logic [ADDR_W-1:0]   aw_addr;
  logic [7:0]          aw_len;
  logic [2:0]          aw_size;
  logic [1:0]          aw_burst;
  logic                aw_lock;
  logic [3:0]          aw_cache;
  logic [2:0]          aw_prot;
  logic [3:0]          aw_qos;
  logic                w_valid;
  logic                w_ready;
  logic [DATA_W-1:0]   w_data;
  logic [STRB_W-1:0]   w_strb;
  logic                w_last;
  logic                ar_valid;
  logic                ar_ready;
  logic [AXI_ID_W-1:0] ar_id;
  logic [ADDR_W-1:0]   ar_addr;
  logic [7:0]          ar_len;
  logic [2:0]          ar_size;
  logic [1:0]          ar_burst;
  logic                ar_lock;
  logic [3:0]          ar_cache;
  logic [2:0]          ar_prot;
  logic [3:0]          ar_qos;

  logic                split_ar_ready;
  logic                split_aw_ready;
  logic                buf_w_ready;

  logic                rp_valid;
  logic                rp_ready;
  logic [CHAN_W-1:0]   rp_chan;
  logic [TIDX_W-1:0]   rp_idx;
  logic [AXI_ID_W-1:0] rp_axid;
  logic [ADDR_W-1:0]   rp_addr;
  logic [PLEN_W-1:0]   rp_len;
  logic [2:0]          rp_size;
  logic [1:0]          rp_burst;
  logic                rp_lock;
  logic [3:0]          rp_cache;
  logic [2:0]          rp_prot;
  logic [3:0]          rp_qos;
  logic                wp_valid;
  logic                wp_ready;
  logic [CHAN_W-1:0]   wp_chan;
  logic [TIDX_W-1:0]   wp_idx;
  logic [AXI_ID_W-1:0] wp_axid;
  logic [ADDR_W-1:0]   wp_addr;
  logic [PLEN_W-1:0]   wp_len;
  logic [2:0]          wp_size;
  logic [1:0]          wp_burst;
  logic                wp_lock;
  logic [3:0]          wp_cache;
  logic [2:0]          wp_prot;
  logic [3:0]          wp_qos;

  logic                rd_busy;
  logic                wr_busy;
  logic                arq_busy;
  logic                awq_busy;
  logic                rd_err_burst;
  logic                wr_err_burst;
  logic [2:0]          err_pending;
  logic [3:0]          err_count;

  // reset and clock
  hbsr_rst_sync u_rst_sync (
    .clk         (noc_clk),
    .rst_async_n (noc_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  assign wake = rd_busy | wr_busy | arq_busy | awq_busy | aw_valid | w_valid | ar_valid | cfg_change;

  hbsr_clk_ctrl u_clk_ctrl (
    .clk     (noc_clk),
    .rst_n   (rst_n),
    .test_en (scan_en),
    .wake    (wake),
    .enable  (clk_en),
    .gclk    (clk)
  );

  // port registers on the free-running clock
  hbsr_axi_in u_axi_in (
    .clk_free      (noc_clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_granule   (cfg_granule),
    .cfg_drain     (cfg_drain),
    .granule       (granule),
    .drain         (drain),
    .cfg_change    (cfg_change),
    .accepting     (accepting),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awlock  (s_axi_awlock),
    .s_axi_awcache (s_axi_awcache),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awqos   (s_axi_awqos),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arlock  (s_axi_arlock),
    .s_axi_arcache (s_axi_arcache),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arqos   (s_axi_arqos),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .aw_size       (aw_size),
    .aw_burst      (aw_burst),
    .aw_lock       (aw_lock),
    .aw_cache      (aw_cache),
    .aw_prot       (aw_prot),
    .aw_qos        (aw_qos),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .w_last        (w_last),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .ar_size       (ar_size),
    .ar_burst      (ar_burst),
    .ar_lock       (ar_lock),
    .ar_cache      (ar_cache),
    .ar_prot       (ar_prot),
    .ar_qos        (ar_qos)
  );

  // a skid entry leaves only on an edge that reaches the gated logic
  assign ar_ready = split_ar_ready & clk_en;
  assign aw_ready = split_aw_ready & clk_en;
  assign w_ready = buf_w_ready & clk_en;

  // read path
  logic                rd_free_ok;
  logic [TIDX_W-1:0]   rd_free_idx;
  logic                rd_hazard;
  logic                rd_check_load;
  logic                rd_check_older;
  logic [AXI_ID_W-1:0] rd_check_axid;
  logic [11:0]         rd_check_block;
  logic [7:0]          rd_check_lo;
  logic [7:0]          rd_check_hi;
  logic                rd_alloc;
  logic [AXI_ID_W-1:0] rd_alloc_axid;
  logic [11:0]         rd_alloc_block;
  logic [7:0]          rd_alloc_lo;
  logic [7:0]          rd_alloc_hi;
  logic [PLEN_W-1:0]   rd_alloc_len;
  logic [SLOT_W-1:0]   rd_alloc_base;
  logic [SLOT_W:0]     rd_slot_free;
  logic                rd_order_push;
  logic [AXI_ID_W-1:0] rd_order_axid;
  logic [7:0]          rd_order_len;
  logic                rd_order_excl;
  logic                rd_order_err;
  logic                rd_order_room;
  logic                rd_beat_valid;
  logic [SLOT_W-1:0]   rd_beat_slot;
  logic [DATA_W-1:0]   rd_beat_data;
  logic [1:0]          rd_beat_resp;
  logic                rd_split_busy;
  logic                rd_track_busy;
  logic                rd_reasm_busy;

  hbsr_rd_split u_rd_split (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_granule  (granule),
    .ar_valid     (ar_valid),
    .ar_ready     (split_ar_ready),
    .ar_id        (ar_id),
    .ar_addr      (ar_addr),
    .ar_len       (ar_len),
    .ar_size      (ar_size),
    .ar_burst     (ar_burst),
    .ar_lock      (ar_lock),
    .ar_cache     (ar_cache),
    .ar_prot      (ar_prot),
    .ar_qos       (ar_qos),
    .order_push   (rd_order_push),
    .order_axid   (rd_order_axid),
    .order_len    (rd_order_len),
    .order_excl   (rd_order_excl),
    .order_err    (rd_order_err),
    .order_room   (rd_order_room),
    .free_ok      (rd_free_ok),
    .free_idx     (rd_free_idx),
    .slot_free    (rd_slot_free),
    .hazard       (rd_hazard),
    .check_load   (rd_check_load),
    .check_older  (rd_check_older),
    .check_axid   (rd_check_axid),
    .check_block  (rd_check_block),
    .check_lo     (rd_check_lo),
    .check_hi     (rd_check_hi),
    .alloc        (rd_alloc),
    .alloc_axid   (rd_alloc_axid),
    .alloc_block  (rd_alloc_block),
    .alloc_lo     (rd_alloc_lo),
    .alloc_hi     (rd_alloc_hi),
    .alloc_len    (rd_alloc_len),
    .rp_valid     (rp_valid),
    .rp_ready     (rp_ready),
    .rp_chan      (rp_chan),
    .rp_idx       (rp_idx),
    .rp_axid      (rp_axid),
    .rp_addr      (rp_addr),
    .rp_len       (rp_len),
    .rp_size      (rp_size),
    .rp_burst     (rp_burst),
    .rp_lock      (rp_lock),
    .rp_cache     (rp_cache),
    .rp_prot      (rp_prot),
    .rp_qos       (rp_qos),
    .rd_err_burst (rd_err_burst),
    .split_busy   (rd_split_busy)
  );

  hbsr_rd_track u_rd_track (
    .clk          (clk),
    .clk_free     (noc_clk),
    .rst_n        (rst_n),
    .spn_r_valid  (spn_r_valid),
    .spn_r_idx    (spn_r_idx),
    .spn_r_data   (spn_r_data),
    .spn_r_resp   (spn_r_resp),
    .spn_r_last   (spn_r_last),
    .free_ok      (rd_free_ok),
    .free_idx     (rd_free_idx),
    .alloc        (rd_alloc),
    .alloc_base   (rd_alloc_base),
    .alloc_axid   (rd_alloc_axid),
    .alloc_block  (rd_alloc_block),
    .alloc_lo     (rd_alloc_lo),
    .alloc_hi     (rd_alloc_hi),
    .check_load   (rd_check_load),
    .check_older  (rd_check_older),
    .check_axid   (rd_check_axid),
    .check_block  (rd_check_block),
    .check_lo     (rd_check_lo),
    .check_hi     (rd_check_hi),
    .hazard       (rd_hazard),
    .beat_valid   (rd_beat_valid),
    .beat_slot    (rd_beat_slot),
    .beat_data    (rd_beat_data),
    .beat_resp    (rd_beat_resp),
    .track_busy   (rd_track_busy)
  );

  hbsr_rd_reasm u_rd_reasm (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (rd_beat_valid),
    .beat_slot    (rd_beat_slot),
    .beat_data    (rd_beat_data),
    .beat_resp    (rd_beat_resp),
    .alloc        (rd_alloc),
    .alloc_len    (rd_alloc_len),
    .alloc_base   (rd_alloc_base),
    .slot_free    (rd_slot_free),
    .order_push   (rd_order_push),
    .order_axid   (rd_order_axid),
    .order_len    (rd_order_len),
    .order_excl   (rd_order_excl),
    .order_err    (rd_order_err),
    .order_room   (rd_order_room),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rid    (s_axi_rid),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rlast  (s_axi_rlast),
    .reasm_busy   (rd_reasm_busy)
  );

  // each term is a register of its own unit
  assign rd_busy = rd_split_busy || rd_track_busy || rd_reasm_busy;

  // write path

  logic                              wr_ord_push;
  logic                              wr_ord_page;
  logic [$clog2(WR_ORDER_DEPTH)-1:0] wr_ord_head;
  logic                              wr_head_pending;
  logic                              wr_burst_done;
  logic                              wr_ord_full;
  logic [$clog2(WR_ORDER_DEPTH)-1:0] wr_ord_tail;

  logic [AXI_ID_W-1:0]               wr_qry_id;
  logic [11:0]                       wr_qry_hash;
  logic [7:0]                        wr_qry_lo;
  logic [7:0]                        wr_qry_hi;
  logic [TRACKER_DEPTH-1:0]          wr_trk_match;
  logic [TRACKER_DEPTH-1:0]          wr_trk_valid;
  logic [TRACKER_DEPTH-1:0]          wr_trk_free_onehot;
  logic [TIDX_W-1:0]                 wr_trk_free_idx;
  logic                              wr_trk_avail;

  logic [7:0]                        wr_buf_free_next;
  logic                              wr_buf_full;

  logic                              wr_pc_valid;
  logic                              wr_pc_alloc;
  logic                              wr_pc_drop;
  logic                              wr_pc_last;
  logic [$clog2(WR_ORDER_DEPTH)-1:0] wr_pc_link;
  logic [AXI_ID_W-1:0]               wr_pc_id;
  logic [ADDR_W-1:0]                 wr_pc_addr;
  logic [PLEN_W-1:0]                 wr_pc_len;
  logic [2:0]                        wr_pc_size;
  logic                              wr_pc_fixed;
  logic                              wr_pc_lock;
  logic [3:0]                        wr_pc_cache;
  logic [2:0]                        wr_pc_prot;
  logic [3:0]                        wr_pc_qos;
  logic [CHAN_W-1:0]                 wr_pc_chan;
  logic [7:0]                        wr_pc_lo;
  logic [7:0]                        wr_pc_hi;

  logic                              wr_rsp_b_valid;
  logic [$clog2(WR_ORDER_DEPTH)-1:0] wr_rsp_b_link;
  logic [1:0]                        wr_rsp_b_resp;

  logic                              wr_track_active;
  logic                              wr_buf_active;

  hbsr_wr_split u_wr_split (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_granule     (granule),
    .aw_valid        (aw_valid),
    .aw_ready        (split_aw_ready),
    .aw_id           (aw_id),
    .aw_addr         (aw_addr),
    .aw_len          (aw_len),
    .aw_size         (aw_size),
    .aw_burst        (aw_burst),
    .aw_lock         (aw_lock),
    .aw_cache        (aw_cache),
    .aw_prot         (aw_prot),
    .aw_qos          (aw_qos),
    .ord_full        (wr_ord_full),
    .ord_tail        (wr_ord_tail),
    .ord_push        (wr_ord_push),
    .ord_page        (wr_ord_page),
    .qry_id          (wr_qry_id),
    .qry_hash        (wr_qry_hash),
    .qry_lo          (wr_qry_lo),
    .qry_hi          (wr_qry_hi),
    .trk_match       (wr_trk_match),
    .trk_valid       (wr_trk_valid),
    .trk_free_onehot (wr_trk_free_onehot),
    .trk_avail       (wr_trk_avail),
    .buf_free_next   (wr_buf_free_next),
    .buf_full        (wr_buf_full),
    .pc_valid        (wr_pc_valid),
    .pc_alloc        (wr_pc_alloc),
    .pc_drop         (wr_pc_drop),
    .pc_last         (wr_pc_last),
    .pc_link         (wr_pc_link),
    .pc_id           (wr_pc_id),
    .pc_addr         (wr_pc_addr),
    .pc_len          (wr_pc_len),
    .pc_size         (wr_pc_size),
    .pc_fixed        (wr_pc_fixed),
    .pc_lock         (wr_pc_lock),
    .pc_cache        (wr_pc_cache),
    .pc_prot         (wr_pc_prot),
    .pc_qos          (wr_pc_qos),
    .pc_chan         (wr_pc_chan),
    .pc_lo           (wr_pc_lo),
    .pc_hi           (wr_pc_hi)
  );

  hbsr_wr_track u_wr_track (
    .clk             (clk),
    .clk_free        (noc_clk),
    .rst_n           (rst_n),
    .spn_b_valid     (spn_b_valid),
    .spn_b_idx       (spn_b_idx),
    .spn_b_resp      (spn_b_resp),
    .spn_x_valid     (spn_x_valid),
    .spn_x_idx       (spn_x_idx),
    .spn_x_pass      (spn_x_pass),
    .qry_id          (wr_qry_id),
    .qry_hash        (wr_qry_hash),
    .qry_lo          (wr_qry_lo),
    .qry_hi          (wr_qry_hi),
    .trk_match       (wr_trk_match),
    .trk_valid       (wr_trk_valid),
    .pc_valid        (wr_pc_valid),
    .pc_alloc        (wr_pc_alloc),
    .pc_drop         (wr_pc_drop),
    .pc_link         (wr_pc_link),
    .pc_id           (wr_pc_id),
    .pc_hash         (wr_pc_addr[19:8]),
    .pc_lo           (wr_pc_lo),
    .pc_hi           (wr_pc_hi),
    .trk_avail       (wr_trk_avail),
    .trk_free_idx    (wr_trk_free_idx),
    .trk_free_onehot (wr_trk_free_onehot),
    .rsp_b_valid     (wr_rsp_b_valid),
    .rsp_b_link      (wr_rsp_b_link),
    .rsp_b_resp      (wr_rsp_b_resp),
    .ord_head        (wr_ord_head),
    .head_pending    (wr_head_pending),
    .track_active    (wr_track_active)
  );

  hbsr_wr_buf u_wr_buf (
    .clk             (clk),
    .clk_free        (noc_clk),
    .rst_n           (rst_n),
    .w_valid         (w_valid),
    .w_ready         (buf_w_ready),
    .w_data          (w_data),
    .w_strb          (w_strb),
    .w_last          (w_last),
    .pc_valid        (wr_pc_valid),
    .pc_alloc        (wr_pc_alloc),
    .pc_drop         (wr_pc_drop),
    .pc_last         (wr_pc_last),
    .pc_id           (wr_pc_id),
    .pc_addr         (wr_pc_addr),
    .pc_len          (wr_pc_len),
    .pc_size         (wr_pc_size),
    .pc_fixed        (wr_pc_fixed),
    .pc_lock         (wr_pc_lock),
    .pc_cache        (wr_pc_cache),
    .pc_prot         (wr_pc_prot),
    .pc_qos          (wr_pc_qos),
    .pc_chan         (wr_pc_chan),
    .trk_free_idx    (wr_trk_free_idx),
    .buf_free_next   (wr_buf_free_next),
    .buf_full        (wr_buf_full),
    .wp_valid        (wp_valid),
    .wp_ready        (wp_ready),
    .wp_chan         (wp_chan),
    .wp_idx          (wp_idx),
    .wp_axid         (wp_axid),
    .wp_addr         (wp_addr),
    .wp_len          (wp_len),
    .wp_size         (wp_size),
    .wp_burst        (wp_burst),
    .wp_lock         (wp_lock),
    .wp_cache        (wp_cache),
    .wp_prot         (wp_prot),
    .wp_qos          (wp_qos),
    .burst_done      (wr_burst_done),
    .spn_w_credit    (spn_w_credit),
    .spn_w_valid     (spn_w_valid),
    .spn_w_data      (spn_w_data),
    .spn_w_strb      (spn_w_strb),
    .spn_w_last      (spn_w_last),
    .buf_active      (wr_buf_active)
  );

  hbsr_b_merge u_b_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .ord_push        (wr_ord_push),
    .ord_id          (aw_id),
    .ord_page        (wr_ord_page),
    .ord_tail        (wr_ord_tail),
    .ord_full        (wr_ord_full),
    .burst_done      (wr_burst_done),
    .rsp_b_valid     (wr_rsp_b_valid),
    .rsp_b_link      (wr_rsp_b_link),
    .rsp_b_resp      (wr_rsp_b_resp),
    .ord_head        (wr_ord_head),
    .head_pending    (wr_head_pending),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bid       (s_axi_bid),
    .s_axi_bresp     (s_axi_bresp),
    .track_active    (wr_track_active),
    .buf_active      (wr_buf_active),
    .wr_busy         (wr_busy),
    .wr_err_burst    (wr_err_burst)
  );

  // issue queues toward the spine
  hbsr_issue_q #(.WIDTH(PIECE_W)) u_ar_q (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rp_valid),
    .in_ready  (rp_ready),
    .in_chan   (rp_chan),
    .in_data   ({rp_idx, rp_axid, rp_addr, rp_len, rp_size, rp_burst, rp_lock, rp_cache, rp_prot, rp_qos}),
    .out_valid (spn_ar_valid),
    .out_chan  (spn_ar_chan),
    .out_data  ({spn_ar_idx, spn_ar_axid, spn_ar_addr, spn_ar_len, spn_ar_size, spn_ar_burst, spn_ar_lock,
                 spn_ar_cache, spn_ar_prot, spn_ar_qos}),
    .credit    (spn_ar_credit),
    .busy      (arq_busy)
  );

  hbsr_issue_q #(.WIDTH(PIECE_W)) u_aw_q (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (wp_valid),
    .in_ready  (wp_ready),
    .in_chan   (wp_chan),
    .in_data   ({wp_idx, wp_axid, wp_addr, wp_len, wp_size, wp_burst, wp_lock, wp_cache, wp_prot, wp_qos}),
    .out_valid (spn_aw_valid),
    .out_chan  (spn_aw_chan),
    .out_data  ({spn_aw_idx, spn_aw_axid, spn_aw_addr, spn_aw_len, spn_aw_size, spn_aw_burst, spn_aw_lock,
                 spn_aw_cache, spn_aw_prot, spn_aw_qos}),
    .credit    (spn_aw_credit),
    .busy      (awq_busy)
  );

  // status toward the spine
  assign err_count = 4'(err_pending) + 4'(rd_err_burst) + 4'(wr_err_burst);

  always_ff @(posedge noc_clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_rd_beat <= 1'b0;
      sts_wr_beat <= 1'b0;
      sts_err_burst <= 1'b0;
      err_pending <= '0;
    end else begin
      sts_idle <= ~(rd_busy | wr_busy | arq_busy | awq_busy | aw_valid | w_valid | ar_valid) & ~(drain & accepting);
      sts_rd_beat <= s_axi_rvalid & s_axi_rready;
      sts_wr_beat <= s_axi_wvalid & s_axi_wready;
      sts_err_burst <= err_count != '0;
      err_pending <= (err_count > 4'd8) ? 3'd7 : 3'(err_count - 4'(err_count != '0));
    end
  end

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
