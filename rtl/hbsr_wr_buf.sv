module hbsr_wr_buf
  import hbsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_free,
  input  logic                               rst_n,

  // write data from the skid
  input  logic                               w_valid,
  output logic                               w_ready,
  input  logic [DATA_W-1:0]                  w_data,
  input  logic [STRB_W-1:0]                  w_strb,
  input  logic                               w_last,

  // piece at allocation
  input  logic                               pc_valid,
  input  logic                               pc_alloc,
  input  logic                               pc_drop,
  input  logic                               pc_last,
  input  logic [AXI_ID_W-1:0]                pc_id,
  input  logic [ADDR_W-1:0]                  pc_addr,
  input  logic [PLEN_W-1:0]                  pc_len,
  input  logic [2:0]                         pc_size,
  input  logic                               pc_fixed,
  input  logic                               pc_lock,
  input  logic [3:0]                         pc_cache,
  input  logic [2:0]                         pc_prot,
  input  logic [3:0]                         pc_qos,
  input  logic [CHAN_W-1:0]                  pc_chan,
  input  logic [TIDX_W-1:0]                  trk_free_idx,
  output logic [7:0]                         buf_free_next,
  output logic                               buf_full,

  // pieces to the aw issue queue
  output logic                               wp_valid,
  input  logic                               wp_ready,
  output logic [CHAN_W-1:0]                  wp_chan,
  output logic [TIDX_W-1:0]                  wp_idx,
  output logic [AXI_ID_W-1:0]                wp_axid,
  output logic [ADDR_W-1:0]                  wp_addr,
  output logic [PLEN_W-1:0]                  wp_len,
  output logic [2:0]                         wp_size,
  output logic [1:0]                         wp_burst,
  output logic                               wp_lock,
  output logic [3:0]                         wp_cache,
  output logic [2:0]                         wp_prot,
  output logic [3:0]                         wp_qos,

  // write data of one burst complete, in burst order
  output logic                               burst_done,

  // write data pulled by the spine
  input  logic [CHANNELS-1:0]                spn_w_credit,
  output logic                               spn_w_valid,
  output logic [DATA_W-1:0]                  spn_w_data,
  output logic [STRB_W-1:0]                  spn_w_strb,
  output logic                               spn_w_last,

  output logic                               buf_active
);

  localparam int PEND_DEPTH = 4;
  localparam int PEND_W = $clog2(PEND_DEPTH);
  localparam int ORDER_DEPTH = 4;
  localparam int ORDER_W = $clog2(ORDER_DEPTH);

  typedef struct packed {
    logic                drop;
    logic                last;
    logic [TIDX_W-1:0]   idx;
    logic [SLOT_W-1:0]   base;
    logic [AXI_ID_W-1:0] id;
    logic [ADDR_W-1:0]   addr;
    logic [PLEN_W-1:0]   len;
    logic [2:0]          size;
    logic                fixed;
    logic                lock;
    logic [3:0]          cache;
    logic [2:0]          prot;
    logic [3:0]          qos;
    logic [CHAN_W-1:0]   chan;
  } pend_t;

  // pieces between allocation and issue
  pend_t             pend [PEND_DEPTH];
  logic [PEND_W:0]   pend_wr;
  logic [PEND_W:0]   pend_fill;
  logic [PEND_W:0]   pend_out;
  logic [PEND_W:0]   pend_wr_next;
  logic [PEND_W:0]   pend_out_next;
  logic              fill_drop;
  logic              fill_last;
  logic [TIDX_W-1:0] fill_idx;
  logic [PLEN_W-1:0] fill_len;
  logic [CHAN_W-1:0] fill_chan;
  // the burst-end flag is read at the fill pointer only
  /* verilator lint_off UNUSEDSIGNAL */
  pend_t             out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PLEN_W-1:0] beat;

  logic w_fire;
  logic w_write;
  logic piece_end;
  logic fill_done;
  logic out_ready;
  logic out_pop;
  logic wp_fire;

  // slot ring
  logic [SLOTS-1:0]  used;
  logic [SLOT_W:0]   wr_ptr;
  logic [SLOT_W:0]   head;
  logic [SLOT_W:0]   head_next;
  logic [SLOT_W-1:0] alloc_ptr;
  logic [7:0]        free_kept;
  logic [7:0]        buf_free;
  logic              slot_alloc;
  logic              used_even;
  logic              used_odd;
  logic              used_head;
  logic              used_head_next;
  logic              pass_one;
  logic              pass_two;
  logic [1:0]        passed;

  // per channel w order
  logic [SLOT_W-1:0]   order_base [CHANNELS][ORDER_DEPTH];
  logic [PLEN_W-1:0]   order_len  [CHANNELS][ORDER_DEPTH];
  logic [ORDER_W:0]    order_wr   [CHANNELS];
  logic [ORDER_W:0]    order_rd   [CHANNELS];
  logic [PLEN_W-1:0]   order_off  [CHANNELS];
  logic [SLOT_W-1:0]   order_head_base [CHANNELS];
  logic [PLEN_W-1:0]   order_head_len  [CHANNELS];
  logic [CHANNELS-1:0] order_full;

  // pull pipeline
  logic [CHANNELS-1:0] credit;
  logic [SLOT_W-1:0]   pull_base;
  logic [PLEN_W-1:0]   pull_off;
  logic                rd_en;
  logic [SLOT_W-1:0]   rd_slot;
  logic                rd_en_late;
  logic [63:0]         rd_data_lo;
  logic [63:0]         rd_data_hi;
  // only the strobes and the piece end of the tag macro are read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         rd_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  // piece queue write, with full registered from the next pointers to keep it off the allocation path
  assign pend_wr_next = pend_wr + (PEND_W+1)'(pc_alloc);
  assign pend_out_next = pend_out + (PEND_W+1)'(out_pop);
  assign slot_alloc = pc_alloc && !pc_drop;

  always_ff @(posedge clk) begin
    if (pc_valid && !buf_full) begin
      pend[pend_wr[PEND_W-1:0]] <= '{
        drop:  pc_drop,
        last:  pc_last,
        idx:   trk_free_idx,
        base:  alloc_ptr,
        id:    pc_id,
        addr:  pc_addr,
        len:   pc_len,
        size:  pc_size,
        fixed: pc_fixed,
        lock:  pc_lock,
        cache: pc_cache,
        prot:  pc_prot,
        qos:   pc_qos,
        chan:  pc_chan
      };
    end
  end

  // w beats fill the piece at the fill pointer
  assign fill_drop = pend[pend_fill[PEND_W-1:0]].drop;
  assign fill_last = pend[pend_fill[PEND_W-1:0]].last;
  assign fill_idx = pend[pend_fill[PEND_W-1:0]].idx;
  assign fill_len = pend[pend_fill[PEND_W-1:0]].len;
  assign fill_chan = pend[pend_fill[PEND_W-1:0]].chan;
  assign w_ready = pend_fill != pend_wr;
  assign w_fire = w_valid && w_ready;
  assign w_write = w_fire && !fill_drop;
  assign piece_end = beat == fill_len;
  assign fill_done = (w_write && piece_end) || (w_fire && fill_drop && w_last);
  assign burst_done = (w_write && piece_end && fill_last) || (w_fire && fill_drop && w_last);

  // a complete piece leaves in order, a dropped burst without an issue
  assign out = pend[pend_out[PEND_W-1:0]];
  assign out_ready = pend_out != pend_fill;
  assign wp_valid = out_ready && !out.drop && !order_full[out.chan];
  assign wp_fire = wp_valid && wp_ready;
  assign out_pop = wp_fire || (out_ready && out.drop);

  assign wp_chan = out.chan;
  assign wp_idx = out.idx;
  assign wp_axid = out.id;
  assign wp_addr = out.addr;
  assign wp_len = out.len;
  assign wp_size = out.size;
  assign wp_burst = out.fixed ? BURST_FIXED : BURST_INCR;
  assign wp_lock = out.lock;
  assign wp_cache = out.cache;
  assign wp_prot = out.prot;
  assign wp_qos = out.qos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_wr <= '0;
      pend_fill <= '0;
      pend_out <= '0;
      buf_full <= 1'b0;
      beat <= '0;
    end else begin
      pend_wr <= pend_wr_next;
      pend_fill <= pend_fill + (PEND_W+1)'(fill_done);
      pend_out <= pend_out_next;
      buf_full <= pend_wr_next[PEND_W] != pend_out_next[PEND_W]
               && pend_wr_next[PEND_W-1:0] == pend_out_next[PEND_W-1:0];
      if (w_write) begin
        beat <= piece_end ? '0 : beat + PLEN_W'(1);
      end
    end
  end

  // buffer: data in two macros, strobes and tags in the third
  hbsr_sram_128x64 u_data_lo (
    .clk   (clk),
    .ren   (rd_en),
    .raddr (rd_slot),
    .rdata (rd_data_lo),
    .wen   (w_write),
    .waddr (wr_ptr[SLOT_W-1:0]),
    .wdata (w_data[63:0])
  );

  hbsr_sram_128x64 u_data_hi (
    .clk   (clk),
    .ren   (rd_en),
    .raddr (rd_slot),
    .rdata (rd_data_hi),
    .wen   (w_write),
    .waddr (wr_ptr[SLOT_W-1:0]),
    .wdata (w_data[127:64])
  );

  hbsr_sram_128x64 u_strb_tag (
    .clk   (clk),
    .ren   (rd_en),
    .raddr (rd_slot),
    .rdata (rd_tag),
    .wen   (w_write),
    .waddr (wr_ptr[SLOT_W-1:0]),
    .wdata ({40'd0, fill_idx, fill_chan, piece_end, w_strb})
  );

  // slot ring: allocation in piece order, the head passes up to two freed slots a cycle
  assign used_even = used[{head_next[SLOT_W-1:1], 1'b0}];
  assign used_odd = used[{head[SLOT_W-1:1], 1'b1}];
  assign used_head = head[0] ? used_odd : used_even;
  assign used_head_next = head[0] ? used_even : used_odd;
  assign pass_one = head != wr_ptr && !used_head;
  assign pass_two = pass_one && head_next != wr_ptr && !used_head_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= (used | (w_write ? (SLOTS'(1) << wr_ptr[SLOT_W-1:0]) : '0))
            & ~(rd_en ? (SLOTS'(1) << rd_slot) : '0);
    end
  end

  // the free count takes the passed slots one cycle late, which only understates it
  assign free_kept = buf_free + 8'(passed);
  assign buf_free_next = slot_alloc ? free_kept - 8'(pc_len) - 8'd1 : free_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      head <= '0;
      head_next <= (SLOT_W+1)'(1);
      alloc_ptr <= '0;
      buf_free <= 8'(SLOTS);
      passed <= '0;
    end else begin
      wr_ptr <= wr_ptr + (SLOT_W+1)'(w_write);
      if (pass_two) begin
        head <= head + (SLOT_W+1)'(2);
        head_next <= head_next + (SLOT_W+1)'(2);
      end else if (pass_one) begin
        head <= head_next;
        head_next <= head_next + (SLOT_W+1)'(1);
      end
      passed <= {1'b0, pass_one} + {1'b0, pass_two};
      buf_free <= buf_free_next;
      if (slot_alloc) begin
        alloc_ptr <= alloc_ptr + SLOT_W'(pc_len) + SLOT_W'(1);
      end
    end
  end

  // w order per channel, appended as the piece is issued
  for (genvar c = 0; c < CHANNELS; c++) begin : g_order
    assign order_full[c] = order_wr[c][ORDER_W] != order_rd[c][ORDER_W]
                        && order_wr[c][ORDER_W-1:0] == order_rd[c][ORDER_W-1:0];
    assign order_head_base[c] = order_base[c][order_rd[c][ORDER_W-1:0]];
    assign order_head_len[c] = order_len[c][order_rd[c][ORDER_W-1:0]];

    always_ff @(posedge clk) begin
      if (wp_valid && out.chan == CHAN_W'(c)) begin
        order_base[c][order_wr[c][ORDER_W-1:0]] <= out.base;
        order_len[c][order_wr[c][ORDER_W-1:0]] <= out.len;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_wr[c] <= '0;
        order_rd[c] <= '0;
        order_off[c] <= '0;
      end else begin
        if (wp_fire && out.chan == CHAN_W'(c)) begin
          order_wr[c] <= order_wr[c] + (ORDER_W+1)'(1);
        end
        if (credit[c]) begin
          if (order_off[c] == order_head_len[c]) begin
            order_rd[c] <= order_rd[c] + (ORDER_W+1)'(1);
            order_off[c] <= '0;
          end else begin
            order_off[c] <= order_off[c] + PLEN_W'(1);
          end
        end
      end
    end
  end

  // pull pipeline: credit register, slot register, macro read, output register
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= spn_w_credit;
    end
  end

  always_comb begin
    pull_base = '0;
    pull_off = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (credit[c]) begin
        pull_base = pull_base | order_head_base[c];
        pull_off = pull_off | order_off[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|credit) begin
      rd_slot <= pull_base + SLOT_W'(pull_off);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_en_late <= 1'b0;
      spn_w_valid <= 1'b0;
      spn_w_last <= 1'b0;
    end else begin
      rd_en <= |credit;
      rd_en_late <= rd_en;
      spn_w_valid <= rd_en_late;
      if (rd_en_late) begin
        spn_w_last <= rd_tag[16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en_late) begin
      spn_w_data <= {rd_data_hi, rd_data_lo};
      spn_w_strb <= rd_tag[15:0];
    end
  end

  // the head may still pass pulled slots after the last burst is answered
  assign buf_active = pass_one || passed != 2'd0;

endmodule
