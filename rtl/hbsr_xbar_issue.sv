module hbsr_xbar_issue
  import hbsr_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          enable,
  input  logic                          test_en,
  input  logic                          rst_n,

  // pieces from the ports, already decoded for this channel
  input  logic [PORTS-1:0]              in_valid,
  input  logic [PORTS-1:0][TIDX_W-1:0]  in_idx,
  input  logic [PORTS-1:0][AXI_ID_W-1:0] in_axid,
  input  logic [PORTS-1:0][ADDR_W-1:0]  in_addr,
  input  logic [PORTS-1:0][PLEN_W-1:0]  in_len,
  input  logic [PORTS-1:0][2:0]         in_size,
  input  logic [PORTS-1:0][1:0]         in_burst,
  input  logic [PORTS-1:0]              in_lock,
  input  logic [PORTS-1:0][3:0]         in_cache,
  input  logic [PORTS-1:0][2:0]         in_prot,
  input  logic [PORTS-1:0][3:0]         in_qos,

  // channel rules
  input  logic                          allow_plain,
  input  logic                          allow_lock,
  output logic                          lock_waiting,
  output logic                          waiting,
  output logic                          busy,

  // grant of this cycle
  output logic [PORTS-1:0]              grant,
  output logic                          load,
  output logic [PORT_W-1:0]             load_port,
  output logic [PLEN_W-1:0]             load_len,
  output logic                          load_lock,

  // output register toward the channel
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic                          out_new,
  output logic [CID_W-1:0]              out_id,
  output logic [AXI_ID_W-1:0]           out_axid,
  output logic [ADDR_W-1:0]             out_addr,
  output logic [PLEN_W-1:0]             out_len,
  output logic [2:0]                    out_size,
  output logic [1:0]                    out_burst,
  output logic                          out_lock,
  output logic [3:0]                    out_cache,
  output logic [2:0]                    out_prot,
  output logic [3:0]                    out_qos
);

  localparam int REQ_W = TIDX_W + AXI_ID_W + ADDR_W + PLEN_W + 3 + 2 + 1 + 4 + 3 + 4;
  localparam int LOCK_BIT = 4 + 3 + 4;

  logic [PORTS-1:0][REQ_W-1:0] push_data;
  logic [PORTS-1:0][REQ_W-1:0] buf_entry;
  logic [PORTS-1:0]            head_valid;
  logic [PORTS-1:0]            head_lock;
  logic [PORTS-1:0]            eligible;
  logic [PORTS-1:0]            arb_grant;
  logic [REQ_W-1:0]            pick;

  logic [TIDX_W-1:0]           pick_idx;
  logic [AXI_ID_W-1:0]         pick_axid;
  logic [ADDR_W-1:0]           pick_addr;
  logic [PLEN_W-1:0]           pick_len;
  logic [2:0]                  pick_size;
  logic [1:0]                  pick_burst;
  logic                        pick_lock;
  logic [3:0]                  pick_cache;
  logic [2:0]                  pick_prot;
  logic [3:0]                  pick_qos;

  // one-entry buffer per port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign push_data[p] = {in_idx[p], in_axid[p], in_addr[p], in_len[p], in_size[p],
                           in_burst[p], in_lock[p], in_cache[p], in_prot[p], in_qos[p]};

    hbsr_xbar_req #(
      .W (REQ_W)
    ) u_buf (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .push      (in_valid[p]),
      .push_data (push_data[p]),
      .pop       (grant[p]),
      .valid     (head_valid[p]),
      .entry     (buf_entry[p])
    );

    assign head_lock[p] = buf_entry[p][LOCK_BIT];
    assign eligible[p] = head_valid[p] & (head_lock[p] ? allow_lock : allow_plain);
  end

  assign lock_waiting = |(head_valid & head_lock);
  assign waiting = |head_valid;
  assign busy = out_valid | out_new;

  // round robin over the ports
  hbsr_xbar_arb #(
    .N (PORTS)
  ) u_arb (
    .clk     (gclk),
    .rst_n   (rst_n),
    .req     (eligible),
    .advance (load),
    .grant   (arb_grant)
  );

  // the buffers run free, so a grant pops one only at an edge that reaches the gated side
  assign load = (|eligible) & (!out_valid | out_ready) & enable;
  assign grant = arb_grant & {PORTS{load}};

  // one and-or level over the entries of every port
  always_comb begin
    pick = '0;
    for (int p = 0; p < PORTS; p++) begin
      pick = pick | ({REQ_W{arb_grant[p]}} & buf_entry[p]);
    end
  end

  assign {pick_idx, pick_axid, pick_addr, pick_len, pick_size, pick_burst, pick_lock, pick_cache,
          pick_prot, pick_qos} = pick;

  always_comb begin
    load_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (arb_grant[p]) begin
        load_port = PORT_W'(p);
      end
    end
  end

  assign load_len = pick_len;
  assign load_lock = pick_lock;

  // output register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_new <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & !out_ready);
      out_new <= load;
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      out_id <= {load_port, pick_idx};
      out_axid <= pick_axid;
      out_addr <= pick_addr;
      out_len <= pick_len;
      out_size <= pick_size;
      out_burst <= pick_burst;
      out_lock <= pick_lock;
      out_cache <= pick_cache;
      out_prot <= pick_prot;
      out_qos <= pick_qos;
    end
  end

endmodule
