module hydrus_bsr
  import hbsr_pkg::*;
(
  input  logic                  noc_clk,
  input  logic                  pclk,
  input  logic                  noc_rst_n,
  input  logic                  presetn,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [30:0]           scan_in,
  output logic [30:0]           scan_out,

  // initiator port 0
  input  logic                  s0_axi_awvalid,
  output logic                  s0_axi_awready,
  input  logic [AXI_ID_W-1:0]   s0_axi_awid,
  input  logic [ADDR_W-1:0]     s0_axi_awaddr,
  input  logic [7:0]            s0_axi_awlen,
  input  logic [2:0]            s0_axi_awsize,
  input  logic [1:0]            s0_axi_awburst,
  input  logic                  s0_axi_awlock,
  input  logic [3:0]            s0_axi_awcache,
  input  logic [2:0]            s0_axi_awprot,
  input  logic [3:0]            s0_axi_awqos,
  input  logic                  s0_axi_wvalid,
  output logic                  s0_axi_wready,
  input  logic [DATA_W-1:0]     s0_axi_wdata,
  input  logic [STRB_W-1:0]     s0_axi_wstrb,
  input  logic                  s0_axi_wlast,
  output logic                  s0_axi_bvalid,
  input  logic                  s0_axi_bready,
  output logic [AXI_ID_W-1:0]   s0_axi_bid,
  output logic [1:0]            s0_axi_bresp,
  input  logic                  s0_axi_arvalid,
  output logic                  s0_axi_arready,
  input  logic [AXI_ID_W-1:0]   s0_axi_arid,
  input  logic [ADDR_W-1:0]     s0_axi_araddr,
  input  logic [7:0]            s0_axi_arlen,
  input  logic [2:0]            s0_axi_arsize,
  input  logic [1:0]            s0_axi_arburst,
  input  logic                  s0_axi_arlock,
  input  logic [3:0]            s0_axi_arcache,
  input  logic [2:0]            s0_axi_arprot,
  input  logic [3:0]            s0_axi_arqos,
  output logic                  s0_axi_rvalid,
  input  logic                  s0_axi_rready,
  output logic [AXI_ID_W-1:0]   s0_axi_rid,
  output logic [DATA_W-1:0]     s0_axi_rdata,
  output logic [1:0]            s0_axi_rresp,
  output logic                  s0_axi_rlast,

  // initiator port 1
  input  logic                  s1_axi_awvalid,
  output logic                  s1_axi_awready,
  input  logic [AXI_ID_W-1:0]   s1_axi_awid,
  input  logic [ADDR_W-1:0]     s1_axi_awaddr,
  input  logic [7:0]            s1_axi_awlen,
  input  logic [2:0]            s1_axi_awsize,
  input  logic [1:0]            s1_axi_awburst,
  input  logic                  s1_axi_awlock,
  input  logic [3:0]            s1_axi_awcache,
  input  logic [2:0]            s1_axi_awprot,
  input  logic [3:0]            s1_axi_awqos,
  input  logic                  s1_axi_wvalid,
  output logic                  s1_axi_wready,
  input  logic [DATA_W-1:0]     s1_axi_wdata,
  input  logic [STRB_W-1:0]     s1_axi_wstrb,
  input  logic                  s1_axi_wlast,
  output logic                  s1_axi_bvalid,
  input  logic                  s1_axi_bready,
  output logic [AXI_ID_W-1:0]   s1_axi_bid,
  output logic [1:0]            s1_axi_bresp,
  input  logic                  s1_axi_arvalid,
  output logic                  s1_axi_arready,
  input  logic [AXI_ID_W-1:0]   s1_axi_arid,
  input  logic [ADDR_W-1:0]     s1_axi_araddr,
  input  logic [7:0]            s1_axi_arlen,
  input  logic [2:0]            s1_axi_arsize,
  input  logic [1:0]            s1_axi_arburst,
  input  logic                  s1_axi_arlock,
  input  logic [3:0]            s1_axi_arcache,
  input  logic [2:0]            s1_axi_arprot,
  input  logic [3:0]            s1_axi_arqos,
  output logic                  s1_axi_rvalid,
  input  logic                  s1_axi_rready,
  output logic [AXI_ID_W-1:0]   s1_axi_rid,
  output logic [DATA_W-1:0]     s1_axi_rdata,
  output logic [1:0]            s1_axi_rresp,
  output logic                  s1_axi_rlast,

  // initiator port 2
  input  logic                  s2_axi_awvalid,
  output logic                  s2_axi_awready,
  input  logic [AXI_ID_W-1:0]   s2_axi_awid,
  input  logic [ADDR_W-1:0]     s2_axi_awaddr,
  input  logic [7:0]            s2_axi_awlen,
  input  logic [2:0]            s2_axi_awsize,
  input  logic [1:0]            s2_axi_awburst,
  input  logic                  s2_axi_awlock,
  input  logic [3:0]            s2_axi_awcache,
  input  logic [2:0]            s2_axi_awprot,
  input  logic [3:0]            s2_axi_awqos,
  input  logic                  s2_axi_wvalid,
  output logic                  s2_axi_wready,
  input  logic [DATA_W-1:0]     s2_axi_wdata,
  input  logic [STRB_W-1:0]     s2_axi_wstrb,
  input  logic                  s2_axi_wlast,
  output logic                  s2_axi_bvalid,
  input  logic                  s2_axi_bready,
  output logic [AXI_ID_W-1:0]   s2_axi_bid,
  output logic [1:0]            s2_axi_bresp,
  input  logic                  s2_axi_arvalid,
  output logic                  s2_axi_arready,
  input  logic [AXI_ID_W-1:0]   s2_axi_arid,
  input  logic [ADDR_W-1:0]     s2_axi_araddr,
  input  logic [7:0]            s2_axi_arlen,
  input  logic [2:0]            s2_axi_arsize,
  input  logic [1:0]            s2_axi_arburst,
  input  logic                  s2_axi_arlock,
  input  logic [3:0]            s2_axi_arcache,
  input  logic [2:0]            s2_axi_arprot,
  input  logic [3:0]            s2_axi_arqos,
  output logic                  s2_axi_rvalid,
  input  logic                  s2_axi_rready,
  output logic [AXI_ID_W-1:0]   s2_axi_rid,
  output logic [DATA_W-1:0]     s2_axi_rdata,
  output logic [1:0]            s2_axi_rresp,
  output logic                  s2_axi_rlast,

  // initiator port 3
  input  logic                  s3_axi_awvalid,
  output logic                  s3_axi_awready,
  input  logic [AXI_ID_W-1:0]   s3_axi_awid,
  input  logic [ADDR_W-1:0]     s3_axi_awaddr,
  input  logic [7:0]            s3_axi_awlen,
  input  logic [2:0]            s3_axi_awsize,
  input  logic [1:0]            s3_axi_awburst,
  input  logic                  s3_axi_awlock,
  input  logic [3:0]            s3_axi_awcache,
  input  logic [2:0]            s3_axi_awprot,
  input  logic [3:0]            s3_axi_awqos,
  input  logic                  s3_axi_wvalid,
  output logic                  s3_axi_wready,
  input  logic [DATA_W-1:0]     s3_axi_wdata,
  input  logic [STRB_W-1:0]     s3_axi_wstrb,
  input  logic                  s3_axi_wlast,
  output logic                  s3_axi_bvalid,
  input  logic                  s3_axi_bready,
  output logic [AXI_ID_W-1:0]   s3_axi_bid,
  output logic [1:0]            s3_axi_bresp,
  input  logic                  s3_axi_arvalid,
  output logic                  s3_axi_arready,
  input  logic [AXI_ID_W-1:0]   s3_axi_arid,
  input  logic [ADDR_W-1:0]     s3_axi_araddr,
  input  logic [7:0]            s3_axi_arlen,
  input  logic [2:0]            s3_axi_arsize,
  input  logic [1:0]            s3_axi_arburst,
  input  logic                  s3_axi_arlock,
  input  logic [3:0]            s3_axi_arcache,
  input  logic [2:0]            s3_axi_arprot,
  input  logic [3:0]            s3_axi_arqos,
  output logic                  s3_axi_rvalid,
  input  logic                  s3_axi_rready,
  output logic [AXI_ID_W-1:0]   s3_axi_rid,
  output logic [DATA_W-1:0]     s3_axi_rdata,
  output logic [1:0]            s3_axi_rresp,
  output logic                  s3_axi_rlast,

  // initiator port 4
  input  logic                  s4_axi_awvalid,
  output logic                  s4_axi_awready,
  input  logic [AXI_ID_W-1:0]   s4_axi_awid,
  input  logic [ADDR_W-1:0]     s4_axi_awaddr,
  input  logic [7:0]            s4_axi_awlen,
  input  logic [2:0]            s4_axi_awsize,
  input  logic [1:0]            s4_axi_awburst,
  input  logic                  s4_axi_awlock,
  input  logic [3:0]            s4_axi_awcache,
  input  logic [2:0]            s4_axi_awprot,
  input  logic [3:0]            s4_axi_awqos,
  input  logic                  s4_axi_wvalid,
  output logic                  s4_axi_wready,
  input  logic [DATA_W-1:0]     s4_axi_wdata,
  input  logic [STRB_W-1:0]     s4_axi_wstrb,
  input  logic                  s4_axi_wlast,
  output logic                  s4_axi_bvalid,
  input  logic                  s4_axi_bready,
  output logic [AXI_ID_W-1:0]   s4_axi_bid,
  output logic [1:0]            s4_axi_bresp,
  input  logic                  s4_axi_arvalid,
  output logic                  s4_axi_arready,
  input  logic [AXI_ID_W-1:0]   s4_axi_arid,
  input  logic [ADDR_W-1:0]     s4_axi_araddr,
  input  logic [7:0]            s4_axi_arlen,
  input  logic [2:0]            s4_axi_arsize,
  input  logic [1:0]            s4_axi_arburst,
  input  logic                  s4_axi_arlock,
  input  logic [3:0]            s4_axi_arcache,
  input  logic [2:0]            s4_axi_arprot,
  input  logic [3:0]            s4_axi_arqos,
  output logic                  s4_axi_rvalid,
  input  logic                  s4_axi_rready,
  output logic [AXI_ID_W-1:0]   s4_axi_rid,
  output logic [DATA_W-1:0]     s4_axi_rdata,
  output logic [1:0]            s4_axi_rresp,
  output logic                  s4_axi_rlast,

  // initiator port 5
  input  logic                  s5_axi_awvalid,
  output logic                  s5_axi_awready,
  input  logic [AXI_ID_W-1:0]   s5_axi_awid,
  input  logic [ADDR_W-1:0]     s5_axi_awaddr,
  input  logic [7:0]            s5_axi_awlen,
  input  logic [2:0]            s5_axi_awsize,
  input  logic [1:0]            s5_axi_awburst,
  input  logic                  s5_axi_awlock,
  input  logic [3:0]            s5_axi_awcache,
  input  logic [2:0]            s5_axi_awprot,
  input  logic [3:0]            s5_axi_awqos,
  input  logic                  s5_axi_wvalid,
  output logic                  s5_axi_wready,
  input  logic [DATA_W-1:0]     s5_axi_wdata,
  input  logic [STRB_W-1:0]     s5_axi_wstrb,
  input  logic                  s5_axi_wlast,
  output logic                  s5_axi_bvalid,
  input  logic                  s5_axi_bready,
  output logic [AXI_ID_W-1:0]   s5_axi_bid,
  output logic [1:0]            s5_axi_bresp,
  input  logic                  s5_axi_arvalid,
  output logic                  s5_axi_arready,
  input  logic [AXI_ID_W-1:0]   s5_axi_arid,
  input  logic [ADDR_W-1:0]     s5_axi_araddr,
  input  logic [7:0]            s5_axi_arlen,
  input  logic [2:0]            s5_axi_arsize,
  input  logic [1:0]            s5_axi_arburst,
  input  logic                  s5_axi_arlock,
  input  logic [3:0]            s5_axi_arcache,
  input  logic [2:0]            s5_axi_arprot,
  input  logic [3:0]            s5_axi_arqos,
  output logic                  s5_axi_rvalid,
  input  logic                  s5_axi_rready,
  output logic [AXI_ID_W-1:0]   s5_axi_rid,
  output logic [DATA_W-1:0]     s5_axi_rdata,
  output logic [1:0]            s5_axi_rresp,
  output logic                  s5_axi_rlast,

  // channel 0
  output logic                  m0_axi_awvalid,
  input  logic                  m0_axi_awready,
  output logic [CID_W-1:0]      m0_axi_awid,
  output logic [ADDR_W-1:0]     m0_axi_awaddr,
  output logic [7:0]            m0_axi_awlen,
  output logic [2:0]            m0_axi_awsize,
  output logic [1:0]            m0_axi_awburst,
  output logic [3:0]            m0_axi_awcache,
  output logic [2:0]            m0_axi_awprot,
  output logic [3:0]            m0_axi_awqos,
  output logic                  m0_axi_wvalid,
  input  logic                  m0_axi_wready,
  output logic [DATA_W-1:0]     m0_axi_wdata,
  output logic [STRB_W-1:0]     m0_axi_wstrb,
  output logic                  m0_axi_wlast,
  input  logic                  m0_axi_bvalid,
  output logic                  m0_axi_bready,
  input  logic [CID_W-1:0]      m0_axi_bid,
  input  logic [1:0]            m0_axi_bresp,
  output logic                  m0_axi_arvalid,
  input  logic                  m0_axi_arready,
  output logic [CID_W-1:0]      m0_axi_arid,
  output logic [ADDR_W-1:0]     m0_axi_araddr,
  output logic [7:0]            m0_axi_arlen,
  output logic [2:0]            m0_axi_arsize,
  output logic [1:0]            m0_axi_arburst,
  output logic [3:0]            m0_axi_arcache,
  output logic [2:0]            m0_axi_arprot,
  output logic [3:0]            m0_axi_arqos,
  input  logic                  m0_axi_rvalid,
  output logic                  m0_axi_rready,
  input  logic [CID_W-1:0]      m0_axi_rid,
  input  logic [DATA_W-1:0]     m0_axi_rdata,
  input  logic [1:0]            m0_axi_rresp,
  input  logic                  m0_axi_rlast,

  // channel 1
  output logic                  m1_axi_awvalid,
  input  logic                  m1_axi_awready,
  output logic [CID_W-1:0]      m1_axi_awid,
  output logic [ADDR_W-1:0]     m1_axi_awaddr,
  output logic [7:0]            m1_axi_awlen,
  output logic [2:0]            m1_axi_awsize,
  output logic [1:0]            m1_axi_awburst,
  output logic [3:0]            m1_axi_awcache,
  output logic [2:0]            m1_axi_awprot,
  output logic [3:0]            m1_axi_awqos,
  output logic                  m1_axi_wvalid,
  input  logic                  m1_axi_wready,
  output logic [DATA_W-1:0]     m1_axi_wdata,
  output logic [STRB_W-1:0]     m1_axi_wstrb,
  output logic                  m1_axi_wlast,
  input  logic                  m1_axi_bvalid,
  output logic                  m1_axi_bready,
  input  logic [CID_W-1:0]      m1_axi_bid,
  input  logic [1:0]            m1_axi_bresp,
  output logic                  m1_axi_arvalid,
  input  logic                  m1_axi_arready,
  output logic [CID_W-1:0]      m1_axi_arid,
  output logic [ADDR_W-1:0]     m1_axi_araddr,
  output logic [7:0]            m1_axi_arlen,
  output logic [2:0]            m1_axi_arsize,
  output logic [1:0]            m1_axi_arburst,
  output logic [3:0]            m1_axi_arcache,
  output logic [2:0]            m1_axi_arprot,
  output logic [3:0]            m1_axi_arqos,
  input  logic                  m1_axi_rvalid,
  output logic                  m1_axi_rready,
  input  logic [CID_W-1:0]      m1_axi_rid,
  input  logic [DATA_W-1:0]     m1_axi_rdata,
  input  logic [1:0]            m1_axi_rresp,
  input  logic                  m1_axi_rlast,

  // channel 2
  output logic                  m2_axi_awvalid,
  input  logic                  m2_axi_awready,
  output logic [CID_W-1:0]      m2_axi_awid,
  output logic [ADDR_W-1:0]     m2_axi_awaddr,
  output logic [7:0]            m2_axi_awlen,
  output logic [2:0]            m2_axi_awsize,
  output logic [1:0]            m2_axi_awburst,
  output logic [3:0]            m2_axi_awcache,
  output logic [2:0]            m2_axi_awprot,
  output logic [3:0]            m2_axi_awqos,
  output logic                  m2_axi_wvalid,
  input  logic                  m2_axi_wready,
  output logic [DATA_W-1:0]     m2_axi_wdata,
  output logic [STRB_W-1:0]     m2_axi_wstrb,
  output logic                  m2_axi_wlast,
  input  logic                  m2_axi_bvalid,
  output logic                  m2_axi_bready,
  input  logic [CID_W-1:0]      m2_axi_bid,
  input  logic [1:0]            m2_axi_bresp,
  output logic                  m2_axi_arvalid,
  input  logic                  m2_axi_arready,
  output logic [CID_W-1:0]      m2_axi_arid,
  output logic [ADDR_W-1:0]     m2_axi_araddr,
  output logic [7:0]            m2_axi_arlen,
  output logic [2:0]            m2_axi_arsize,
  output logic [1:0]            m2_axi_arburst,
  output logic [3:0]            m2_axi_arcache,
  output logic [2:0]            m2_axi_arprot,
  output logic [3:0]            m2_axi_arqos,
  input  logic                  m2_axi_rvalid,
  output logic                  m2_axi_rready,
  input  logic [CID_W-1:0]      m2_axi_rid,
  input  logic [DATA_W-1:0]     m2_axi_rdata,
  input  logic [1:0]            m2_axi_rresp,
  input  logic                  m2_axi_rlast,

  // channel 3
  output logic                  m3_axi_awvalid,
  input  logic                  m3_axi_awready,
  output logic [CID_W-1:0]      m3_axi_awid,
  output logic [ADDR_W-1:0]     m3_axi_awaddr,
  output logic [7:0]            m3_axi_awlen,
  output logic [2:0]            m3_axi_awsize,
  output logic [1:0]            m3_axi_awburst,
  output logic [3:0]            m3_axi_awcache,
  output logic [2:0]            m3_axi_awprot,
  output logic [3:0]            m3_axi_awqos,
  output logic                  m3_axi_wvalid,
  input  logic                  m3_axi_wready,
  output logic [DATA_W-1:0]     m3_axi_wdata,
  output logic [STRB_W-1:0]     m3_axi_wstrb,
  output logic                  m3_axi_wlast,
  input  logic                  m3_axi_bvalid,
  output logic                  m3_axi_bready,
  input  logic [CID_W-1:0]      m3_axi_bid,
  input  logic [1:0]            m3_axi_bresp,
  output logic                  m3_axi_arvalid,
  input  logic                  m3_axi_arready,
  output logic [CID_W-1:0]      m3_axi_arid,
  output logic [ADDR_W-1:0]     m3_axi_araddr,
  output logic [7:0]            m3_axi_arlen,
  output logic [2:0]            m3_axi_arsize,
  output logic [1:0]            m3_axi_arburst,
  output logic [3:0]            m3_axi_arcache,
  output logic [2:0]            m3_axi_arprot,
  output logic [3:0]            m3_axi_arqos,
  input  logic                  m3_axi_rvalid,
  output logic                  m3_axi_rready,
  input  logic [CID_W-1:0]      m3_axi_rid,
  input  logic [DATA_W-1:0]     m3_axi_rdata,
  input  logic [1:0]            m3_axi_rresp,
  input  logic                  m3_axi_rlast,

  // registers
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr
);

  logic                                 noc_rst_sync_n;
  logic                                 apb_rst_sync_n;

  // partition side of the spine
  logic [PORTS-1:0][3:0]                port_scan_out;
  logic [PORTS-1:0]                     ar_valid;
  logic [PORTS-1:0][CHAN_W-1:0]         ar_chan;
  logic [PORTS-1:0][TIDX_W-1:0]         ar_idx;
  logic [PORTS-1:0][AXI_ID_W-1:0]       ar_axid;
  logic [PORTS-1:0][ADDR_W-1:0]         ar_addr;
  logic [PORTS-1:0][PLEN_W-1:0]         ar_len;
  logic [PORTS-1:0][2:0]                ar_size;
  logic [PORTS-1:0][1:0]                ar_burst;
  logic [PORTS-1:0]                     ar_lock;
  logic [PORTS-1:0][3:0]                ar_cache;
  logic [PORTS-1:0][2:0]                ar_prot;
  logic [PORTS-1:0][3:0]                ar_qos;
  logic [PORTS-1:0][CHANNELS-1:0]       ar_credit;
  logic [PORTS-1:0]                     aw_valid;
  logic [PORTS-1:0][CHAN_W-1:0]         aw_chan;
  logic [PORTS-1:0][TIDX_W-1:0]         aw_idx;
  logic [PORTS-1:0][AXI_ID_W-1:0]       aw_axid;
  logic [PORTS-1:0][ADDR_W-1:0]         aw_addr;
  logic [PORTS-1:0][PLEN_W-1:0]         aw_len;
  logic [PORTS-1:0][2:0]                aw_size;
  logic [PORTS-1:0][1:0]                aw_burst;
  logic [PORTS-1:0]                     aw_lock;
  logic [PORTS-1:0][3:0]                aw_cache;
  logic [PORTS-1:0][2:0]                aw_prot;
  logic [PORTS-1:0][3:0]                aw_qos;
  logic [PORTS-1:0][CHANNELS-1:0]       aw_credit;
  logic [PORTS-1:0][CHANNELS-1:0]       w_credit;
  logic [PORTS-1:0]                     w_valid;
  logic [PORTS-1:0][DATA_W-1:0]         w_data;
  logic [PORTS-1:0][STRB_W-1:0]         w_strb;
  logic [PORTS-1:0]                     w_last;
  logic [PORTS-1:0]                     r_valid;
  logic [PORTS-1:0][TIDX_W-1:0]         r_idx;
  logic [PORTS-1:0][DATA_W-1:0]         r_data;
  logic [PORTS-1:0][1:0]                r_resp;
  logic [PORTS-1:0]                     r_last;
  logic [PORTS-1:0]                     b_valid;
  logic [PORTS-1:0][TIDX_W-1:0]         b_idx;
  logic [PORTS-1:0][1:0]                b_resp;
  logic [PORTS-1:0]                     x_valid;
  logic [TIDX_W-1:0]                    x_idx;
  logic                                 x_pass;
  logic                                 cfg_valid;
  logic [GRAN_W-1:0]                    cfg_granule;
  logic                                 cfg_drain;
  logic [PORTS-1:0]                     sts_idle;
  logic [PORTS-1:0]                     sts_rd_beat;
  logic [PORTS-1:0]                     sts_wr_beat;
  logic [PORTS-1:0]                     sts_err_burst;

  // channel side
  logic [CHANNELS-1:0]                  m_arvalid;
  logic [CHANNELS-1:0]                  m_arready;
  logic [CHANNELS-1:0][CID_W-1:0]       m_arid;
  logic [CHANNELS-1:0][ADDR_W-1:0]      m_araddr;
  logic [CHANNELS-1:0][7:0]             m_arlen;
  logic [CHANNELS-1:0][2:0]             m_arsize;
  logic [CHANNELS-1:0][1:0]             m_arburst;
  logic [CHANNELS-1:0][3:0]             m_arcache;
  logic [CHANNELS-1:0][2:0]             m_arprot;
  logic [CHANNELS-1:0][3:0]             m_arqos;
  logic [CHANNELS-1:0]                  m_awvalid;
  logic [CHANNELS-1:0]                  m_awready;
  logic [CHANNELS-1:0][CID_W-1:0]       m_awid;
  logic [CHANNELS-1:0][ADDR_W-1:0]      m_awaddr;
  logic [CHANNELS-1:0][7:0]             m_awlen;
  logic [CHANNELS-1:0][2:0]             m_awsize;
  logic [CHANNELS-1:0][1:0]             m_awburst;
  logic [CHANNELS-1:0][3:0]             m_awcache;
  logic [CHANNELS-1:0][2:0]             m_awprot;
  logic [CHANNELS-1:0][3:0]             m_awqos;
  logic [CHANNELS-1:0]                  m_wvalid;
  logic [CHANNELS-1:0]                  m_wready;
  logic [CHANNELS-1:0][DATA_W-1:0]      m_wdata;
  logic [CHANNELS-1:0][STRB_W-1:0]      m_wstrb;
  logic [CHANNELS-1:0]                  m_wlast;
  logic [CHANNELS-1:0]                  m_bvalid;
  logic [CHANNELS-1:0]                  m_bready;
  logic [CHANNELS-1:0][CID_W-1:0]       m_bid;
  logic [CHANNELS-1:0][1:0]             m_bresp;
  logic [CHANNELS-1:0]                  m_rvalid;
  logic [CHANNELS-1:0]                  m_rready;
  logic [CHANNELS-1:0][CID_W-1:0]       m_rid;
  logic [CHANNELS-1:0][DATA_W-1:0]      m_rdata;
  logic [CHANNELS-1:0][1:0]             m_rresp;
  logic [CHANNELS-1:0]                  m_rlast;

  // exclusive monitor
  logic [CHANNELS-1:0]                  mon_ar_new;
  logic [CHANNELS-1:0]                  mon_ar_lock;
  logic [CHANNELS-1:0][AXI_ID_W-1:0]    mon_ar_axid;
  logic [CHANNELS-1:0][PLEN_W-1:0]      mon_ar_len;
  logic [CHANNELS-1:0]                  mon_aw_new;
  logic [CHANNELS-1:0]                  mon_aw_lock;
  logic [CHANNELS-1:0][AXI_ID_W-1:0]    mon_aw_axid;
  logic [CHANNELS-1:0][PLEN_W-1:0]      mon_aw_len;
  logic                                 mon_result_valid;
  logic [CHAN_W-1:0]                    mon_result_chan;
  logic                                 mon_result_pass;
  logic                                 mon_lock_wait;
  logic                                 mon_aw_wait;

  // reset synchronizers of the spine; every partition has its own
  hbsr_rst_sync u_noc_rst_sync (
    .clk         (noc_clk),
    .rst_async_n (noc_rst_n),
    .test_mode   (test_mode),
    .rst_n       (noc_rst_sync_n)
  );

  hbsr_rst_sync u_apb_rst_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_sync_n)
  );

  // chains of the top are stitched in layout, so scan_in[3:0] and scan_in[30:28] have no reader in the source;
  // the last three were added so that the top's noc_clk chains are no longer than the partitions'
  assign scan_out = {3'b000, port_scan_out[5], port_scan_out[4], port_scan_out[3],
                     port_scan_out[2], port_scan_out[1], port_scan_out[0], 4'b0000};

  logic unused_scan_in;
  assign unused_scan_in = &{1'b0, scan_in[30:28], scan_in[3:0]};

  // partitions
  hbsr_port u_port0 (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (port_scan_out[0]),
    .s_axi_awvalid (s0_axi_awvalid),
    .s_axi_awready (s0_axi_awready),
    .s_axi_awid    (s0_axi_awid),
    .s_axi_awaddr  (s0_axi_awaddr),
    .s_axi_awlen   (s0_axi_awlen),
    .s_axi_awsize  (s0_axi_awsize),
    .s_axi_awburst (s0_axi_awburst),
    .s_axi_awlock  (s0_axi_awlock),
    .s_axi_awcache (s0_axi_awcache),
    .s_axi_awprot  (s0_axi_awprot),
    .s_axi_awqos   (s0_axi_awqos),
    .s_axi_wvalid  (s0_axi_wvalid),
    .s_axi_wready  (s0_axi_wready),
    .s_axi_wdata   (s0_axi_wdata),
    .s_axi_wstrb   (s0_axi_wstrb),
    .s_axi_wlast   (s0_axi_wlast),
    .s_axi_bvalid  (s0_axi_bvalid),
    .s_axi_bready  (s0_axi_bready),
    .s_axi_bid     (s0_axi_bid),
    .s_axi_bresp   (s0_axi_bresp),
    .s_axi_arvalid (s0_axi_arvalid),
    .s_axi_arready (s0_axi_arready),
    .s_axi_arid    (s0_axi_arid),
    .s_axi_araddr  (s0_axi_araddr),
    .s_axi_arlen   (s0_axi_arlen),
    .s_axi_arsize  (s0_axi_arsize),
    .s_axi_arburst (s0_axi_arburst),
    .s_axi_arlock  (s0_axi_arlock),
    .s_axi_arcache (s0_axi_arcache),
    .s_axi_arprot  (s0_axi_arprot),
    .s_axi_arqos   (s0_axi_arqos),
    .s_axi_rvalid  (s0_axi_rvalid),
    .s_axi_rready  (s0_axi_rready),
    .s_axi_rid     (s0_axi_rid),
    .s_axi_rdata   (s0_axi_rdata),
    .s_axi_rresp   (s0_axi_rresp),
    .s_axi_rlast   (s0_axi_rlast),
    .spn_ar_valid  (ar_valid[0]),
    .spn_ar_chan   (ar_chan[0]),
    .spn_ar_idx    (ar_idx[0]),
    .spn_ar_axid   (ar_axid[0]),
    .spn_ar_addr   (ar_addr[0]),
    .spn_ar_len    (ar_len[0]),
    .spn_ar_size   (ar_size[0]),
    .spn_ar_burst  (ar_burst[0]),
    .spn_ar_lock   (ar_lock[0]),
    .spn_ar_cache  (ar_cache[0]),
    .spn_ar_prot   (ar_prot[0]),
    .spn_ar_qos    (ar_qos[0]),
    .spn_ar_credit (ar_credit[0]),
    .spn_aw_valid  (aw_valid[0]),
    .spn_aw_chan   (aw_chan[0]),
    .spn_aw_idx    (aw_idx[0]),
    .spn_aw_axid   (aw_axid[0]),
    .spn_aw_addr   (aw_addr[0]),
    .spn_aw_len    (aw_len[0]),
    .spn_aw_size   (aw_size[0]),
    .spn_aw_burst  (aw_burst[0]),
    .spn_aw_lock   (aw_lock[0]),
    .spn_aw_cache  (aw_cache[0]),
    .spn_aw_prot   (aw_prot[0]),
    .spn_aw_qos    (aw_qos[0]),
    .spn_aw_credit (aw_credit[0]),
    .spn_w_credit  (w_credit[0]),
    .spn_w_valid   (w_valid[0]),
    .spn_w_data    (w_data[0]),
    .spn_w_strb    (w_strb[0]),
    .spn_w_last    (w_last[0]),
    .spn_r_valid   (r_valid[0]),
    .spn_r_idx     (r_idx[0]),
    .spn_r_data    (r_data[0]),
    .spn_r_resp    (r_resp[0]),
    .spn_r_last    (r_last[0]),
    .spn_b_valid   (b_valid[0]),
    .spn_b_idx     (b_idx[0]),
    .spn_b_resp    (b_resp[0]),
    .spn_x_valid   (x_valid[0]),
    .spn_x_idx     (x_idx),
    .spn_x_pass    (x_pass),
    .cfg_valid     (cfg_valid),
    .cfg_granule   (cfg_granule),
    .cfg_drain     (cfg_drain),
    .sts_idle      (sts_idle[0]),
    .sts_rd_beat   (sts_rd_beat[0]),
    .sts_wr_beat   (sts_wr_beat[0]),
    .sts_err_burst (sts_err_burst[0])
  );

  hbsr_port u_port1 (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (port_scan_out[1]),
    .s_axi_awvalid (s1_axi_awvalid),
    .s_axi_awready (s1_axi_awready),
    .s_axi_awid    (s1_axi_awid),
    .s_axi_awaddr  (s1_axi_awaddr),
    .s_axi_awlen   (s1_axi_awlen),
    .s_axi_awsize  (s1_axi_awsize),
    .s_axi_awburst (s1_axi_awburst),
    .s_axi_awlock  (s1_axi_awlock),
    .s_axi_awcache (s1_axi_awcache),
    .s_axi_awprot  (s1_axi_awprot),
    .s_axi_awqos   (s1_axi_awqos),
    .s_axi_wvalid  (s1_axi_wvalid),
    .s_axi_wready  (s1_axi_wready),
    .s_axi_wdata   (s1_axi_wdata),
    .s_axi_wstrb   (s1_axi_wstrb),
    .s_axi_wlast   (s1_axi_wlast),
    .s_axi_bvalid  (s1_axi_bvalid),
    .s_axi_bready  (s1_axi_bready),
    .s_axi_bid     (s1_axi_bid),
    .s_axi_bresp   (s1_axi_bresp),
    .s_axi_arvalid (s1_axi_arvalid),
    .s_axi_arready (s1_axi_arready),
    .s_axi_arid    (s1_axi_arid),
    .s_axi_araddr  (s1_axi_araddr),
    .s_axi_arlen   (s1_axi_arlen),
    .s_axi_arsize  (s1_axi_arsize),
    .s_axi_arburst (s1_axi_arburst),
    .s_axi_arlock  (s1_axi_arlock),
    .s_axi_arcache (s1_axi_arcache),
    .s_axi_arprot  (s1_axi_arprot),
    .s_axi_arqos   (s1_axi_arqos),
    .s_axi_rvalid  (s1_axi_rvalid),
    .s_axi_rready  (s1_axi_rready),
    .s_axi_rid     (s1_axi_rid),
    .s_axi_rdata   (s1_axi_rdata),
    .s_axi_rresp   (s1_axi_rresp),
    .s_axi_rlast   (s1_axi_rlast),
    .spn_ar_valid  (ar_valid[1]),
    .spn_ar_chan   (ar_chan[1]),
    .spn_ar_idx    (ar_idx[1]),
    .spn_ar_axid   (ar_axid[1]),
    .spn_ar_addr   (ar_addr[1]),
    .spn_ar_len    (ar_len[1]),
    .spn_ar_size   (ar_size[1]),
    .spn_ar_burst  (ar_burst[1]),
    .spn_ar_lock   (ar_lock[1]),
    .spn_ar_cache  (ar_cache[1]),
    .spn_ar_prot   (ar_prot[1]),
    .spn_ar_qos    (ar_qos[1]),
    .spn_ar_credit (ar_credit[1]),
    .spn_aw_valid  (aw_valid[1]),
    .spn_aw_chan   (aw_chan[1]),
    .spn_aw_idx    (aw_idx[1]),
    .spn_aw_axid   (aw_axid[1]),
    .spn_aw_addr   (aw_addr[1]),
    .spn_aw_len    (aw_len[1]),
    .spn_aw_size   (aw_size[1]),
    .spn_aw_burst  (aw_burst[1]),
    .spn_aw_lock   (aw_lock[1]),
    .spn_aw_cache  (aw_cache[1]),
    .spn_aw_prot   (aw_prot[1]),
    .spn_aw_qos    (aw_qos[1]),
    .spn_aw_credit (aw_credit[1]),
    .spn_w_credit  (w_credit[1]),
    .spn_w_valid   (w_valid[1]),
    .spn_w_data    (w_data[1]),
    .spn_w_strb    (w_strb[1]),
    .spn_w_last    (w_last[1]),
    .spn_r_valid   (r_valid[1]),
    .spn_r_idx     (r_idx[1]),
    .spn_r_data    (r_data[1]),
    .spn_r_resp    (r_resp[1]),
    .spn_r_last    (r_last[1]),
    .spn_b_valid   (b_valid[1]),
    .spn_b_idx     (b_idx[1]),
    .spn_b_resp    (b_resp[1]),
    .spn_x_valid   (x_valid[1]),
    .spn_x_idx     (x_idx),
    .spn_x_pass    (x_pass),
    .cfg_valid     (cfg_valid),
    .cfg_granule   (cfg_granule),
    .cfg_drain     (cfg_drain),
    .sts_idle      (sts_idle[1]),
    .sts_rd_beat   (sts_rd_beat[1]),
    .sts_wr_beat   (sts_wr_beat[1]),
    .sts_err_burst (sts_err_burst[1])
  );

  hbsr_port u_port2 (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (port_scan_out[2]),
    .s_axi_awvalid (s2_axi_awvalid),
    .s_axi_awready (s2_axi_awready),
    .s_axi_awid    (s2_axi_awid),
    .s_axi_awaddr  (s2_axi_awaddr),
    .s_axi_awlen   (s2_axi_awlen),
    .s_axi_awsize  (s2_axi_awsize),
    .s_axi_awburst (s2_axi_awburst),
    .s_axi_awlock  (s2_axi_awlock),
    .s_axi_awcache (s2_axi_awcache),
    .s_axi_awprot  (s2_axi_awprot),
    .s_axi_awqos   (s2_axi_awqos),
    .s_axi_wvalid  (s2_axi_wvalid),
    .s_axi_wready  (s2_axi_wready),
    .s_axi_wdata   (s2_axi_wdata),
    .s_axi_wstrb   (s2_axi_wstrb),
    .s_axi_wlast   (s2_axi_wlast),
    .s_axi_bvalid  (s2_axi_bvalid),
    .s_axi_bready  (s2_axi_bready),
    .s_axi_bid     (s2_axi_bid),
    .s_axi_bresp   (s2_axi_bresp),
    .s_axi_arvalid (s2_axi_arvalid),
    .s_axi_arready (s2_axi_arready),
    .s_axi_arid    (s2_axi_arid),
    .s_axi_araddr  (s2_axi_araddr),
    .s_axi_arlen   (s2_axi_arlen),
    .s_axi_arsize  (s2_axi_arsize),
    .s_axi_arburst (s2_axi_arburst),
    .s_axi_arlock  (s2_axi_arlock),
    .s_axi_arcache (s2_axi_arcache),
    .s_axi_arprot  (s2_axi_arprot),
    .s_axi_arqos   (s2_axi_arqos),
    .s_axi_rvalid  (s2_axi_rvalid),
    .s_axi_rready  (s2_axi_rready),
    .s_axi_rid     (s2_axi_rid),
    .s_axi_rdata   (s2_axi_rdata),
    .s_axi_rresp   (s2_axi_rresp),
    .s_axi_rlast   (s2_axi_rlast),
    .spn_ar_valid  (ar_valid[2]),
    .spn_ar_chan   (ar_chan[2]),
    .spn_ar_idx    (ar_idx[2]),
    .spn_ar_axid   (ar_axid[2]),
    .spn_ar_addr   (ar_addr[2]),
    .spn_ar_len    (ar_len[2]),
    .spn_ar_size   (ar_size[2]),
    .spn_ar_burst  (ar_burst[2]),
    .spn_ar_lock   (ar_lock[2]),
    .spn_ar_cache  (ar_cache[2]),
    .spn_ar_prot   (ar_prot[2]),
    .spn_ar_qos    (ar_qos[2]),
    .spn_ar_credit (ar_credit[2]),
    .spn_aw_valid  (aw_valid[2]),
    .spn_aw_chan   (aw_chan[2]),
    .spn_aw_idx    (aw_idx[2]),
    .spn_aw_axid   (aw_axid[2]),
    .spn_aw_addr   (aw_addr[2]),
    .spn_aw_len    (aw_len[2]),
    .spn_aw_size   (aw_size[2]),
    .spn_aw_burst  (aw_burst[2]),
    .spn_aw_lock   (aw_lock[2]),
    .spn_aw_cache  (aw_cache[2]),
    .spn_aw_prot   (aw_prot[2]),
    .spn_aw_qos    (aw_qos[2]),
    .spn_aw_credit (aw_credit[2]),
    .spn_w_credit  (w_credit[2]),
    .spn_w_valid   (w_valid[2]),
    .spn_w_data    (w_data[2]),
    .spn_w_strb    (w_strb[2]),
    .spn_w_last    (w_last[2]),
    .spn_r_valid   (r_valid[2]),
    .spn_r_idx     (r_idx[2]),
    .spn_r_data    (r_data[2]),
    .spn_r_resp    (r_resp[2]),
    .spn_r_last    (r_last[2]),
    .spn_b_valid   (b_valid[2]),
    .spn_b_idx     (b_idx[2]),
    .spn_b_resp    (b_resp[2]),
    .spn_x_valid   (x_valid[2]),
    .spn_x_idx     (x_idx),
    .spn_x_pass    (x_pass),
    .cfg_valid     (cfg_valid),
    .cfg_granule   (cfg_granule),
    .cfg_drain     (cfg_drain),
    .sts_idle      (sts_idle[2]),
    .sts_rd_beat   (sts_rd_beat[2]),
    .sts_wr_beat   (sts_wr_beat[2]),
    .sts_err_burst (sts_err_burst[2])
  );

  hbsr_port u_port3 (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (port_scan_out[3]),
    .s_axi_awvalid (s3_axi_awvalid),
    .s_axi_awready (s3_axi_awready),
    .s_axi_awid    (s3_axi_awid),
    .s_axi_awaddr  (s3_axi_awaddr),
    .s_axi_awlen   (s3_axi_awlen),
    .s_axi_awsize  (s3_axi_awsize),
    .s_axi_awburst (s3_axi_awburst),
    .s_axi_awlock  (s3_axi_awlock),
    .s_axi_awcache (s3_axi_awcache),
    .s_axi_awprot  (s3_axi_awprot),
    .s_axi_awqos   (s3_axi_awqos),
    .s_axi_wvalid  (s3_axi_wvalid),
    .s_axi_wready  (s3_axi_wready),
    .s_axi_wdata   (s3_axi_wdata),
    .s_axi_wstrb   (s3_axi_wstrb),
    .s_axi_wlast   (s3_axi_wlast),
    .s_axi_bvalid  (s3_axi_bvalid),
    .s_axi_bready  (s3_axi_bready),
    .s_axi_bid     (s3_axi_bid),
    .s_axi_bresp   (s3_axi_bresp),
    .s_axi_arvalid (s3_axi_arvalid),
    .s_axi_arready (s3_axi_arready),
    .s_axi_arid    (s3_axi_arid),
    .s_axi_araddr  (s3_axi_araddr),
    .s_axi_arlen   (s3_axi_arlen),
    .s_axi_arsize  (s3_axi_arsize),
    .s_axi_arburst (s3_axi_arburst),
    .s_axi_arlock  (s3_axi_arlock),
    .s_axi_arcache (s3_axi_arcache),
    .s_axi_arprot  (s3_axi_arprot),
    .s_axi_arqos   (s3_axi_arqos),
    .s_axi_rvalid  (s3_axi_rvalid),
    .s_axi_rready  (s3_axi_rready),
    .s_axi_rid     (s3_axi_rid),
    .s_axi_rdata   (s3_axi_rdata),
    .s_axi_rresp   (s3_axi_rresp),
    .s_axi_rlast   (s3_axi_rlast),
    .spn_ar_valid  (ar_valid[3]),
    .spn_ar_chan   (ar_chan[3]),
    .spn_ar_idx    (ar_idx[3]),
    .spn_ar_axid   (ar_axid[3]),
    .spn_ar_addr   (ar_addr[3]),
    .spn_ar_len    (ar_len[3]),
    .spn_ar_size   (ar_size[3]),
    .spn_ar_burst  (ar_burst[3]),
    .spn_ar_lock   (ar_lock[3]),
    .spn_ar_cache  (ar_cache[3]),
    .spn_ar_prot   (ar_prot[3]),
    .spn_ar_qos    (ar_qos[3]),
    .spn_ar_credit (ar_credit[3]),
    .spn_aw_valid  (aw_valid[3]),
    .spn_aw_chan   (aw_chan[3]),
    .spn_aw_idx    (aw_idx[3]),
    .spn_aw_axid   (aw_axid[3]),
    .spn_aw_addr   (aw_addr[3]),
    .spn_aw_len    (aw_len[3]),
    .spn_aw_size   (aw_size[3]),
    .spn_aw_burst  (aw_burst[3]),
    .spn_aw_lock   (aw_lock[3]),
    .spn_aw_cache  (aw_cache[3]),
    .spn_aw_prot   (aw_prot[3]),
    .spn_aw_qos    (aw_qos[3]),
    .spn_aw_credit (aw_credit[3]),
    .spn_w_credit  (w_credit[3]),
    .spn_w_valid   (w_valid[3]),
    .spn_w_data    (w_data[3]),
    .spn_w_strb    (w_strb[3]),
    .spn_w_last    (w_last[3]),
    .spn_r_valid   (r_valid[3]),
    .spn_r_idx     (r_idx[3]),
    .spn_r_data    (r_data[3]),
    .spn_r_resp    (r_resp[3]),
    .spn_r_last    (r_last[3]),
    .spn_b_valid   (b_valid[3]),
    .spn_b_idx     (b_idx[3]),
    .spn_b_resp    (b_resp[3]),
    .spn_x_valid   (x_valid[3]),
    .spn_x_idx     (x_idx),
    .spn_x_pass    (x_pass),
    .cfg_valid     (cfg_valid),
    .cfg_granule   (cfg_granule),
    .cfg_drain     (cfg_drain),
    .sts_idle      (sts_idle[3]),
    .sts_rd_beat   (sts_rd_beat[3]),
    .sts_wr_beat   (sts_wr_beat[3]),
    .sts_err_burst (sts_err_burst[3])
  );

  hbsr_port u_port4 (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (port_scan_out[4]),
    .s_axi_awvalid (s4_axi_awvalid),
    .s_axi_awready (s4_axi_awready),
    .s_axi_awid    (s4_axi_awid),
    .s_axi_awaddr  (s4_axi_awaddr),
    .s_axi_awlen   (s4_axi_awlen),
    .s_axi_awsize  (s4_axi_awsize),
    .s_axi_awburst (s4_axi_awburst),
    .s_axi_awlock  (s4_axi_awlock),
    .s_axi_awcache (s4_axi_awcache),
    .s_axi_awprot  (s4_axi_awprot),
    .s_axi_awqos   (s4_axi_awqos),
    .s_axi_wvalid  (s4_axi_wvalid),
    .s_axi_wready  (s4_axi_wready),
    .s_axi_wdata   (s4_axi_wdata),
    .s_axi_wstrb   (s4_axi_wstrb),
    .s_axi_wlast   (s4_axi_wlast),
    .s_axi_bvalid  (s4_axi_bvalid),
    .s_axi_bready  (s4_axi_bready),
    .s_axi_bid     (s4_axi_bid),
    .s_axi_bresp   (s4_axi_bresp),
    .s_axi_arvalid (s4_axi_arvalid),
    .s_axi_arready (s4_axi_arready),
    .s_axi_arid    (s4_axi_arid),
    .s_axi_araddr  (s4_axi_araddr),
    .s_axi_arlen   (s4_axi_arlen),
    .s_axi_arsize  (s4_axi_arsize),
    .s_axi_arburst (s4_axi_arburst),
    .s_axi_arlock  (s4_axi_arlock),
    .s_axi_arcache (s4_axi_arcache),
    .s_axi_arprot  (s4_axi_arprot),
    .s_axi_arqos   (s4_axi_arqos),
    .s_axi_rvalid  (s4_axi_rvalid),
    .s_axi_rready  (s4_axi_rready),
    .s_axi_rid     (s4_axi_rid),
    .s_axi_rdata   (s4_axi_rdata),
    .s_axi_rresp   (s4_axi_rresp),
    .s_axi_rlast   (s4_axi_rlast),
    .spn_ar_valid  (ar_valid[4]),
    .spn_ar_chan   (ar_chan[4]),
    .spn_ar_idx    (ar_idx[4]),
    .spn_ar_axid   (ar_axid[4]),
    .spn_ar_addr   (ar_addr[4]),
    .spn_ar_len    (ar_len[4]),
    .spn_ar_size   (ar_size[4]),
    .spn_ar_burst  (ar_burst[4]),
    .spn_ar_lock   (ar_lock[4]),
    .spn_ar_cache  (ar_cache[4]),
    .spn_ar_prot   (ar_prot[4]),
    .spn_ar_qos    (ar_qos[4]),
    .spn_ar_credit (ar_credit[4]),
    .spn_aw_valid  (aw_valid[4]),
    .spn_aw_chan   (aw_chan[4]),
    .spn_aw_idx    (aw_idx[4]),
    .spn_aw_axid   (aw_axid[4]),
    .spn_aw_addr   (aw_addr[4]),
    .spn_aw_len    (aw_len[4]),
    .spn_aw_size   (aw_size[4]),
    .spn_aw_burst  (aw_burst[4]),
    .spn_aw_lock   (aw_lock[4]),
    .spn_aw_cache  (aw_cache[4]),
    .spn_aw_prot   (aw_prot[4]),
    .spn_aw_qos    (aw_qos[4]),
    .spn_aw_credit (aw_credit[4]),
    .spn_w_credit  (w_credit[4]),
    .spn_w_valid   (w_valid[4]),
    .spn_w_data    (w_data[4]),
    .spn_w_strb    (w_strb[4]),
    .spn_w_last    (w_last[4]),
    .spn_r_valid   (r_valid[4]),
    .spn_r_idx     (r_idx[4]),
    .spn_r_data    (r_data[4]),
    .spn_r_resp    (r_resp[4]),
    .spn_r_last    (r_last[4]),
    .spn_b_valid   (b_valid[4]),
    .spn_b_idx     (b_idx[4]),
    .spn_b_resp    (b_resp[4]),
    .spn_x_valid   (x_valid[4]),
    .spn_x_idx     (x_idx),
    .spn_x_pass    (x_pass),
    .cfg_valid     (cfg_valid),
    .cfg_granule   (cfg_granule),
    .cfg_drain     (cfg_drain),
    .sts_idle      (sts_idle[4]),
    .sts_rd_beat   (sts_rd_beat[4]),
    .sts_wr_beat   (sts_wr_beat[4]),
    .sts_err_burst (sts_err_burst[4])
  );

  hbsr_port u_port5 (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (port_scan_out[5]),
    .s_axi_awvalid (s5_axi_awvalid),
    .s_axi_awready (s5_axi_awready),
    .s_axi_awid    (s5_axi_awid),
    .s_axi_awaddr  (s5_axi_awaddr),
    .s_axi_awlen   (s5_axi_awlen),
    .s_axi_awsize  (s5_axi_awsize),
    .s_axi_awburst (s5_axi_awburst),
    .s_axi_awlock  (s5_axi_awlock),
    .s_axi_awcache (s5_axi_awcache),
    .s_axi_awprot  (s5_axi_awprot),
    .s_axi_awqos   (s5_axi_awqos),
    .s_axi_wvalid  (s5_axi_wvalid),
    .s_axi_wready  (s5_axi_wready),
    .s_axi_wdata   (s5_axi_wdata),
    .s_axi_wstrb   (s5_axi_wstrb),
    .s_axi_wlast   (s5_axi_wlast),
    .s_axi_bvalid  (s5_axi_bvalid),
    .s_axi_bready  (s5_axi_bready),
    .s_axi_bid     (s5_axi_bid),
    .s_axi_bresp   (s5_axi_bresp),
    .s_axi_arvalid (s5_axi_arvalid),
    .s_axi_arready (s5_axi_arready),
    .s_axi_arid    (s5_axi_arid),
    .s_axi_araddr  (s5_axi_araddr),
    .s_axi_arlen   (s5_axi_arlen),
    .s_axi_arsize  (s5_axi_arsize),
    .s_axi_arburst (s5_axi_arburst),
    .s_axi_arlock  (s5_axi_arlock),
    .s_axi_arcache (s5_axi_arcache),
    .s_axi_arprot  (s5_axi_arprot),
    .s_axi_arqos   (s5_axi_arqos),
    .s_axi_rvalid  (s5_axi_rvalid),
    .s_axi_rready  (s5_axi_rready),
    .s_axi_rid     (s5_axi_rid),
    .s_axi_rdata   (s5_axi_rdata),
    .s_axi_rresp   (s5_axi_rresp),
    .s_axi_rlast   (s5_axi_rlast),
    .spn_ar_valid  (ar_valid[5]),
    .spn_ar_chan   (ar_chan[5]),
    .spn_ar_idx    (ar_idx[5]),
    .spn_ar_axid   (ar_axid[5]),
    .spn_ar_addr   (ar_addr[5]),
    .spn_ar_len    (ar_len[5]),
    .spn_ar_size   (ar_size[5]),
    .spn_ar_burst  (ar_burst[5]),
    .spn_ar_lock   (ar_lock[5]),
    .spn_ar_cache  (ar_cache[5]),
    .spn_ar_prot   (ar_prot[5]),
    .spn_ar_qos    (ar_qos[5]),
    .spn_ar_credit (ar_credit[5]),
    .spn_aw_valid  (aw_valid[5]),
    .spn_aw_chan   (aw_chan[5]),
    .spn_aw_idx    (aw_idx[5]),
    .spn_aw_axid   (aw_axid[5]),
    .spn_aw_addr   (aw_addr[5]),
    .spn_aw_len    (aw_len[5]),
    .spn_aw_size   (aw_size[5]),
    .spn_aw_burst  (aw_burst[5]),
    .spn_aw_lock   (aw_lock[5]),
    .spn_aw_cache  (aw_cache[5]),
    .spn_aw_prot   (aw_prot[5]),
    .spn_aw_qos    (aw_qos[5]),
    .spn_aw_credit (aw_credit[5]),
    .spn_w_credit  (w_credit[5]),
    .spn_w_valid   (w_valid[5]),
    .spn_w_data    (w_data[5]),
    .spn_w_strb    (w_strb[5]),
    .spn_w_last    (w_last[5]),
    .spn_r_valid   (r_valid[5]),
    .spn_r_idx     (r_idx[5]),
    .spn_r_data    (r_data[5]),
    .spn_r_resp    (r_resp[5]),
    .spn_r_last    (r_last[5]),
    .spn_b_valid   (b_valid[5]),
    .spn_b_idx     (b_idx[5]),
    .spn_b_resp    (b_resp[5]),
    .spn_x_valid   (x_valid[5]),
    .spn_x_idx     (x_idx),
    .spn_x_pass    (x_pass),
    .cfg_valid     (cfg_valid),
    .cfg_granule   (cfg_granule),
    .cfg_drain     (cfg_drain),
    .sts_idle      (sts_idle[5]),
    .sts_rd_beat   (sts_rd_beat[5]),
    .sts_wr_beat   (sts_wr_beat[5]),
    .sts_err_burst (sts_err_burst[5])
  );

  // crossbar
  hbsr_xbar u_xbar (
    .clk              (noc_clk),
    .rst_n            (noc_rst_sync_n),
    .test_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .ar_valid         (ar_valid),
    .ar_chan          (ar_chan),
    .ar_idx           (ar_idx),
    .ar_axid          (ar_axid),
    .ar_addr          (ar_addr),
    .ar_len           (ar_len),
    .ar_size          (ar_size),
    .ar_burst         (ar_burst),
    .ar_lock          (ar_lock),
    .ar_cache         (ar_cache),
    .ar_prot          (ar_prot),
    .ar_qos           (ar_qos),
    .ar_credit        (ar_credit),
    .aw_valid         (aw_valid),
    .aw_chan          (aw_chan),
    .aw_idx           (aw_idx),
    .aw_axid          (aw_axid),
    .aw_addr          (aw_addr),
    .aw_len           (aw_len),
    .aw_size          (aw_size),
    .aw_burst         (aw_burst),
    .aw_lock          (aw_lock),
    .aw_cache         (aw_cache),
    .aw_prot          (aw_prot),
    .aw_qos           (aw_qos),
    .aw_credit        (aw_credit),
    .w_credit         (w_credit),
    .w_valid          (w_valid),
    .w_data           (w_data),
    .w_strb           (w_strb),
    .w_last           (w_last),
    .r_valid          (r_valid),
    .r_idx            (r_idx),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .b_valid          (b_valid),
    .b_idx            (b_idx),
    .b_resp           (b_resp),
    .m_arvalid        (m_arvalid),
    .m_arready        (m_arready),
    .m_arid           (m_arid),
    .m_araddr         (m_araddr),
    .m_arlen          (m_arlen),
    .m_arsize         (m_arsize),
    .m_arburst        (m_arburst),
    .m_arcache        (m_arcache),
    .m_arprot         (m_arprot),
    .m_arqos          (m_arqos),
    .m_awvalid        (m_awvalid),
    .m_awready        (m_awready),
    .m_awid           (m_awid),
    .m_awaddr         (m_awaddr),
    .m_awlen          (m_awlen),
    .m_awsize         (m_awsize),
    .m_awburst        (m_awburst),
    .m_awcache        (m_awcache),
    .m_awprot         (m_awprot),
    .m_awqos          (m_awqos),
    .m_wvalid         (m_wvalid),
    .m_wready         (m_wready),
    .m_wdata          (m_wdata),
    .m_wstrb          (m_wstrb),
    .m_wlast          (m_wlast),
    .m_bvalid         (m_bvalid),
    .m_bready         (m_bready),
    .m_bid            (m_bid),
    .m_bresp          (m_bresp),
    .m_rvalid         (m_rvalid),
    .m_rready         (m_rready),
    .m_rid            (m_rid),
    .m_rdata          (m_rdata),
    .m_rresp          (m_rresp),
    .m_rlast          (m_rlast),
    .mon_ar_new       (mon_ar_new),
    .mon_ar_lock      (mon_ar_lock),
    .mon_ar_axid      (mon_ar_axid),
    .mon_ar_len       (mon_ar_len),
    .mon_aw_new       (mon_aw_new),
    .mon_aw_lock      (mon_aw_lock),
    .mon_aw_axid      (mon_aw_axid),
    .mon_aw_len       (mon_aw_len),
    .mon_result_valid (mon_result_valid),
    .mon_result_chan  (mon_result_chan),
    .mon_result_pass  (mon_result_pass),
    .mon_lock_wait    (mon_lock_wait),
    .mon_aw_wait      (mon_aw_wait)
  );

  // exclusive monitor
  hbsr_excl_mon u_excl_mon (
    .clk          (noc_clk),
    .rst_n        (noc_rst_sync_n),
    .test_en      (scan_en),
    .cfg_granule  (cfg_granule),
    .cfg_drain    (cfg_drain),
    .lock_wait    (mon_lock_wait),
    .aw_wait      (mon_aw_wait),
    .ar_new       (mon_ar_new),
    .ar_lock      (mon_ar_lock),
    .ar_axid      (mon_ar_axid),
    .ar_id        (m_arid),
    .ar_addr      (m_araddr),
    .ar_len       (mon_ar_len),
    .ar_size      (m_arsize),
    .aw_new       (mon_aw_new),
    .aw_lock      (mon_aw_lock),
    .aw_axid      (mon_aw_axid),
    .aw_id        (m_awid),
    .aw_addr      (m_awaddr),
    .aw_len       (mon_aw_len),
    .aw_size      (m_awsize),
    .aw_burst     (m_awburst),
    .result_valid (mon_result_valid),
    .result_chan  (mon_result_chan),
    .result_pass  (mon_result_pass),
    .x_valid      (x_valid),
    .x_idx        (x_idx),
    .x_pass       (x_pass)
  );

  // registers
  hbsr_regs u_regs (
    .pclk          (pclk),
    .prst_n        (apb_rst_sync_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .clk           (noc_clk),
    .rst_n         (noc_rst_sync_n),
    .presetn       (presetn),
    .cfg_valid     (cfg_valid),
    .cfg_granule   (cfg_granule),
    .cfg_drain     (cfg_drain),
    .sts_idle      (sts_idle),
    .sts_rd_beat   (sts_rd_beat),
    .sts_wr_beat   (sts_wr_beat),
    .sts_err_burst (sts_err_burst)
  );

  // channel 0
  assign m0_axi_awvalid = m_awvalid[0];
  assign m_awready[0] = m0_axi_awready;
  assign m0_axi_awid = m_awid[0];
  assign m0_axi_awaddr = m_awaddr[0];
  assign m0_axi_awlen = m_awlen[0];
  assign m0_axi_awsize = m_awsize[0];
  assign m0_axi_awburst = m_awburst[0];
  assign m0_axi_awcache = m_awcache[0];
  assign m0_axi_awprot = m_awprot[0];
  assign m0_axi_awqos = m_awqos[0];
  assign m0_axi_wvalid = m_wvalid[0];
  assign m_wready[0] = m0_axi_wready;
  assign m0_axi_wdata = m_wdata[0];
  assign m0_axi_wstrb = m_wstrb[0];
  assign m0_axi_wlast = m_wlast[0];
  assign m_bvalid[0] = m0_axi_bvalid;
  assign m0_axi_bready = m_bready[0];
  assign m_bid[0] = m0_axi_bid;
  assign m_bresp[0] = m0_axi_bresp;
  assign m0_axi_arvalid = m_arvalid[0];
  assign m_arready[0] = m0_axi_arready;
  assign m0_axi_arid = m_arid[0];
  assign m0_axi_araddr = m_araddr[0];
  assign m0_axi_arlen = m_arlen[0];
  assign m0_axi_arsize = m_arsize[0];
  assign m0_axi_arburst = m_arburst[0];
  assign m0_axi_arcache = m_arcache[0];
  assign m0_axi_arprot = m_arprot[0];
  assign m0_axi_arqos = m_arqos[0];
  assign m_rvalid[0] = m0_axi_rvalid;
  assign m0_axi_rready = m_rready[0];
  assign m_rid[0] = m0_axi_rid;
  assign m_rdata[0] = m0_axi_rdata;
  assign m_rresp[0] = m0_axi_rresp;
  assign m_rlast[0] = m0_axi_rlast;

  // channel 1
  assign m1_axi_awvalid = m_awvalid[1];
  assign m_awready[1] = m1_axi_awready;
  assign m1_axi_awid = m_awid[1];
  assign m1_axi_awaddr = m_awaddr[1];
  assign m1_axi_awlen = m_awlen[1];
  assign m1_axi_awsize = m_awsize[1];
  assign m1_axi_awburst = m_awburst[1];
  assign m1_axi_awcache = m_awcache[1];
  assign m1_axi_awprot = m_awprot[1];
  assign m1_axi_awqos = m_awqos[1];
  assign m1_axi_wvalid = m_wvalid[1];
  assign m_wready[1] = m1_axi_wready;
  assign m1_axi_wdata = m_wdata[1];
  assign m1_axi_wstrb = m_wstrb[1];
  assign m1_axi_wlast = m_wlast[1];
  assign m_bvalid[1] = m1_axi_bvalid;
  assign m1_axi_bready = m_bready[1];
  assign m_bid[1] = m1_axi_bid;
  assign m_bresp[1] = m1_axi_bresp;
  assign m1_axi_arvalid = m_arvalid[1];
  assign m_arready[1] = m1_axi_arready;
  assign m1_axi_arid = m_arid[1];
  assign m1_axi_araddr = m_araddr[1];
  assign m1_axi_arlen = m_arlen[1];
  assign m1_axi_arsize = m_arsize[1];
  assign m1_axi_arburst = m_arburst[1];
  assign m1_axi_arcache = m_arcache[1];
  assign m1_axi_arprot = m_arprot[1];
  assign m1_axi_arqos = m_arqos[1];
  assign m_rvalid[1] = m1_axi_rvalid;
  assign m1_axi_rready = m_rready[1];
  assign m_rid[1] = m1_axi_rid;
  assign m_rdata[1] = m1_axi_rdata;
  assign m_rresp[1] = m1_axi_rresp;
  assign m_rlast[1] = m1_axi_rlast;

  // channel 2
  assign m2_axi_awvalid = m_awvalid[2];
  assign m_awready[2] = m2_axi_awready;
  assign m2_axi_awid = m_awid[2];
  assign m2_axi_awaddr = m_awaddr[2];
  assign m2_axi_awlen = m_awlen[2];
  assign m2_axi_awsize = m_awsize[2];
  assign m2_axi_awburst = m_awburst[2];
  assign m2_axi_awcache = m_awcache[2];
  assign m2_axi_awprot = m_awprot[2];
  assign m2_axi_awqos = m_awqos[2];
  assign m2_axi_wvalid = m_wvalid[2];
  assign m_wready[2] = m2_axi_wready;
  assign m2_axi_wdata = m_wdata[2];
  assign m2_axi_wstrb = m_wstrb[2];
  assign m2_axi_wlast = m_wlast[2];
  assign m_bvalid[2] = m2_axi_bvalid;
  assign m2_axi_bready = m_bready[2];
  assign m_bid[2] = m2_axi_bid;
  assign m_bresp[2] = m2_axi_bresp;
  assign m2_axi_arvalid = m_arvalid[2];
  assign m_arready[2] = m2_axi_arready;
  assign m2_axi_arid = m_arid[2];
  assign m2_axi_araddr = m_araddr[2];
  assign m2_axi_arlen = m_arlen[2];
  assign m2_axi_arsize = m_arsize[2];
  assign m2_axi_arburst = m_arburst[2];
  assign m2_axi_arcache = m_arcache[2];
  assign m2_axi_arprot = m_arprot[2];
  assign m2_axi_arqos = m_arqos[2];
  assign m_rvalid[2] = m2_axi_rvalid;
  assign m2_axi_rready = m_rready[2];
  assign m_rid[2] = m2_axi_rid;
  assign m_rdata[2] = m2_axi_rdata;
  assign m_rresp[2] = m2_axi_rresp;
  assign m_rlast[2] = m2_axi_rlast;

  // channel 3
  assign m3_axi_awvalid = m_awvalid[3];
  assign m_awready[3] = m3_axi_awready;
  assign m3_axi_awid = m_awid[3];
  assign m3_axi_awaddr = m_awaddr[3];
  assign m3_axi_awlen = m_awlen[3];
  assign m3_axi_awsize = m_awsize[3];
  assign m3_axi_awburst = m_awburst[3];
  assign m3_axi_awcache = m_awcache[3];
  assign m3_axi_awprot = m_awprot[3];
  assign m3_axi_awqos = m_awqos[3];
  assign m3_axi_wvalid = m_wvalid[3];
  assign m_wready[3] = m3_axi_wready;
  assign m3_axi_wdata = m_wdata[3];
  assign m3_axi_wstrb = m_wstrb[3];
  assign m3_axi_wlast = m_wlast[3];
  assign m_bvalid[3] = m3_axi_bvalid;
  assign m3_axi_bready = m_bready[3];
  assign m_bid[3] = m3_axi_bid;
  assign m_bresp[3] = m3_axi_bresp;
  assign m3_axi_arvalid = m_arvalid[3];
  assign m_arready[3] = m3_axi_arready;
  assign m3_axi_arid = m_arid[3];
  assign m3_axi_araddr = m_araddr[3];
  assign m3_axi_arlen = m_arlen[3];
  assign m3_axi_arsize = m_arsize[3];
  assign m3_axi_arburst = m_arburst[3];
  assign m3_axi_arcache = m_arcache[3];
  assign m3_axi_arprot = m_arprot[3];
  assign m3_axi_arqos = m_arqos[3];
  assign m_rvalid[3] = m3_axi_rvalid;
  assign m3_axi_rready = m_rready[3];
  assign m_rid[3] = m3_axi_rid;
  assign m_rdata[3] = m3_axi_rdata;
  assign m_rresp[3] = m3_axi_rresp;
  assign m_rlast[3] = m3_axi_rlast;

endmodule
