module hbsr_rd_split
  import hbsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [GRAN_W-1:0]   cfg_granule,

  // read bursts from the port registers
  input  logic                ar_valid,
  output logic                ar_ready,
  input  logic [AXI_ID_W-1:0] ar_id,
  input  logic [ADDR_W-1:0]   ar_addr,
  input  logic [7:0]          ar_len,
  input  logic [2:0]          ar_size,
  input  logic [1:0]          ar_burst,
  input  logic                ar_lock,
  input  logic [3:0]          ar_cache,
  input  logic [2:0]          ar_prot,
  input  logic [3:0]          ar_qos,

  // response order
  output logic                order_push,
  output logic [AXI_ID_W-1:0] order_axid,
  output logic [7:0]          order_len,
  output logic                order_excl,
  output logic                order_err,
  input  logic                order_room,

  // tracker entries, slots and hazard
  input  logic                free_ok,
  input  logic [TIDX_W-1:0]   free_idx,
  input  logic [SLOT_W:0]     slot_free,
  input  logic                hazard,
  output logic                check_load,
  output logic                check_older,
  output logic [AXI_ID_W-1:0] check_axid,
  output logic [11:0]         check_block,
  output logic [7:0]          check_lo,
  output logic [7:0]          check_hi,
  output logic                alloc,
  output logic [AXI_ID_W-1:0] alloc_axid,
  output logic [11:0]         alloc_block,
  output logic [7:0]          alloc_lo,
  output logic [7:0]          alloc_hi,
  output logic [PLEN_W-1:0]   alloc_len,

  // read pieces to the issue queues
  output logic                rp_valid,
  input  logic                rp_ready,
  output logic [CHAN_W-1:0]   rp_chan,
  output logic [TIDX_W-1:0]   rp_idx,
  output logic [AXI_ID_W-1:0] rp_axid,
  output logic [ADDR_W-1:0]   rp_addr,
  output logic [PLEN_W-1:0]   rp_len,
  output logic [2:0]          rp_size,
  output logic [1:0]          rp_burst,
  output logic                rp_lock,
  output logic [3:0]          rp_cache,
  output logic [2:0]          rp_prot,
  output logic [3:0]          rp_qos,

  output logic                rd_err_burst,
  output logic                split_busy
);

  typedef struct packed {
    logic [CHAN_W-1:0]   chan;
    logic [TIDX_W-1:0]   idx;
    logic [AXI_ID_W-1:0] axid;
    logic [ADDR_W-1:0]   addr;
    logic [PLEN_W-1:0]   len;
    logic [2:0]          size;
    logic [1:0]          burst;
    logic                lock;
    logic [3:0]          cache;
    logic [2:0]          prot;
    logic [3:0]          qos;
  } piece_t;

  logic                accept;
  logic [2:0]          ar_shift;
  logic [3:0]          ar_mask;
  logic                ar_fixed;
  logic                ar_wrap;
  logic [7:0]          ar_span;
  logic [4:0]          ar_cross;
  logic                ar_err;
  logic [3:0]          ar_beat_index;
  logic [7:0]          ar_bound;

  logic                burst_valid;
  logic [AXI_ID_W-1:0] burst_axid;
  logic [ADDR_W-1:0]   burst_addr;
  logic [7:0]          burst_left;
  logic [7:0]          burst_bound;
  logic [2:0]          burst_size;
  logic                burst_fixed;
  logic                burst_wrap;
  logic                burst_lock;
  logic [3:0]          burst_cache;
  logic [2:0]          burst_prot;
  logic [3:0]          burst_qos;
  logic [7:0]          burst_wrap_mask;

  logic [3:0]          burst_mask;
  logic [7:0]          burst_aligned;
  logic [7:0]          sixteen_step;
  logic [7:0]          sixteen_next;
  logic [7:0]          sixteen_hi;
  logic [7:0]          end_span;
  logic [7:0]          end_hi;
  logic [7:0]          block_last;
  logic                bound_near;
  logic                left_near;
  logic                at_bound;
  logic                at_end;
  logic [CHAN_W-1:0]   burst_chan;
  logic                burst_step;
  logic                burst_open;

  logic                s1_valid;
  logic [AXI_ID_W-1:0] s1_axid;
  logic [ADDR_W-1:0]   s1_addr;
  logic [PLEN_W-1:0]   s1_len;
  logic [2:0]          s1_size;
  logic                s1_fixed;
  logic                s1_lock;
  logic [3:0]          s1_cache;
  logic [2:0]          s1_prot;
  logic [3:0]          s1_qos;
  logic [7:0]          s1_lo;
  logic [7:0]          s1_hi;
  logic [CHAN_W-1:0]   s1_chan;
  logic                s1_move;
  logic                s1_open;

  logic                s2_valid;
  logic [CHAN_W-1:0]   s2_chan;
  logic [AXI_ID_W-1:0] s2_axid;
  logic [ADDR_W-1:0]   s2_addr;
  logic [PLEN_W-1:0]   s2_len;
  logic [2:0]          s2_size;
  logic                s2_fixed;
  logic                s2_lock;
  logic [3:0]          s2_cache;
  logic [2:0]          s2_prot;
  logic [3:0]          s2_qos;
  logic [7:0]          s2_lo;
  logic [7:0]          s2_hi;
  logic                s2_open;
  logic                slot_ok;

  piece_t              new_piece;
  piece_t              out_piece;
  piece_t              skid_piece;
  logic                skid_valid;
  logic                out_open;
  logic                queue_room;

  logic                burst_valid_next;
  logic                s1_valid_next;
  logic                s2_valid_next;
  logic                skid_valid_next;
  logic                out_valid_next;

  // allocation looks only at registers, so rp_ready reaches no further than
  // the two output places
  assign slot_ok = (slot_free[SLOT_W:PLEN_W] != '0) || (slot_free[PLEN_W-1:0] > s2_len);
  assign queue_room = !(rp_valid && skid_valid);
  assign alloc = s2_valid && !hazard && free_ok && slot_ok && queue_room;
  assign s2_open = !s2_valid || alloc;
  assign s1_move = s1_valid && s2_open;
  assign s1_open = !s1_valid || s1_move;
  assign burst_step = burst_valid && s1_open;
  assign burst_open = !burst_valid || (burst_step && at_end);
  assign ar_ready = burst_open && order_room;
  assign accept = ar_valid && ar_ready;

  // burst geometry at acceptance
  assign ar_shift = ar_size[2] ? 3'd4 : ar_size;
  assign ar_fixed = ar_burst == BURST_FIXED;
  assign ar_wrap = ar_burst == BURST_WRAP;

  always_comb begin
    case (ar_shift)
      3'd0: ar_mask = 4'h0;
      3'd1: ar_mask = 4'h1;
      3'd2: ar_mask = 4'h3;
      3'd3: ar_mask = 4'h7;
      default: ar_mask = 4'hf;
    endcase
  end

  assign ar_span = (ar_len << ar_shift) | {4'h0, ar_mask};
  assign ar_beat_index = 4'(ar_addr[7:0] >> ar_shift);

  // an incr burst crosses 4 KB when its length exceeds the beats left in the
  // page. One compare per size keeps a shifter and an adder off this path.
  always_comb begin
    for (int size = 0; size < 5; size++) begin
      ar_cross[size] = {4'h0, ar_len} > (~ar_addr[11:0] >> size);
    end
  end

  assign ar_err = !ar_fixed && !ar_wrap && ar_cross[ar_shift];

  // beats to the first end, kept less one like the remaining beats. The end
  // is the 256 B boundary for incr and the wrap point for wrap. Fixed has none.
  always_comb begin
    if (ar_fixed) begin
      ar_bound = 8'hff;
    end else if (ar_wrap) begin
      ar_bound = {4'h0, ~ar_beat_index & ar_len[3:0]};
    end else begin
      ar_bound = ~ar_addr[7:0] >> ar_shift;
    end
  end

  // the order entry is written one cycle after acceptance, so the queue loads
  // from a register. order_room counts it in the meantime.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_push <= 1'b0;
      rd_err_burst <= 1'b0;
    end else begin
      order_push <= accept;
      rd_err_burst <= accept && ar_err;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      order_axid <= ar_id;
      order_len <= ar_len;
      order_excl <= ar_lock;
      order_err <= ar_err;
    end
  end

  // next piece of the current burst
  always_comb begin
    case (burst_size)
      3'd0: burst_mask = 4'h0;
      3'd1: burst_mask = 4'h1;
      3'd2: burst_mask = 4'h3;
      3'd3: burst_mask = 4'h7;
      default: burst_mask = 4'hf;
    endcase
  end

  always_comb begin
    case (burst_size)
      3'd0: sixteen_step = 8'h10;
      3'd1: sixteen_step = 8'h20;
      3'd2: sixteen_step = 8'h40;
      3'd3: sixteen_step = 8'h80;
      default: sixteen_step = 8'h00;
    endcase
  end

  always_comb begin
    case (burst_size)
      3'd0: block_last = 8'd255;
      3'd1: block_last = 8'd127;
      3'd2: block_last = 8'd63;
      3'd3: block_last = 8'd31;
      default: block_last = 8'd15;
    endcase
  end

  always_comb begin
    case (cfg_granule)
      3'd0: burst_chan = burst_addr[9:8];
      3'd1: burst_chan = burst_addr[10:9];
      3'd2: burst_chan = burst_addr[11:10];
      3'd3: burst_chan = burst_addr[12:11];
      default: burst_chan = burst_addr[13:12];
    endcase
  end

  assign bound_near = burst_bound[7:4] == 4'd0;
  assign left_near = burst_left[7:4] == 4'd0;
  assign at_bound = bound_near && (!left_near || (burst_bound[3:0] <= burst_left[3:0]));
  assign at_end = left_near && (!bound_near || (burst_left[3:0] <= burst_bound[3:0]));

  // a sixteen-beat piece never reaches the 256 B boundary, which would have
  // ended it first, so its sums have no carry out of bit 7
  assign burst_aligned = {burst_addr[7:4], burst_addr[3:0] & ~burst_mask};
  assign sixteen_next = burst_aligned + sixteen_step;
  assign sixteen_hi = burst_aligned + (sixteen_step - 8'd1);

  // last byte of a piece that ends the burst. A fixed piece covers the bytes
  // of its one beat.
  assign end_span = burst_fixed ? 8'h00 : 8'(burst_left[3:0] << burst_size);
  assign end_hi = burst_aligned + (end_span | {4'h0, burst_mask});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else begin
      burst_valid <= burst_valid_next;
    end
  end

  assign burst_valid_next = accept ? !ar_err : burst_valid && !(burst_step && at_end);

  always_ff @(posedge clk) begin
    if (accept) begin
      burst_axid <= ar_id;
      burst_addr <= ar_addr;
      burst_left <= ar_len;
      burst_bound <= ar_bound;
      burst_size <= ar_shift;
      burst_fixed <= ar_fixed;
      burst_wrap <= ar_wrap;
      burst_lock <= ar_lock;
      burst_cache <= ar_cache;
      burst_prot <= ar_prot;
      burst_qos <= ar_qos;
      burst_wrap_mask <= ar_wrap ? ar_span : 8'hff;
    end else if (burst_step) begin
      if (at_bound) begin
        burst_addr[11:0] <= {burst_addr[11:8] + {3'd0, !burst_wrap}, burst_addr[7:0] & ~burst_wrap_mask};
        burst_left <= burst_left + ~burst_bound;
        burst_bound <= burst_wrap ? 8'hff : block_last;
      end else begin
        if (!burst_fixed) begin
          burst_addr[7:0] <= sixteen_next;
        end
        burst_left <= burst_left - 8'd16;
        burst_bound <= burst_bound - 8'd16;
      end
    end
  end

  // piece register
  assign s1_valid_next = burst_step || (s1_valid && !s1_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_step) begin
      s1_axid <= burst_axid;
      s1_addr <= burst_addr;
      s1_size <= burst_size;
      s1_fixed <= burst_fixed;
      s1_lock <= burst_lock;
      s1_cache <= burst_cache;
      s1_prot <= burst_prot;
      s1_qos <= burst_qos;
      s1_chan <= burst_chan;
      s1_lo <= burst_addr[7:0];
      if (at_end) begin
        s1_len <= burst_left[3:0];
      end else if (at_bound) begin
        s1_len <= burst_bound[3:0];
      end else begin
        s1_len <= 4'hf;
      end
      if (at_bound) begin
        s1_hi <= burst_addr[7:0] | burst_wrap_mask;
      end else if (at_end || burst_fixed) begin
        s1_hi <= end_hi;
      end else begin
        s1_hi <= sixteen_hi;
      end
    end
  end

  // same-id check against the tracker and the piece ahead
  assign check_load = s1_move;
  assign check_axid = s1_axid;
  assign check_block = s1_addr[19:8];
  assign check_lo = s1_lo;
  assign check_hi = s1_hi;
  assign check_older = s2_valid
                    && (s1_axid == s2_axid)
                    && (s1_addr[19:8] == s2_addr[19:8])
                    && (s1_lo <= s2_hi)
                    && (s2_lo <= s1_hi);

  // allocation register
  assign s2_valid_next = s1_move || (s2_valid && !alloc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s2_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_chan <= s1_chan;
      s2_axid <= s1_axid;
      s2_addr <= s1_addr;
      s2_len <= s1_len;
      s2_size <= s1_size;
      s2_fixed <= s1_fixed;
      s2_lock <= s1_lock;
      s2_cache <= s1_cache;
      s2_prot <= s1_prot;
      s2_qos <= s1_qos;
      s2_lo <= s1_lo;
      s2_hi <= s1_hi;
    end
  end

  assign alloc_axid = s2_axid;
  assign alloc_block = s2_addr[19:8];
  assign alloc_lo = s2_lo;
  assign alloc_hi = s2_hi;
  assign alloc_len = s2_len;

  // output register and skid
  assign new_piece.chan = s2_chan;
  assign new_piece.idx = free_idx;
  assign new_piece.axid = s2_axid;
  assign new_piece.addr = s2_addr;
  assign new_piece.len = s2_len;
  assign new_piece.size = s2_size;
  assign new_piece.burst = s2_fixed ? BURST_FIXED : BURST_INCR;
  assign new_piece.lock = s2_lock;
  assign new_piece.cache = s2_cache;
  assign new_piece.prot = s2_prot;
  assign new_piece.qos = s2_qos;

  assign out_open = !rp_valid || rp_ready;
  assign out_valid_next = out_open ? (skid_valid || alloc) : rp_valid;
  assign skid_valid_next = skid_valid ? !out_open || alloc : !out_open && alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      rp_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_open && skid_valid) begin
      out_piece <= skid_piece;
    end else if (out_open && alloc) begin
      out_piece <= new_piece;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc && (skid_valid ? out_open : !out_open)) begin
      skid_piece <= new_piece;
    end
  end

  assign rp_chan = out_piece.chan;
  assign rp_idx = out_piece.idx;
  assign rp_axid = out_piece.axid;
  assign rp_addr = out_piece.addr;
  assign rp_len = out_piece.len;
  assign rp_size = out_piece.size;
  assign rp_burst = out_piece.burst;
  assign rp_lock = out_piece.lock;
  assign rp_cache = out_piece.cache;
  assign rp_prot = out_piece.prot;
  assign rp_qos = out_piece.qos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_busy <= 1'b0;
    end else begin
      split_busy <= accept || burst_valid_next || s1_valid_next || s2_valid_next || out_valid_next;
    end
  end

endmodule
