module hbsr_wr_track
  import hbsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_free,
  input  logic                               rst_n,

  // responses from the spine
  input  logic                               spn_b_valid,
  input  logic [TIDX_W-1:0]                  spn_b_idx,
  input  logic [1:0]                         spn_b_resp,
  input  logic                               spn_x_valid,
  input  logic [TIDX_W-1:0]                  spn_x_idx,
  input  logic                               spn_x_pass,

  // hazard query
  input  logic [AXI_ID_W-1:0]                qry_id,
  input  logic [11:0]                        qry_hash,
  input  logic [7:0]                         qry_lo,
  input  logic [7:0]                         qry_hi,
  output logic [TRACKER_DEPTH-1:0]           trk_match,
  output logic [TRACKER_DEPTH-1:0]           trk_valid,

  // allocation
  input  logic                               pc_valid,
  input  logic                               pc_alloc,
  input  logic                               pc_drop,
  input  logic [$clog2(WR_ORDER_DEPTH)-1:0]  pc_link,
  input  logic [AXI_ID_W-1:0]                pc_id,
  input  logic [11:0]                        pc_hash,
  input  logic [7:0]                         pc_lo,
  input  logic [7:0]                         pc_hi,
  output logic                               trk_avail,
  output logic [TIDX_W-1:0]                  trk_free_idx,
  output logic [TRACKER_DEPTH-1:0]           trk_free_onehot,

  // responses by burst
  output logic                               rsp_b_valid,
  output logic [$clog2(WR_ORDER_DEPTH)-1:0]  rsp_b_link,
  output logic [1:0]                         rsp_b_resp,
  input  logic [$clog2(WR_ORDER_DEPTH)-1:0]  ord_head,
  output logic                               head_pending,

  output logic                               track_active
);

  localparam int LINK_W = $clog2(WR_ORDER_DEPTH);
  localparam int GROUP = 8;
  localparam int GROUPS = TRACKER_DEPTH / GROUP;
  localparam int GROUP_W = $clog2(GROUPS);

  logic                b_valid;
  logic [TIDX_W-1:0]   b_idx;
  logic [1:0]          b_resp;
  logic                x_valid;
  logic [TIDX_W-1:0]   x_idx;
  logic                x_pass;

  logic [TRACKER_DEPTH-1:0] valid;
  logic [AXI_ID_W-1:0]      entry_id   [TRACKER_DEPTH];
  logic [11:0]              entry_hash [TRACKER_DEPTH];
  logic [7:0]               entry_lo   [TRACKER_DEPTH];
  logic [7:0]               entry_hi   [TRACKER_DEPTH];
  logic [LINK_W-1:0]        entry_link [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] exokay;
  logic [TRACKER_DEPTH-1:0] passed;
  logic                     b_exokay;

  logic                     take;
  logic                     write;
  logic [TRACKER_DEPTH-1:0] freed;
  logic [TRACKER_DEPTH-1:0] open;
  logic [GROUPS-1:0]        group_any;
  logic [GROUP-1:0]         group_pick [GROUPS];
  logic [GROUP_W-1:0]       group_sel;
  logic [GROUPS-1:0]        group_first;
  logic [TRACKER_DEPTH-1:0] pick;
  logic [TIDX_W-1:0]        pick_idx;
  logic [$clog2(GROUP)-1:0] pick_low;

  function automatic logic [$clog2(GROUP)-1:0] index_of(input logic [GROUP-1:0] onehot);
    logic [$clog2(GROUP)-1:0] index;
    index = '0;
    for (int i = 0; i < GROUP; i++) begin
      if (onehot[i]) begin
        index = index | $clog2(GROUP)'(i);
      end
    end
    return index;
  endfunction

  // raw response inputs
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      b_valid <= spn_b_valid;
      x_valid <= spn_x_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    b_idx <= spn_b_idx;
    b_resp <= spn_b_resp;
    x_idx <= spn_x_idx;
    x_pass <= spn_x_pass;
  end

  // entry state
  assign take = pc_alloc && !pc_drop;
  assign write = pc_valid && !pc_drop && trk_avail;
  assign freed = b_valid ? (TRACKER_DEPTH'(1) << b_idx) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid | (take ? trk_free_onehot : '0)) & ~freed;
    end
  end

  // the candidate entry is free, so its fields are written while the piece waits
  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (write && trk_free_onehot[i]) begin
        entry_id[i] <= pc_id;
        entry_hash[i] <= pc_hash;
        entry_lo[i] <= pc_lo;
        entry_hi[i] <= pc_hi;
        entry_link[i] <= pc_link;
      end
    end
  end

  // exclusive result, which arrives before or with the response of its piece
  assign passed = (x_valid && x_pass) ? (TRACKER_DEPTH'(1) << x_idx) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exokay <= '0;
    end else begin
      exokay <= (exokay & ~(write ? trk_free_onehot : '0)) | passed;
    end
  end

  assign trk_valid = valid;

  // hazard compare, registered by the split stage
  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      trk_match[i] = valid[i]
                  && entry_id[i] == qry_id
                  && entry_hash[i] == qry_hash
                  && entry_lo[i] <= qry_hi
                  && qry_lo <= entry_hi[i];
    end
  end

  // free entry search: the candidate is kept out, so the next one is ready when it is taken
  assign open = ~valid & ~trk_free_onehot;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |open[g*GROUP +: GROUP];
      group_pick[g] = open[g*GROUP +: GROUP] & (~open[g*GROUP +: GROUP] + GROUP'(1));
    end
  end

  always_comb begin
    group_first = group_any & (~group_any + GROUPS'(1));
    group_sel = '0;
    pick_low = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_first[g]) begin
        group_sel = group_sel | GROUP_W'(g);
        pick_low = pick_low | index_of(group_pick[g]);
      end
      pick[g*GROUP +: GROUP] = group_first[g] ? group_pick[g] : '0;
    end
    pick_idx = {group_sel, pick_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_avail <= 1'b0;
      trk_free_onehot <= '0;
      trk_free_idx <= '0;
    end else if (take || !trk_avail) begin
      trk_avail <= |group_any;
      trk_free_onehot <= pick;
      trk_free_idx <= pick_idx;
    end
  end

  // link lookup, one cycle behind the input registers
  assign b_exokay = exokay[b_idx] || (x_valid && x_pass && x_idx == b_idx);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_b_valid <= 1'b0;
    end else begin
      rsp_b_valid <= b_valid;
    end
  end

  // a channel exokay is taken as okay, since only the exclusive result gives exokay
  always_ff @(posedge clk) begin
    if (b_valid) begin
      rsp_b_link <= entry_link[b_idx];
      rsp_b_resp <= b_resp[1] ? b_resp : {1'b0, b_exokay};
    end
  end

  // oldest burst still has a piece without its response
  always_comb begin
    head_pending = 1'b0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      head_pending = head_pending | (valid[i] && entry_link[i] == ord_head);
    end
  end

  // entries, responses and exclusive results all belong to queued bursts, which keep the path busy
  assign track_active = !trk_avail;

endmodule
