module hbsr_rd_track
  import hbsr_pkg::*;
(
  input  logic                clk,
  input  logic                clk_free,
  input  logic                rst_n,

  // read beats from the spine
  input  logic                spn_r_valid,
  input  logic [TIDX_W-1:0]   spn_r_idx,
  input  logic [DATA_W-1:0]   spn_r_data,
  input  logic [1:0]          spn_r_resp,
  input  logic                spn_r_last,

  // entry allocation
  output logic                free_ok,
  output logic [TIDX_W-1:0]   free_idx,
  input  logic                alloc,
  input  logic [SLOT_W-1:0]   alloc_base,
  input  logic [AXI_ID_W-1:0] alloc_axid,
  input  logic [11:0]         alloc_block,
  input  logic [7:0]          alloc_lo,
  input  logic [7:0]          alloc_hi,

  // same-id check of the next piece
  input  logic                check_load,
  input  logic                check_older,
  input  logic [AXI_ID_W-1:0] check_axid,
  input  logic [11:0]         check_block,
  input  logic [7:0]          check_lo,
  input  logic [7:0]          check_hi,
  output logic                hazard,

  // beats to the reassembly buffer
  output logic                beat_valid,
  output logic [SLOT_W-1:0]   beat_slot,
  output logic [DATA_W-1:0]   beat_data,
  output logic [1:0]          beat_resp,

  output logic                track_busy
);

  logic                capture_valid;
  logic [TIDX_W-1:0]   capture_idx;
  logic [DATA_W-1:0]   capture_data;
  logic [1:0]          capture_resp;
  logic                capture_last;

  logic [TRACKER_DEPTH-1:0] entry_valid;
  logic [TRACKER_DEPTH-1:0] entry_valid_next;
  logic [TRACKER_DEPTH-1:0] entry_take;
  logic [TRACKER_DEPTH-1:0] entry_beat;
  logic [TRACKER_DEPTH-1:0] entry_done;
  logic [TRACKER_DEPTH-1:0] entry_match;
  logic [TRACKER_DEPTH-1:0] entry_wait;
  logic [TRACKER_DEPTH-1:0] entry_avail;

  logic [SLOT_W-1:0]   slot  [TRACKER_DEPTH];
  logic [AXI_ID_W-1:0] axid  [TRACKER_DEPTH];
  logic [11:0]         block [TRACKER_DEPTH];
  logic [7:0]          lo    [TRACKER_DEPTH];
  logic [7:0]          hi    [TRACKER_DEPTH];

  logic [SLOT_W-1:0]   capture_slot;
  logic [SLOT_W-1:0]   capture_slot_next;

  logic                avail_any;
  logic [TIDX_W-1:0]   avail_idx;

  // capture on the free-running clock
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= spn_r_valid;
    end
  end

  always_ff @(posedge clk_free) begin
    if (spn_r_valid) begin
      capture_idx <= spn_r_idx;
      capture_data <= spn_r_data;
      capture_resp <= spn_r_resp;
      capture_last <= spn_r_last;
    end
  end

  // each entry holds its base plus its beat count, advanced as beats arrive,
  // so only the indexed lookup comes before the slot register
  assign capture_slot = slot[capture_idx];
  assign capture_slot_next = capture_slot + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      beat_slot <= capture_slot;
      beat_data <= capture_data;
      beat_resp <= capture_resp;
    end
  end

  // entry events
  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      entry_take[i] = alloc && (free_idx == TIDX_W'(i));
      entry_beat[i] = capture_valid && (capture_idx == TIDX_W'(i));
      entry_done[i] = entry_beat[i] && capture_last;
    end
  end

  assign entry_valid_next = entry_take | (entry_valid & ~entry_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (entry_take[i]) begin
        slot[i] <= alloc_base;
        axid[i] <= alloc_axid;
        block[i] <= alloc_block;
        lo[i] <= alloc_lo;
        hi[i] <= alloc_hi;
      end else if (entry_beat[i]) begin
        slot[i] <= capture_slot_next;
      end
    end
  end

  // same-id overlap with every outstanding piece
  always_comb begin
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      entry_match[i] = entry_valid[i]
                    && (axid[i] == check_axid)
                    && (block[i] == check_block)
                    && (lo[i] <= check_hi)
                    && (check_lo <= hi[i]);
    end
  end

  // the checked piece waits for exactly the entries it matched, because no
  // entry is allocated while it waits. A match on an entry freed at this
  // edge is dropped, or its flag would never clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_wait <= '0;
    end else if (check_load) begin
      entry_wait <= (entry_match & ~entry_done) | (entry_take & {TRACKER_DEPTH{check_older}});
    end else begin
      entry_wait <= entry_wait & ~entry_done;
    end
  end

  assign hazard = |entry_wait;

  // next free entry, found one cycle ahead
  assign entry_avail = ~entry_valid & ~(TRACKER_DEPTH'(free_ok) << free_idx);

  always_comb begin
    avail_any = 1'b0;
    avail_idx = '0;
    for (int i = TRACKER_DEPTH - 1; i >= 0; i--) begin
      if (entry_avail[i]) begin
        avail_any = 1'b1;
        avail_idx = TIDX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ok <= 1'b0;
      free_idx <= '0;
    end else if (alloc || !free_ok) begin
      free_ok <= avail_any;
      free_idx <= avail_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_busy <= 1'b0;
    end else begin
      track_busy <= (|entry_valid_next) || capture_valid || spn_r_valid;
    end
  end

endmodule
