module hbsr_axi_in
  import hbsr_pkg::*;
(
  input  logic                clk_free,
  input  logic                rst_n,

  // configuration from the spine
  input  logic                cfg_valid,
  input  logic [GRAN_W-1:0]   cfg_granule,
  input  logic                cfg_drain,
  output logic [GRAN_W-1:0]   granule,
  output logic                drain,
  output logic                cfg_change,
  output logic                accepting,

  // axi port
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

  // toward the splitters
  output logic                aw_valid,
  input  logic                aw_ready,
  output logic [AXI_ID_W-1:0] aw_id,
  output logic [ADDR_W-1:0]   aw_addr,
  output logic [7:0]          aw_len,
  output logic [2:0]          aw_size,
  output logic [1:0]          aw_burst,
  output logic                aw_lock,
  output logic [3:0]          aw_cache,
  output logic [2:0]          aw_prot,
  output logic [3:0]          aw_qos,
  output logic                w_valid,
  input  logic                w_ready,
  output logic [DATA_W-1:0]   w_data,
  output logic [STRB_W-1:0]   w_strb,
  output logic                w_last,
  output logic                ar_valid,
  input  logic                ar_ready,
  output logic [AXI_ID_W-1:0] ar_id,
  output logic [ADDR_W-1:0]   ar_addr,
  output logic [7:0]          ar_len,
  output logic [2:0]          ar_size,
  output logic [1:0]          ar_burst,
  output logic                ar_lock,
  output logic [3:0]          ar_cache,
  output logic [2:0]          ar_prot,
  output logic [3:0]          ar_qos
);

  localparam int AX_W = AXI_ID_W + ADDR_W + 8 + 3 + 2 + 1 + 4 + 3 + 4;
  localparam int W_W = DATA_W + STRB_W + 1;

  logic              cfg_valid_q;
  logic              last_valid;
  logic [GRAN_W-1:0] last_granule;
  logic              last_drain;
  logic              allow_burst;
  logic              allow_data;
  logic [7:0]        w_owed;
  logic [7:0]        w_owed_next;
  logic              aw_take;
  logic              w_end;

  // configuration registers
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      granule <= '0;
      drain <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      granule <= cfg_granule;
      drain <= cfg_drain;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_granule <= '0;
      last_drain <= 1'b0;
    end else begin
      last_valid <= cfg_valid_q;
      last_granule <= granule;
      last_drain <= drain;
    end
  end

  assign cfg_change = (last_valid != cfg_valid_q) | (last_granule != granule) | (last_drain != drain);

  // bursts are taken only with a valid configuration and outside a drain
  assign allow_burst = cfg_valid_q & ~drain;

  // w is taken only for bursts whose aw has been taken
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_end = s_axi_wvalid & s_axi_wready & s_axi_wlast;
  assign w_owed_next = w_owed + 8'(aw_take) - 8'(w_end);

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      w_owed <= '0;
    end else begin
      w_owed <= w_owed_next;
    end
  end

  assign allow_data = cfg_valid_q & (w_owed_next != '0);
  assign accepting = s_axi_awready | s_axi_arready;

  // skid registers
  hbsr_skid #(.WIDTH(AX_W)) u_aw_skid (
    .clk       (clk_free),
    .rst_n     (rst_n),
    .allow     (allow_burst),
    .in_valid  (s_axi_awvalid),
    .in_ready  (s_axi_awready),
    .in_data   ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst,
                 s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_id, aw_addr, aw_len, aw_size, aw_burst, aw_lock, aw_cache, aw_prot, aw_qos})
  );

  hbsr_skid #(.WIDTH(W_W)) u_w_skid (
    .clk       (clk_free),
    .rst_n     (rst_n),
    .allow     (allow_data),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   ({s_axi_wdata, s_axi_wstrb, s_axi_wlast}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_data, w_strb, w_last})
  );

  hbsr_skid #(.WIDTH(AX_W)) u_ar_skid (
    .clk       (clk_free),
    .rst_n     (rst_n),
    .allow     (allow_burst),
    .in_valid  (s_axi_arvalid),
    .in_ready  (s_axi_arready),
    .in_data   ({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst,
                 s_axi_arlock, s_axi_arcache, s_axi_arprot, s_axi_arqos}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, ar_addr, ar_len, ar_size, ar_burst, ar_lock, ar_cache, ar_prot, ar_qos})
  );

endmodule
