module hbsr_excl_mon
  import hbsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_en,
  input  logic [GRAN_W-1:0]                  cfg_granule,
  input  logic                               cfg_drain,

  // requests waiting in the crossbar's buffers
  input  logic                               lock_wait,
  input  logic                               aw_wait,

  // read grants from the channel output registers
  input  logic [CHANNELS-1:0]                ar_new,
  input  logic [CHANNELS-1:0]                ar_lock,
  input  logic [CHANNELS-1:0][AXI_ID_W-1:0]  ar_axid,
  input  logic [CHANNELS-1:0][CID_W-1:0]     ar_id,
  input  logic [CHANNELS-1:0][ADDR_W-1:0]    ar_addr,
  input  logic [CHANNELS-1:0][PLEN_W-1:0]    ar_len,
  input  logic [CHANNELS-1:0][2:0]           ar_size,

  // write grants from the channel output registers
  input  logic [CHANNELS-1:0]                aw_new,
  input  logic [CHANNELS-1:0]                aw_lock,
  input  logic [CHANNELS-1:0][AXI_ID_W-1:0]  aw_axid,
  input  logic [CHANNELS-1:0][CID_W-1:0]     aw_id,
  input  logic [CHANNELS-1:0][ADDR_W-1:0]    aw_addr,
  input  logic [CHANNELS-1:0][PLEN_W-1:0]    aw_len,
  input  logic [CHANNELS-1:0][2:0]           aw_size,
  input  logic [CHANNELS-1:0][1:0]           aw_burst,

  // exclusive write result to the crossbar
  output logic                               result_valid,
  output logic [CHAN_W-1:0]                  result_chan,
  output logic                               result_pass,

  // exclusive write result to the ports
  output logic [PORTS-1:0]                   x_valid,
  output logic [TIDX_W-1:0]                  x_idx,
  output logic                               x_pass
);

  localparam int RES = 16;
  localparam int RANK_W = $clog2(RES);

  // reservations
  logic [RES-1:0]                 res_valid;
  logic [RES-1:0][PORT_W-1:0]     res_port;
  logic [RES-1:0][AXI_ID_W-1:0]   res_axid;
  logic [RES-1:0][ADDR_W-1:0]     res_addr;
  logic [RES-1:0][2:0]            res_tsize;
  logic [RES-1:0][RANK_W-1:0]     res_rank;
  logic [RES-1:0][CHANNELS-1:0]   res_chan;

  // first stage with write ranges, block compares and the exclusive access
  logic [CHANNELS-1:0][8:0]       write_end;
  logic [CHANNELS-1:0]            w1_valid;
  logic [CHANNELS-1:0]            w1_excl;
  logic [CHANNELS-1:0][7:0]       w1_lo;
  logic [CHANNELS-1:0][8:0]       w1_end;
  logic [RES-1:0]                 e1_block;

  logic                           x_any;
  logic                           x_read;
  logic [CHAN_W-1:0]              x_chan;
  logic [CID_W-1:0]               x_id;
  logic [AXI_ID_W-1:0]            x_axid;
  logic [ADDR_W-1:0]              x_addr;
  logic [PLEN_W-1:0]              x_len;
  logic [2:0]                     x_size;
  logic [2:0]                     x_tsize;
  logic                           x1_valid;
  logic                           x1_read;
  logic [CHAN_W-1:0]              x1_chan;
  logic [CID_W-1:0]               x1_id;
  logic [AXI_ID_W-1:0]            x1_axid;
  logic [ADDR_W-1:0]              x1_addr;
  logic [2:0]                     x1_tsize;
  logic [RES-1:0]                 x1_match;

  // second stage with overlaps, pass and set
  logic [RES-1:0]                 overlap;
  logic [RES-1:0]                 clear_plain;
  logic [RES-1:0]                 excl_overlap;
  logic [RES-1:0]                 own;
  logic [ADDR_W-1:0]              own_addr;
  logic [2:0]                     own_tsize;
  logic                           pass;
  logic [RES-1:0]                 free_first;
  logic [RES-1:0]                 oldest;
  logic [RES-1:0]                 target;
  logic                           set;

  // third stage with clears and the rank update
  logic                           x2_write;
  logic                           x2_pass;
  logic [RES-1:0]                 x2_own;
  logic [RES-1:0]                 x2_overlap;
  logic [RES-1:0]                 just_set;
  logic [RES-1:0]                 clear_plain_q;
  logic [RES-1:0]                 clear_late;
  logic [RES-1:0]                 clear_excl;
  logic [RANK_W-1:0]              set_rank;

  logic                           wake;
  logic                           gclk;

  // The monitor is clocked at every edge at which its state would change. Each grant that it
  // must see waits at least one edge in a request buffer, so the buffer or the new-grant flag
  // wakes it one edge ahead of each stage. The granule changes only in a drain.
  assign wake = lock_wait
              | (|(ar_new & ar_lock)) | (|(aw_new & aw_lock))
              | ((|res_valid | x1_valid) & (aw_wait | (|aw_new)))
              | (|w1_valid) | x1_valid | (|just_set) | (|clear_plain_q) | x2_write | result_valid | (|x_valid)
              | cfg_drain;

  hbsr_clk_ctrl u_clk_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .wake    (wake),
    .enable  (),
    .gclk    (gclk)
  );

  // end of each write piece within its 256 B block, one past its last byte
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [7:0] beat_mask;
      logic [7:0] start;
      logic [8:0] span;
      logic [9:0] stop;
      beat_mask = ~(8'hff << aw_size[c]);
      if (aw_size[c] > 3'd4) begin
        span = 9'h100;
      end else if (aw_burst[c] == BURST_FIXED) begin
        span = 9'(1) << aw_size[c];
      end else begin
        span = {4'd0, {1'b0, aw_len[c]} + 5'd1} << aw_size[c];
      end
      start = aw_addr[c][7:0] & ~beat_mask;
      stop = {2'd0, start} + {1'b0, span};
      write_end[c] = (stop > 10'h100) ? 9'h100 : stop[8:0];
    end
  end

  // at most one exclusive grant per cycle, by the crossbar's exclusive slot
  always_comb begin
    x_any = 1'b0;
    x_read = 1'b0;
    x_chan = '0;
    x_id = '0;
    x_axid = '0;
    x_addr = '0;
    x_len = '0;
    x_size = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (ar_new[c] && ar_lock[c]) begin
        x_any = 1'b1;
        x_read = 1'b1;
        x_chan = x_chan | CHAN_W'(c);
        x_id = x_id | ar_id[c];
        x_axid = x_axid | ar_axid[c];
        x_addr = x_addr | ar_addr[c];
        x_len = x_len | ar_len[c];
        x_size = x_size | ar_size[c];
      end
      if (aw_new[c] && aw_lock[c]) begin
        x_any = 1'b1;
        x_chan = x_chan | CHAN_W'(c);
        x_id = x_id | aw_id[c];
        x_axid = x_axid | aw_axid[c];
        x_addr = x_addr | aw_addr[c];
        x_len = x_len | aw_len[c];
        x_size = x_size | aw_size[c];
      end
    end
  end

  // reserved size as log2 of the bytes of the whole burst
  always_comb begin
    logic [2:0] beats_log;
    logic [3:0] sum;
    if (x_len == 4'd15) begin
      beats_log = 3'd4;
    end else if (x_len >= 4'd7) begin
      beats_log = 3'd3;
    end else if (x_len >= 4'd3) begin
      beats_log = 3'd2;
    end else if (x_len >= 4'd1) begin
      beats_log = 3'd1;
    end else begin
      beats_log = 3'd0;
    end
    sum = {1'b0, x_size} + {1'b0, beats_log};
    x_tsize = sum[3] ? 3'd7 : sum[2:0];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      w1_valid <= '0;
      x1_valid <= 1'b0;
    end else begin
      w1_valid <= aw_new;
      x1_valid <= x_any;
    end
  end

  // a write can only overlap a reservation of its own channel, so every entry
  // compares the block address of that one channel's write
  always_ff @(posedge gclk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (aw_new[c]) begin
        w1_excl[c] <= aw_lock[c];
        w1_lo[c] <= aw_addr[c][7:0];
        w1_end[c] <= write_end[c];
      end
    end
    for (int e = 0; e < RES; e++) begin
      logic [ADDR_W-9:0] block;
      logic              fresh;
      block = '0;
      fresh = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        block = block | ({(ADDR_W - 8){res_chan[e][c]}} & aw_addr[c][ADDR_W-1:8]);
        fresh = fresh | (res_chan[e][c] & aw_new[c]);
      end
      e1_block[e] <= fresh && block == res_addr[e][ADDR_W-1:8];
    end
    if (x_any) begin
      x1_read <= x_read;
      x1_chan <= x_chan;
      x1_id <= x_id;
      x1_axid <= x_axid;
      x1_addr <= x_addr;
      x1_tsize <= x_tsize;
      for (int e = 0; e < RES; e++) begin
        x1_match[e] <= res_port[e] == x_id[CID_W-1 -: PORT_W] && res_axid[e] == x_axid;
      end
    end
  end

  // byte overlap of the channel's write with every reservation. an entry set at the last
  // edge was compared with its old address, so it is left out for one cycle.
  always_comb begin
    for (int e = 0; e < RES; e++) begin
      logic [7:0] align;
      logic [7:0] base;
      logic [7:0] lo;
      logic [8:0] stop;
      logic       live;
      logic       excl;
      lo = '0;
      stop = '0;
      live = 1'b0;
      excl = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        lo = lo | ({8{res_chan[e][c]}} & w1_lo[c]);
        stop = stop | ({9{res_chan[e][c]}} & w1_end[c]);
        live = live | (res_chan[e][c] & w1_valid[c]);
        excl = excl | (res_chan[e][c] & w1_excl[c]);
      end
      align = 8'hff << res_tsize[e];
      base = res_addr[e][7:0] & align;
      lo = lo & align;
      overlap[e] = live & e1_block[e] & res_valid[e] & !just_set[e] & (lo <= base) & ({1'b0, base} < stop);
      clear_plain[e] = overlap[e] & !excl;
      excl_overlap[e] = overlap[e] & excl;
    end
  end

  // reservation of the same port and id. clears of plain writes land one cycle after their
  // compare, so those still on their way are taken out here.
  assign own = x1_match & res_valid & ~clear_late;

  always_comb begin
    own_addr = '0;
    own_tsize = '0;
    for (int e = 0; e < RES; e++) begin
      own_addr = own_addr | ({ADDR_W{own[e]}} & res_addr[e]);
      own_tsize = own_tsize | ({3{own[e]}} & res_tsize[e]);
    end
  end

  assign pass = (|own) && own_addr == x1_addr && own_tsize == x1_tsize;

  // set target is the entry of the same port and id, else the first free one, else the oldest
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < RES; e++) begin
      free_first[e] = !res_valid[e] & !seen;
      seen = seen | !res_valid[e];
      oldest[e] = res_rank[e] == '0;
    end
  end

  assign set = x1_valid & x1_read;

  always_comb begin
    if (|own) begin
      target = own;
    end else if (!(&res_valid)) begin
      target = free_first;
    end else begin
      target = oldest;
    end
    target = target & {RES{set}};
  end

  // clears take effect one cycle after their compare. an entry set in between was compared
  // with its old bytes, so a plain clear leaves it alone.
  assign clear_late = clear_plain_q & ~just_set;
  assign clear_excl = {RES{x2_write}} & (x2_own | ({RES{x2_pass}} & x2_overlap));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      res_valid <= '0;
      just_set <= '0;
      clear_plain_q <= '0;
      x2_write <= 1'b0;
    end else begin
      for (int e = 0; e < RES; e++) begin
        if (target[e]) begin
          res_valid[e] <= 1'b1;
        end else if (clear_late[e] || clear_excl[e]) begin
          res_valid[e] <= 1'b0;
        end
      end
      just_set <= target;
      clear_plain_q <= clear_plain;
      x2_write <= x1_valid & !x1_read;
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < RES; e++) begin
      if (target[e]) begin
        res_port[e] <= x1_id[CID_W-1 -: PORT_W];
        res_axid[e] <= x1_axid;
        res_addr[e] <= x1_addr;
        res_tsize[e] <= x1_tsize;
      end
    end
    if (x1_valid && !x1_read) begin
      x2_pass <= pass;
      x2_own <= own;
      x2_overlap <= excl_overlap;
    end
  end

  // channel of each reservation under the present granule, one-hot because it selects
  // some fifty bits in each compare stage
  always_ff @(posedge gclk) begin
    for (int e = 0; e < RES; e++) begin
      logic [CHAN_W-1:0] chan;
      case (cfg_granule)
        3'd0: chan = res_addr[e][9:8];
        3'd1: chan = res_addr[e][10:9];
        3'd2: chan = res_addr[e][11:10];
        3'd3: chan = res_addr[e][12:11];
        default: chan = res_addr[e][13:12];
      endcase
      if (target[e]) begin
        chan = x1_chan;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        res_chan[e][c] <= chan == CHAN_W'(c);
      end
    end
  end

  // age order, the entry set last takes the top rank and those above its old rank move down
  always_comb begin
    set_rank = '0;
    for (int e = 0; e < RES; e++) begin
      set_rank = set_rank | ({RANK_W{just_set[e]}} & res_rank[e]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int e = 0; e < RES; e++) begin
        res_rank[e] <= RANK_W'(e);
      end
    end else if (|just_set) begin
      for (int e = 0; e < RES; e++) begin
        if (just_set[e]) begin
          res_rank[e] <= RANK_W'(RES - 1);
        end else if (res_rank[e] > set_rank) begin
          res_rank[e] <= res_rank[e] - 1'b1;
        end
      end
    end
  end

  // results
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      x_valid <= '0;
    end else begin
      result_valid <= x1_valid & !x1_read;
      for (int p = 0; p < PORTS; p++) begin
        x_valid[p] <= x1_valid && !x1_read && x1_id[CID_W-1 -: PORT_W] == PORT_W'(p);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (x1_valid && !x1_read) begin
      result_chan <= x1_chan;
      result_pass <= pass;
      x_idx <= x1_id[TIDX_W-1:0];
      x_pass <= pass;
    end
  end

endmodule
