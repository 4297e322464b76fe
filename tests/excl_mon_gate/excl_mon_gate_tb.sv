module excl_mon_gate_tb;
  import hbsr_pkg::*;

  localparam int RES = 16;
  localparam int GATED = 0;
  localparam int REF = 1;
  localparam int AR = 0;
  localparam int AW = 1;
  localparam int HOT = 5;
  localparam int AXIDS = 3;
  localparam int HISTORY = 16;

  typedef struct {
    bit                lock;
    bit [AXI_ID_W-1:0] axid;
    bit [CID_W-1:0]    id;
    bit [ADDR_W-1:0]   addr;
    bit [PLEN_W-1:0]   len;
    bit [2:0]          size;
    bit [1:0]          burst;
    bit                quick;
  } piece_t;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus shared by both copies
  logic                              rst_n;
  logic [GRAN_W-1:0]                 cfg_granule;
  logic                              cfg_drain;
  logic                              lock_wait;
  logic                              aw_wait;
  logic [CHANNELS-1:0]               ar_new;
  logic [CHANNELS-1:0]               ar_lock;
  logic [CHANNELS-1:0][AXI_ID_W-1:0] ar_axid;
  logic [CHANNELS-1:0][CID_W-1:0]    ar_id;
  logic [CHANNELS-1:0][ADDR_W-1:0]   ar_addr;
  logic [CHANNELS-1:0][PLEN_W-1:0]   ar_len;
  logic [CHANNELS-1:0][2:0]          ar_size;
  logic [CHANNELS-1:0]               aw_new;
  logic [CHANNELS-1:0]               aw_lock;
  logic [CHANNELS-1:0][AXI_ID_W-1:0] aw_axid;
  logic [CHANNELS-1:0][CID_W-1:0]    aw_id;
  logic [CHANNELS-1:0][ADDR_W-1:0]   aw_addr;
  logic [CHANNELS-1:0][PLEN_W-1:0]   aw_len;
  logic [CHANNELS-1:0][2:0]          aw_size;
  logic [CHANNELS-1:0][1:0]          aw_burst;

  // outputs of the gated copy and of the reference
  logic [1:0]                        result_valid;
  logic [1:0][CHAN_W-1:0]            result_chan;
  logic [1:0]                        result_pass;
  logic [1:0][PORTS-1:0]             x_valid;
  logic [1:0][TIDX_W-1:0]            x_idx;
  logic [1:0]                        x_pass;

  for (genvar k = 0; k < 2; k++) begin : g_copy
    hbsr_excl_mon u_mon (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (k == REF),
      .cfg_granule  (cfg_granule),
      .cfg_drain    (cfg_drain),
      .lock_wait    (lock_wait),
      .aw_wait      (aw_wait),
      .ar_new       (ar_new),
      .ar_lock      (ar_lock),
      .ar_axid      (ar_axid),
      .ar_id        (ar_id),
      .ar_addr      (ar_addr),
      .ar_len       (ar_len),
      .ar_size      (ar_size),
      .aw_new       (aw_new),
      .aw_lock      (aw_lock),
      .aw_axid      (aw_axid),
      .aw_id        (aw_id),
      .aw_addr      (aw_addr),
      .aw_len       (aw_len),
      .aw_size      (aw_size),
      .aw_burst     (aw_burst),
      .result_valid (result_valid[k]),
      .result_chan  (result_chan[k]),
      .result_pass  (result_pass[k]),
      .x_valid      (x_valid[k]),
      .x_idx        (x_idx[k]),
      .x_pass       (x_pass[k])
    );
  end

  // run settings
  int unsigned seed = 1;
  int unsigned cycles = 100000;
  bit          unflagged_aw;

  // request buffers of the crossbar, one entry per direction, channel and port
  piece_t held[2][CHANNELS][PORTS];
  bit     held_valid[2][CHANNELS][PORTS];
  piece_t grant_piece[2][CHANNELS];
  bit     grant_valid[2][CHANNELS];
  int     grant_port[2][CHANNELS];
  bit     rogue_next;
  int     rogue_chan;

  bit [ADDR_W-1:0] hot_block[HOT];
  bit [2:0]        slot;
  int              arrive_permille;
  int              grant_permille;
  int              phase_left;
  int              extra_aw_left;
  int              extra_lock_left;
  int              reset_left;
  int unsigned     reset_at[4];

  // exclusive reads seen per port and id, for writes that can pass
  bit              read_seen[PORTS][AXIDS];
  piece_t          read_last[PORTS][AXIDS];

  // pieces of a cluster that arrive a few cycles apart on a sleeping monitor
  piece_t          cluster_piece[$];
  int              cluster_dir[$];
  int unsigned     cluster_due[$];
  int              idle_run;
  int unsigned     clusters;

  // drain and granule change
  typedef enum {DRAIN_IDLE, DRAIN_QUIET, DRAIN_ON} drain_state_t;
  drain_state_t    drain_state;
  int unsigned     drain_start;
  int              drain_len;
  int unsigned     drain_change;
  int              drain_granule;
  int              want_granule;

  // directed sequence: exclusive read, sleep, optional drain, write, exclusive write
  typedef enum {EP_OFF, EP_START, EP_READ, EP_SLEEP, EP_DRAIN, EP_WRITE, EP_CHECK} episode_t;
  episode_t        episode;
  int              episode_wait;
  bit              episode_drain;
  piece_t          episode_read;
  int              episode_port;
  bit              episode_granted;

  // results
  int unsigned     cycle;
  int unsigned     compared;
  int unsigned     mismatches;
  int unsigned     excl_grants;
  int unsigned     passes;
  int unsigned     fails;
  int unsigned     overlapped;
  int unsigned     granule_changes;
  int unsigned     gated_edges;
  int unsigned     episodes;
  int unsigned     rogue_writes;
  string           history[HISTORY];

  function automatic bit chance(int permille);
    return $urandom_range(999) < permille;
  endfunction

  function automatic bit [CHAN_W-1:0] chan_of(bit [ADDR_W-1:0] addr, logic [GRAN_W-1:0] granule);
    case (granule)
      3'd0: return addr[9:8];
      3'd1: return addr[10:9];
      3'd2: return addr[11:10];
      3'd3: return addr[12:11];
      default: return addr[13:12];
    endcase
  endfunction

  function automatic bit [ADDR_W-1:0] pick_block();
    if (chance(750)) begin
      return hot_block[$urandom_range(HOT - 1)];
    end
    return {$urandom(), $urandom()} & ~40'hff;
  endfunction

  function automatic bit [AXI_ID_W-1:0] pick_axid();
    if (chance(900)) begin
      return AXI_ID_W'($urandom_range(AXIDS - 1));
    end
    return AXI_ID_W'($urandom());
  endfunction

  // exclusive access: 1 to 128 bytes in total, aligned to that total
  function automatic piece_t make_excl(int port, bit [AXI_ID_W-1:0] axid);
    piece_t piece;
    int total_log;
    piece.lock = 1'b1;
    piece.axid = axid;
    piece.id = {PORT_W'(port), TIDX_W'($urandom())};
    total_log = $urandom_range(7);
    piece.size = 3'($urandom_range(total_log < 4 ? total_log : 4));
    piece.len = PLEN_W'((1 << (total_log - piece.size)) - 1);
    piece.addr = pick_block() | (ADDR_W'($urandom_range(255)) & ~((ADDR_W'(1) << total_log) - 1));
    piece.burst = BURST_INCR;
    piece.quick = chance(500);
    return piece;
  endfunction

  // plain piece: INCR within its 256 B block, or FIXED
  function automatic piece_t make_plain(int port, bit [ADDR_W-1:0] block);
    piece_t piece;
    int start;
    int len_max;
    piece.lock = 1'b0;
    piece.axid = pick_axid();
    piece.id = {PORT_W'(port), TIDX_W'($urandom())};
    piece.size = 3'($urandom_range(4));
    piece.addr = block | ADDR_W'($urandom_range(255));
    piece.quick = chance(500);
    if (chance(100)) begin
      piece.burst = BURST_FIXED;
      piece.len = PLEN_W'($urandom_range(15));
    end else begin
      piece.burst = BURST_INCR;
      start = int'(piece.addr[7:0]) & ~((1 << piece.size) - 1);
      len_max = ((256 - start) >> piece.size) - 1;
      piece.len = PLEN_W'($urandom_range(len_max < 15 ? len_max : 15));
    end
    return piece;
  endfunction

  function automatic bit model_idle();
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (grant_valid[d][c]) begin
          return 1'b0;
        end
        for (int p = 0; p < PORTS; p++) begin
          if (held_valid[d][c][p]) begin
            return 1'b0;
          end
        end
      end
    end
    return !(|ar_new) && !(|aw_new) && !rogue_next;
  endfunction

  // a piece enters its request buffer at the last edge
  function automatic bit arrive(int dir, piece_t piece);
    int port;
    int c;
    port = int'(piece.id[CID_W-1 -: PORT_W]);
    c = int'(chan_of(piece.addr, cfg_granule));
    if (held_valid[dir][c][port]) begin
      return 1'b0;
    end
    held[dir][c][port] = piece;
    held_valid[dir][c][port] = 1'b1;
    if (dir == AR && piece.lock && piece.axid < AXIDS) begin
      read_seen[port][piece.axid] = 1'b1;
      read_last[port][piece.axid] = piece;
    end
    return 1'b1;
  endfunction

  task automatic random_arrivals();
    piece_t piece;
    int axid;
    for (int p = 0; p < PORTS; p++) begin
      if (chance(arrive_permille)) begin
        if (chance(200)) begin
          piece = make_excl(p, pick_axid());
        end else begin
          piece = make_plain(p, pick_block());
        end
        void'(arrive(AR, piece));
      end
      if (chance(arrive_permille)) begin
        if (chance(200)) begin
          axid = $urandom_range(AXIDS - 1);
          if (read_seen[p][axid] && chance(700)) begin
            piece = read_last[p][axid];
            piece.id[TIDX_W-1:0] = TIDX_W'($urandom());
            piece.quick = chance(500);
          end else begin
            piece = make_excl(p, AXI_ID_W'(axid));
          end
        end else begin
          piece = make_plain(p, pick_block());
        end
        void'(arrive(AW, piece));
      end
    end
  endtask

  // exclusive reads and writes of one port and id, with writes over their bytes from other ports
  task automatic start_cluster();
    piece_t piece;
    int port;
    int axid;
    int pieces;
    int kind;
    port = $urandom_range(PORTS - 1);
    axid = $urandom_range(AXIDS - 1);
    pieces = $urandom_range(2, 5);
    for (int i = 0; i < pieces; i++) begin
      kind = $urandom_range(4);
      if (kind == 0 || !read_seen[port][axid]) begin
        piece = make_excl(port, AXI_ID_W'(axid));
        cluster_dir.push_back(AR);
      end else if (kind == 1) begin
        piece = read_last[port][axid];
        piece.id[TIDX_W-1:0] = TIDX_W'($urandom());
        cluster_dir.push_back(AW);
      end else if (kind == 2) begin
        piece = make_excl(port, AXI_ID_W'(axid));
        piece.addr[ADDR_W-1:8] = read_last[port][axid].addr[ADDR_W-1:8];
        cluster_dir.push_back(chance(500) ? AR : AW);
      end else begin
        piece = make_plain($urandom_range(PORTS - 1), {read_last[port][axid].addr[ADDR_W-1:8], 8'h00});
        piece.addr[7:0] = read_last[port][axid].addr[7:0];
        piece.len = '0;
        piece.burst = BURST_INCR;
        cluster_dir.push_back(AW);
      end
      piece.quick = chance(800);
      cluster_piece.push_back(piece);
      cluster_due.push_back(cycle + $urandom_range(3));
    end
    clusters++;
  endtask

  task automatic cluster_arrivals();
    for (int i = cluster_piece.size() - 1; i >= 0; i--) begin
      if (cluster_due[i] <= cycle && arrive(cluster_dir[i], cluster_piece[i])) begin
        cluster_piece.delete(i);
        cluster_dir.delete(i);
        cluster_due.delete(i);
      end
    end
  endtask

  task automatic clear_model();
    cluster_piece.delete();
    cluster_dir.delete();
    cluster_due.delete();
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        grant_valid[d][c] = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          held_valid[d][c][p] = 1'b0;
        end
      end
    end
    rogue_next = 1'b0;
    extra_aw_left = 0;
    extra_lock_left = 0;
    drain_state = DRAIN_IDLE;
    cfg_drain = 1'b0;
    episode = EP_OFF;
  endtask

  // grants at the coming edge, of pieces that wait in their buffers now
  task automatic decide_grants(bit drain_next);
    bit excl_taken;
    int first;
    int p;
    excl_taken = 1'b0;
    for (int d = 0; d < 2; d++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (d == AW && rogue_next && c == rogue_chan) begin
          continue;
        end
        grant_valid[d][c] = 1'b0;
        if (drain_next) begin
          continue;
        end
        first = $urandom_range(PORTS - 1);
        for (int i = 0; i < PORTS; i++) begin
          p = (first + i) % PORTS;
          if (!held_valid[d][c][p]) begin
            continue;
          end
          if (held[d][c][p].lock && (slot != 3'(2 * c) || excl_taken)) begin
            continue;
          end
          if (held[d][c][p].quick || chance(grant_permille)) begin
            grant_valid[d][c] = 1'b1;
            grant_piece[d][c] = held[d][c][p];
            grant_port[d][c] = p;
            excl_taken |= held[d][c][p].lock;
            break;
          end
        end
      end
    end
  endtask

  // the grants of the last edge reach the output registers, and leave their buffers
  task automatic apply_grants();
    ar_new = '0;
    aw_new = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      ar_lock[c] = $urandom();
      ar_axid[c] = $urandom();
      ar_id[c] = $urandom();
      ar_addr[c] = {$urandom(), $urandom()};
      ar_len[c] = $urandom();
      ar_size[c] = $urandom();
      aw_lock[c] = $urandom();
      aw_axid[c] = $urandom();
      aw_id[c] = $urandom();
      aw_addr[c] = {$urandom(), $urandom()};
      aw_len[c] = $urandom();
      aw_size[c] = $urandom();
      aw_burst[c] = $urandom();
      if (grant_valid[AR][c]) begin
        ar_new[c] = 1'b1;
        ar_lock[c] = grant_piece[AR][c].lock;
        ar_axid[c] = grant_piece[AR][c].axid;
        ar_id[c] = grant_piece[AR][c].id;
        ar_addr[c] = grant_piece[AR][c].addr;
        ar_len[c] = grant_piece[AR][c].len;
        ar_size[c] = grant_piece[AR][c].size;
        if (grant_port[AR][c] >= 0) begin
          held_valid[AR][c][grant_port[AR][c]] = 1'b0;
        end
      end
      if (grant_valid[AW][c]) begin
        aw_new[c] = 1'b1;
        aw_lock[c] = grant_piece[AW][c].lock;
        aw_axid[c] = grant_piece[AW][c].axid;
        aw_id[c] = grant_piece[AW][c].id;
        aw_addr[c] = grant_piece[AW][c].addr;
        aw_len[c] = grant_piece[AW][c].len;
        aw_size[c] = grant_piece[AW][c].size;
        aw_burst[c] = grant_piece[AW][c].burst;
        if (grant_port[AW][c] >= 0) begin
          held_valid[AW][c][grant_port[AW][c]] = 1'b0;
        end
      end
      grant_valid[AR][c] = 1'b0;
      grant_valid[AW][c] = 1'b0;
    end
    rogue_next = 1'b0;
  endtask

  // raise the drain once the buffers are empty and no grant is in the output registers
  task automatic drain_step();
    case (drain_state)
      DRAIN_QUIET: begin
        if (model_idle()) begin
          drain_state = DRAIN_ON;
          cfg_drain = 1'b1;
          drain_start = cycle;
          drain_len = $urandom_range(2, 12);
          drain_change = cycle + $urandom_range(1, drain_len - 1);
          drain_granule = want_granule >= 0 ? want_granule : $urandom_range(GRAN_MAX);
          if (chance(150)) begin
            drain_granule = cfg_granule;
          end
        end
      end
      DRAIN_ON: begin
        if (cycle == drain_change && drain_granule != cfg_granule) begin
          cfg_granule = GRAN_W'(drain_granule);
          granule_changes++;
        end
        if (cycle == drain_start + drain_len) begin
          cfg_drain = 1'b0;
          drain_state = DRAIN_IDLE;
        end
      end
      default: ;
    endcase
  endtask

  task automatic episode_step();
    piece_t piece;
    int total_log;
    bit [CHAN_W-1:0] chan;
    case (episode)
      EP_START: begin
        if (model_idle() && drain_state == DRAIN_IDLE) begin
          episode_port = $urandom_range(PORTS - 1);
          episode_read = make_excl(episode_port, AXI_ID_W'($urandom_range(AXIDS - 1)));
          episode_read.addr[ADDR_W-1:8] = hot_block[$urandom_range(HOT - 1)][ADDR_W-1:8];
          void'(arrive(AR, episode_read));
          episode_granted = 1'b0;
          episode = EP_READ;
        end
      end
      EP_READ: begin
        if (model_idle()) begin
          episode = EP_SLEEP;
          episode_wait = $urandom_range(6, 30);
        end
      end
      EP_SLEEP: begin
        if (--episode_wait <= 0) begin
          if (episode_drain) begin
            chan = chan_of(episode_read.addr, cfg_granule);
            want_granule = $urandom_range(GRAN_MAX);
            for (int g = 0; g <= GRAN_MAX; g++) begin
              if (chan_of(episode_read.addr, GRAN_W'(g)) != chan) begin
                want_granule = g;
                if (chance(500)) begin
                  break;
                end
              end
            end
            drain_state = DRAIN_QUIET;
          end
          episode = EP_DRAIN;
          episode_wait = $urandom_range(0, 8);
        end
      end
      EP_DRAIN: begin
        if (drain_state == DRAIN_IDLE && --episode_wait <= 0) begin
          want_granule = -1;
          piece = make_plain($urandom_range(PORTS - 1), {episode_read.addr[ADDR_W-1:8], 8'h00});
          if (chance(750)) begin
            total_log = int'(episode_read.size) + $clog2(int'(episode_read.len) + 1);
            piece.addr[7:0] = episode_read.addr[7:0] + 8'($urandom_range((1 << total_log) - 1));
            piece.size = 3'd0;
            piece.len = 4'd0;
            piece.burst = BURST_INCR;
          end
          piece.quick = 1'b1;
          if (unflagged_aw) begin
            // granted at the next edge without having waited in a buffer
            chan = chan_of(piece.addr, cfg_granule);
            grant_piece[AW][chan] = piece;
            grant_valid[AW][chan] = 1'b1;
            grant_port[AW][chan] = -1;
            rogue_next = 1'b1;
            rogue_chan = chan;
            rogue_writes++;
          end else begin
            void'(arrive(AW, piece));
          end
          episode = EP_WRITE;
          episode_wait = 8;
        end
      end
      EP_WRITE: begin
        if (model_idle() && --episode_wait <= 0) begin
          piece = episode_read;
          piece.id[TIDX_W-1:0] = TIDX_W'($urandom());
          void'(arrive(AW, piece));
          episode = EP_CHECK;
          episode_wait = 8;
        end
      end
      EP_CHECK: begin
        if (model_idle() && --episode_wait <= 0) begin
          episode = EP_OFF;
          episodes++;
        end
      end
      default: ;
    endcase
  endtask

  task automatic compare();
    string line;
    bit bad;
    bad = 1'b0;
    if (result_valid[GATED] !== result_valid[REF] || x_valid[GATED] !== x_valid[REF]) begin
      bad = 1'b1;
    end
    if (result_valid[REF] === 1'b1
        && (result_chan[GATED] !== result_chan[REF] || result_pass[GATED] !== result_pass[REF])) begin
      bad = 1'b1;
    end
    if (|x_valid[REF] && (x_idx[GATED] !== x_idx[REF] || x_pass[GATED] !== x_pass[REF])) begin
      bad = 1'b1;
    end
    compared++;
    if (!bad) begin
      return;
    end
    mismatches++;
    if (mismatches <= 5) begin
      if (mismatches == 1) begin
        for (int i = 0; i < HISTORY; i++) begin
          if (history[(cycle + i) % HISTORY] != "") begin
            $display("%s", history[(cycle + i) % HISTORY]);
          end
        end
      end
      $display("MISMATCH cycle %0d: gated result %b chan %0d pass %b x_valid %b idx %0d pass %b, reference result %b chan %0d pass %b x_valid %b idx %0d pass %b",
               cycle, result_valid[GATED], result_chan[GATED], result_pass[GATED], x_valid[GATED], x_idx[GATED],
               x_pass[GATED], result_valid[REF], result_chan[REF], result_pass[REF], x_valid[REF], x_idx[REF],
               x_pass[REF]);
    end
  endtask

  task automatic count();
    logic [CHANNELS-1:0] hit;
    if (result_valid[REF]) begin
      if (result_pass[REF]) begin
        passes++;
      end else begin
        fails++;
      end
    end
    hit = '0;
    for (int e = 0; e < RES; e++) begin
      if (g_copy[REF].u_mon.overlap[e]) begin
        hit |= g_copy[REF].u_mon.res_chan[e];
      end
    end
    overlapped += $countones(hit & g_copy[REF].u_mon.w1_valid);
  endtask

  // inputs of the cycle, printed ahead of the first mismatch
  task automatic record();
    history[cycle % HISTORY] = $sformatf(
      "cycle %0d: rst_n %b drain %b granule %0d lock_wait %b aw_wait %b ar_new %b ar_lock %b aw_new %b aw_lock %b aw_addr0 %h wake %b enable %b res_valid %h",
      cycle, rst_n, cfg_drain, cfg_granule, lock_wait, aw_wait, ar_new, ar_lock, aw_new, aw_lock, aw_addr[0],
      g_copy[GATED].u_mon.wake, g_copy[GATED].u_mon.u_clk_ctrl.enable, g_copy[REF].u_mon.res_valid);
  endtask

  always @(posedge g_copy[GATED].u_mon.gclk) begin
    gated_edges++;
  end

  initial begin
    bit reset_now;
    bit drain_next;
    bit any_held_lock;
    bit any_held_aw;
    bit quiet_free;
    real share;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    unflagged_aw = $test$plusargs("unflagged_aw");
    process::self().srandom(seed);

    for (int i = 0; i < HOT; i++) begin
      hot_block[i] = {$urandom(), $urandom()} & ~40'hff;
    end
    for (int i = 0; i < 4; i++) begin
      reset_at[i] = $urandom_range(1000, cycles - 100);
    end
    want_granule = -1;
    cfg_granule = GRAN_W'($urandom_range(GRAN_MAX));
    clear_model();
    slot = '0;
    ar_new = '0;
    aw_new = '0;
    lock_wait = 1'b0;
    aw_wait = 1'b0;
    rst_n = 1'b0;
    reset_left = 16;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // outputs after the last edge, except while the gated copy may still be leaving its state
      if (rst_n) begin
        compare();
        count();
      end
      slot = rst_n ? slot + 1'b1 : '0;

      // reset
      reset_now = 1'b0;
      foreach (reset_at[i]) begin
        reset_now |= cycle == reset_at[i];
      end
      if (reset_now) begin
        reset_left = $urandom_range(16, 24);
      end
      if (reset_left > 0) begin
        reset_left--;
        rst_n = 1'b0;
        clear_model();
      end else begin
        rst_n = 1'b1;
      end

      apply_grants();
      if (!rst_n) begin
        ar_new = '0;
        aw_new = '0;
      end

      // traffic phases, from silent to busy
      if (--phase_left <= 0) begin
        phase_left = $urandom_range(100, 2000);
        case ($urandom_range(4))
          0: arrive_permille = 0;
          1: arrive_permille = 5;
          2: arrive_permille = 30;
          3: arrive_permille = 150;
          default: arrive_permille = 400;
        endcase
        grant_permille = $urandom_range(200, 900);
      end

      if (rst_n) begin
        drain_step();
        if (episode == EP_OFF && drain_state == DRAIN_IDLE && chance(2)) begin
          episode = EP_START;
          episode_drain = chance(600);
        end
        if (episode == EP_OFF && drain_state == DRAIN_IDLE && chance(1)) begin
          want_granule = -1;
          drain_state = DRAIN_QUIET;
        end
        episode_step();
        if (episode == EP_OFF && drain_state == DRAIN_IDLE) begin
          idle_run = model_idle() ? idle_run + 1 : 0;
          if (cluster_piece.size() == 0 && idle_run >= 3 && chance(50)) begin
            start_cluster();
          end
          cluster_arrivals();
          random_arrivals();
        end
      end

      // waiting flags of the buffers, and some pieces that wait for long outside the sequences and drains
      quiet_free = episode == EP_OFF && drain_state == DRAIN_IDLE;
      if (extra_aw_left > 0) begin
        extra_aw_left--;
      end else if (rst_n && quiet_free && chance(3)) begin
        extra_aw_left = $urandom_range(1, 20);
      end
      if (extra_lock_left > 0) begin
        extra_lock_left--;
      end else if (rst_n && quiet_free && chance(2)) begin
        extra_lock_left = $urandom_range(1, 20);
      end
      any_held_lock = 1'b0;
      any_held_aw = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          any_held_lock |= (held_valid[AR][c][p] && held[AR][c][p].lock)
                         || (held_valid[AW][c][p] && held[AW][c][p].lock);
          any_held_aw |= held_valid[AW][c][p];
        end
      end
      lock_wait = any_held_lock || extra_lock_left > 0;
      aw_wait = any_held_aw || extra_aw_left > 0;

      for (int c = 0; c < CHANNELS; c++) begin
        excl_grants += (ar_new[c] & ar_lock[c]) + (aw_new[c] & aw_lock[c]);
      end

      drain_next = drain_state == DRAIN_ON && cycle + 1 < drain_start + drain_len;
      if (rst_n) begin
        decide_grants(drain_next);
      end
      #1;
      record();
    end

    share = real'(gated_edges) / real'(cycles);
    $display("excl_mon_gate seed %0d: %0d cycles, %0d exclusive grants, %0d passed, %0d failed, %0d writes overlapped a reservation, %0d granule changes, %0d sequences, %0d clusters, gated clock on %.1f%% of cycles, %0d mismatches",
             seed, cycles, excl_grants, passes, fails, overlapped, granule_changes, episodes, clusters, 100.0 * share, mismatches);
    if (unflagged_aw) begin
      $display("excl_mon_gate seed %0d: %0d writes granted without a waiting flag", seed, rogue_writes);
    end
    if (mismatches > 0) begin
      $error("EXCL_MON_GATE MISS: %0d cycles where the gated monitor differs", mismatches);
    end else if (passes == 0 || fails == 0 || overlapped == 0 || granule_changes == 0 || share > 0.95) begin
      $error("EXCL_MON_GATE MISS: the run did not reach every case");
    end else begin
      $display("EXCL_MON_GATE PASS seed %0d", seed);
    end
    $finish;
  end

endmodule
