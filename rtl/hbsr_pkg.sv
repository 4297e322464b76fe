package hbsr_pkg;

  // axi port
  localparam int DATA_W = 128;
  localparam int STRB_W = DATA_W / 8;
  localparam int ADDR_W = 40;
  localparam int AXI_ID_W = 8;

  // partitions and channels
  localparam int PORTS = 6;
  localparam int PORT_W = 3;
  localparam int CHANNELS = 4;
  localparam int CHAN_W = 2;

  // split transactions
  localparam int TRACKER_DEPTH = 32;
  localparam int TIDX_W = $clog2(TRACKER_DEPTH);
  localparam int CID_W = PORT_W + TIDX_W;
  localparam int PIECE_BEATS = 16;
  localparam int PLEN_W = 4;

  // buffers
  localparam int SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int RD_ORDER_DEPTH = 32;
  localparam int WR_ORDER_DEPTH = 64;

  // spine credits and latencies
  localparam int REQ_CREDITS = 1;
  localparam int W_PULL_LATENCY = 3;

  // granule code: granule bytes = 256 << code, codes 0 to 4
  localparam int GRAN_W = 3;
  localparam logic [GRAN_W-1:0] GRAN_MAX = 3'd4;

  // axi encodings
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
