module hbsr_wr_split
  import hbsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [GRAN_W-1:0]                  cfg_granule,

  // bursts from the skid
  input  logic                               aw_valid,
  output logic                               aw_ready,
  input  logic [AXI_ID_W-1:0]                aw_id,
  input  logic [ADDR_W-1:0]                  aw_addr,
  input  logic [7:0]                         aw_len,
  input  logic [2:0]                         aw_size,
  input  logic [1:0]                         aw_burst,
  input  logic                               aw_lock,
  input  logic [3:0]                         aw_cache,
  input  logic [2:0]                         aw_prot,
  input  logic [3:0]                         aw_qos,

  // response order queue
  input  logic                               ord_full,
  input  logic [$clog2(WR_ORDER_DEPTH)-1:0]  ord_tail,
  output logic                               ord_push,
  output logic                               ord_page,

  // hazard query of the piece on offer
  output logic [AXI_ID_W-1:0]                qry_id,
  output logic [11:0]                        qry_hash,
  output logic [7:0]                         qry_lo,
  output logic [7:0]                         qry_hi,
  input  logic [TRACKER_DEPTH-1:0]           trk_match,
  input  logic [TRACKER_DEPTH-1:0]           trk_valid,
  input  logic [TRACKER_DEPTH-1:0]           trk_free_onehot,
  input  logic                               trk_avail,

  // write buffer room
  input  logic [7:0]                         buf_free_next,
  input  logic                               buf_full,

  // piece at allocation
  output logic                               pc_valid,
  output logic                               pc_alloc,
  output logic                               pc_drop,
  output logic                               pc_last,
  output logic [$clog2(WR_ORDER_DEPTH)-1:0]  pc_link,
  output logic [AXI_ID_W-1:0]                pc_id,
  output logic [ADDR_W-1:0]                  pc_addr,
  output logic [PLEN_W-1:0]                  pc_len,
  output logic [2:0]                         pc_size,
  output logic                               pc_fixed,
  output logic                               pc_lock,
  output logic [3:0]                         pc_cache,
  output logic [2:0]                         pc_prot,
  output logic [3:0]                         pc_qos,
  output logic [CHAN_W-1:0]                  pc_chan,
  output logic [7:0]                         pc_lo,
  output logic [7:0]                         pc_hi
);

  localparam int LINK_W = $clog2(WR_ORDER_DEPTH);

  typedef struct packed {
    logic [AXI_ID_W-1:0] id;
    logic [ADDR_W-1:0]   addr;
    logic [7:0]          len;
    logic [2:0]          size;
    logic [1:0]          burst;
    logic                lock;
    logic [3:0]          cache;
    logic [2:0]          prot;
    logic [3:0]          qos;
    logic [LINK_W-1:0]   link;
    logic                page;
  } burst_t;

  typedef struct packed {
    logic [PLEN_W-1:0] len;
    logic              last;
    logic [7:0]        lo;
    logic [7:0]        hi;
  } piece_t;

  // sizes wider than the bus act as the bus width
  function automatic logic [2:0] beat_shift(input logic [2:0] size);
    return size[2] ? 3'd4 : size;
  endfunction

  // next piece of a burst from its current start address and the beats left minus one
  function automatic piece_t piece_of(
    input logic [7:0] addr,
    input logic [8:0] rest,
    input logic [2:0] size,
    input logic [1:0] burst,
    input logic [3:0] wrap_len
  );
    piece_t     piece;
    logic [2:0] shift;
    logic [7:0] mask;
    logic [7:0] above;
    logic [3:0] index;
    logic       to_end;
    logic [3:0] room;
    logic [7:0] hi_rest;
    logic [7:0] hi_cap;
    shift = beat_shift(size);
    mask = ~(8'hFF << shift);
    above = 8'hFF << ({1'b0, shift} + 4'd4);
    index = 4'(addr >> shift);
    to_end = &(addr | ~above);

    // beats after the first one that fit before the piece must end
    if (burst == BURST_WRAP) begin
      room = wrap_len & ~index;
    end else if (burst[0] && to_end) begin
      room = ~index;
    end else begin
      room = 4'hF;
    end

    piece.last = (rest[8:4] == 5'd0) && (rest[3:0] <= room);
    piece.len = piece.last ? rest[3:0] : room;
    piece.lo = addr & ~mask;

    // last byte: the adders depend on the start and the beats left only, beside the choice of length
    hi_rest = (piece.lo + (8'(rest[3:0]) << shift)) | mask;
    hi_cap = (piece.lo + (8'd15 << shift)) | mask;
    if (burst == BURST_FIXED) begin
      piece.hi = piece.lo | mask;
    end else if (piece.last) begin
      piece.hi = hi_rest;
    end else if (burst == BURST_WRAP) begin
      piece.hi = piece.lo | (8'(wrap_len) << shift) | mask;
    end else if (to_end) begin
      piece.hi = 8'hFF;
    end else begin
      piece.hi = hi_cap;
    end
    return piece;
  endfunction

  // start of the piece after a piece that did not end the burst
  function automatic logic [ADDR_W-1:0] next_start(
    input logic [ADDR_W-1:0] addr,
    input logic [7:0]        lo,
    input logic [2:0]        size,
    input logic [1:0]        burst,
    input logic [3:0]        wrap_len
  );
    logic [ADDR_W-1:0] next;
    logic [2:0]        shift;
    logic [7:0]        mask;
    logic [7:0]        above;
    logic              to_end;
    shift = beat_shift(size);
    mask = ~(8'hFF << shift);
    above = 8'hFF << ({1'b0, shift} + 4'd4);
    to_end = &(addr[7:0] | ~above);
    next = addr;
    if (burst == BURST_WRAP) begin
      next[7:0] = lo & ~((8'(wrap_len) << shift) | mask);
    end else if (burst[0] && to_end) begin
      // a burst that is split never crosses 4 KB, so the block count stays in bits 11:8
      next[11:8] = addr[11:8] + 4'd1;
      next[7:0] = 8'h00;
    end else if (burst[0]) begin
      next[7:0] = lo + (8'd16 << shift);
    end
    return next;
  endfunction

  // incrementing burst whose bytes run past its 4 KB page
  function automatic logic crosses_page(
    input logic [11:0] addr,
    input logic [7:0]  len,
    input logic [2:0]  size,
    input logic        incr
  );
    logic [2:0]  shift;
    logic [11:0] beat;
    logic [11:0] left;
    shift = beat_shift(size);
    beat = addr >> shift;
    left = ~beat & (12'hFFF >> shift);
    return incr && (12'(len) > left);
  endfunction

  function automatic logic [CHAN_W-1:0] chan_of(
    input logic [13:8]       addr,
    input logic [GRAN_W-1:0] code
  );
    case (code)
      3'd0:    return addr[9:8];
      3'd1:    return addr[10:9];
      3'd2:    return addr[11:10];
      3'd3:    return addr[12:11];
      default: return addr[13:12];
    endcase
  endfunction

  burst_t            arriving;
  burst_t            spare;
  logic              spare_valid;
  burst_t            source;
  logic              recompute;
  logic [7:0]        calc_addr;
  logic [8:0]        calc_rest;
  logic [2:0]        calc_size;
  logic [1:0]        calc_burst;
  logic [3:0]        calc_wrap;
  piece_t            next_piece;

  burst_t            burst_q;
  logic              burst_valid;
  logic              offer_ready;
  logic              first;
  logic [8:0]        rest;
  piece_t            piece;
  logic              piece_last;

  logic                     held_valid;
  logic                     held_drop;
  logic                     held_last;
  logic [LINK_W-1:0]        held_link;
  logic [AXI_ID_W-1:0]      held_id;
  logic [ADDR_W-1:0]        held_addr;
  logic [PLEN_W-1:0]        held_len;
  logic [2:0]               held_size;
  logic                     held_fixed;
  logic                     held_lock;
  logic [3:0]               held_cache;
  logic [2:0]               held_prot;
  logic [3:0]               held_qos;
  logic [CHAN_W-1:0]        held_chan;
  logic [7:0]               held_lo;
  logic [7:0]               held_hi;
  logic [TRACKER_DEPTH-1:0] held_hazard;

  logic              offer;
  logic              held_take;
  logic              move;
  logic              burst_free;
  logic              burst_load;
  logic              near_match;
  logic              blocked;
  logic              room;
  logic [PLEN_W-1:0] held_len_next;

  // accepted burst, held in the spare register when the split stage is busy
  assign arriving = '{
    id:    aw_id,
    addr:  aw_addr,
    len:   aw_len,
    size:  aw_size,
    burst: aw_burst,
    lock:  aw_lock,
    cache: aw_cache,
    prot:  aw_prot,
    qos:   aw_qos,
    link:  ord_tail,
    page:  crosses_page(aw_addr[11:0], aw_len, aw_size, aw_burst[0])
  };

  assign aw_ready = !spare_valid && !ord_full;
  assign ord_push = aw_valid && aw_ready;
  assign ord_page = arriving.page;

  assign source = spare_valid ? spare : arriving;

  // split stage handshake
  assign piece_last = piece.last || burst_q.page;
  assign offer = burst_valid && offer_ready;
  assign held_take = !held_valid || pc_alloc;
  assign move = offer && held_take;
  assign burst_free = !burst_valid || (move && piece_last);
  assign burst_load = burst_free && (spare_valid || ord_push);

  always_ff @(posedge clk) begin
    if (!spare_valid && aw_valid) begin
      spare <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= !burst_free;
    end else begin
      spare_valid <= ord_push && !burst_free;
    end
  end

  // one piece calculator serves new bursts and later pieces. A burst that waits for its next piece is
  // never replaced in that cycle, so the select comes from registers and stays off the allocation path
  assign recompute = burst_valid && !offer_ready;
  assign calc_addr = recompute ? burst_q.addr[7:0] : source.addr[7:0];
  assign calc_rest = recompute ? rest : {1'b0, source.len};
  assign calc_size = recompute ? burst_q.size : source.size;
  assign calc_burst = recompute ? burst_q.burst : source.burst;
  assign calc_wrap = recompute ? burst_q.len[3:0] : source.len[3:0];
  assign next_piece = piece_of(calc_addr, calc_rest, calc_size, calc_burst, calc_wrap);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      offer_ready <= 1'b0;
    end else if (burst_load) begin
      burst_valid <= 1'b1;
      offer_ready <= 1'b1;
    end else if (burst_free) begin
      burst_valid <= 1'b0;
    end else if (move) begin
      offer_ready <= 1'b0;
    end else if (burst_valid) begin
      offer_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_load) begin
      burst_q <= source;
      rest <= {1'b0, source.len};
      first <= 1'b1;
      piece <= next_piece;
    end else if (move) begin
      burst_q.addr <= next_start(burst_q.addr, piece.lo, burst_q.size, burst_q.burst, burst_q.len[3:0]);
      rest <= rest - {5'd0, piece.len} - 9'd1;
      first <= 1'b0;
    end else if (recompute) begin
      piece <= next_piece;
    end
  end

  assign qry_id = burst_q.id;
  assign qry_hash = burst_q.addr[19:8];
  assign qry_lo = piece.lo;
  assign qry_hi = piece.hi;

  // the held piece allocates at this edge, so it is not yet in the tracker
  assign near_match = held_valid && !held_drop
                   && held_id == burst_q.id
                   && held_addr[19:8] == burst_q.addr[19:8]
                   && held_lo <= piece.hi
                   && piece.lo <= held_hi;

  // allocation stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (held_take) begin
      held_valid <= offer;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      held_drop <= burst_q.page;
      held_last <= piece_last;
      held_link <= burst_q.link;
      held_id <= burst_q.id;
      held_addr <= burst_q.addr;
      held_len <= piece.len;
      held_size <= burst_q.size;
      held_fixed <= burst_q.burst == BURST_FIXED;
      held_lock <= burst_q.lock && first && piece.last && !burst_q.page;
      held_cache <= burst_q.cache;
      held_prot <= burst_q.prot;
      held_qos <= burst_q.qos;
      held_chan <= chan_of(burst_q.addr[13:8], cfg_granule);
      held_lo <= piece.lo;
      held_hi <= piece.hi;
      held_hazard <= burst_q.page ? '0 : (trk_match | (near_match ? trk_free_onehot : '0));
    end
  end

  // ring room of the held piece, registered from the next free count and the next held length
  assign held_len_next = move ? piece.len : held_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= (buf_free_next[7:4] != 4'd0) || (buf_free_next[3:0] > held_len_next);
    end
  end

  // entries in the hazard vector stop blocking as their responses free them
  assign blocked = |(held_hazard & trk_valid);
  assign pc_alloc = held_valid && !buf_full && !blocked && (held_drop || (trk_avail && room));

  assign pc_valid = held_valid;
  assign pc_drop = held_drop;
  assign pc_last = held_last;
  assign pc_link = held_link;
  assign pc_id = held_id;
  assign pc_addr = held_addr;
  assign pc_len = held_len;
  assign pc_size = held_size;
  assign pc_fixed = held_fixed;
  assign pc_lock = held_lock;
  assign pc_cache = held_cache;
  assign pc_prot = held_prot;
  assign pc_qos = held_qos;
  assign pc_chan = held_chan;
  assign pc_lo = held_lo;
  assign pc_hi = held_hi;

endmodule
