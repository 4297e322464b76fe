module hbsr_regs
  import hbsr_pkg::*;
(
  // apb, pclk domain
  input  logic              pclk,
  input  logic              prst_n,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  // noc_clk domain
  input  logic              clk,
  input  logic              rst_n,
  input  logic              presetn,
  output logic              cfg_valid,
  output logic [GRAN_W-1:0] cfg_granule,
  output logic              cfg_drain,
  input  logic [PORTS-1:0]  sts_idle,
  input  logic [PORTS-1:0]  sts_rd_beat,
  input  logic [PORTS-1:0]  sts_wr_beat,
  input  logic [PORTS-1:0]  sts_err_burst
);

  // cycles from cfg_drain to a settled sts_idle, and noc_clk cycles after a reset before a
  // snapshot is answered, which outlast an acknowledge still in the pclk synchronizer
  localparam int DRAIN_GUARD = 8;
  localparam int SNAP_GUARD = 32;

  // noc_clk cycles after presetn rises before a request is taken. They outlast the pclk reset
  // synchronizer, so that a request seen here never comes from pclk registers that were not yet reset.
  localparam int APB_GUARD = 40;
  localparam int CNT_W = $clog2(PORTS + 1);

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_ERR_COUNT = 12'h008;
  localparam logic [11:0] A_RD_BEATS = 12'h00c;
  localparam logic [11:0] A_WR_BEATS = 12'h010;
  localparam logic [11:0] A_ID = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4842_0001;

  typedef enum logic [1:0] {
    C_IDLE,
    C_DRAIN,
    C_APPLY,
    C_ACK
  } noc_state_t;

  typedef enum logic [1:0] {
    P_IDLE,
    P_SEND,
    P_WAIT
  } apb_state_t;

  // apb side seen out of reset
  logic              apb_up;
  logic [5:0]        apb_quiet;
  logic              apb_settled;

  // crossing wires
  logic              c_req;
  logic [GRAN_W-1:0] c_data;
  logic              c_req_sync;
  logic              c_ack;
  logic              c_ack_sync;
  logic              s_req;
  logic              s_req_sync;
  logic              s_ack;
  logic              s_ack_sync;

  // noc side
  noc_state_t        c_state;
  logic [GRAN_W-1:0] c_pend;
  logic [2:0]        drain_count;
  logic [4:0]        snap_count;
  logic              snap_ready;
  logic              hold_load;
  logic [PORTS-1:0]  idle_q;
  logic [PORTS-1:0]  rd_q;
  logic [PORTS-1:0]  wr_q;
  logic [PORTS-1:0]  err_q;
  logic [CNT_W-1:0]  rd_n;
  logic [CNT_W-1:0]  wr_n;
  logic [CNT_W-1:0]  err_n;
  logic [CNT_W-1:0]  rd_pulses;
  logic [CNT_W-1:0]  wr_pulses;
  logic [CNT_W-1:0]  err_pulses;
  logic [16:0]       err_sum;
  logic [15:0]       err_count;
  logic [31:0]       rd_count;
  logic [31:0]       wr_count;

  logic              hold_valid;
  logic [GRAN_W-1:0] hold_granule;
  logic              hold_busy;
  logic [PORTS-1:0]  hold_idle;
  logic [15:0]       hold_err;
  logic [31:0]       hold_rd;
  logic [31:0]       hold_wr;

  // pclk side
  apb_state_t        p_state;
  logic [GRAN_W-1:0] ctrl;
  logic              send_pending;
  logic              follow;
  logic              verify;
  logic              reloaded;
  logic              armed;
  logic              busy;
  logic              settled;
  logic              capture;
  logic              snap_start;
  logic [PORTS-1:0]  idle_copy;
  logic [15:0]       err_copy;
  logic [31:0]       rd_copy;
  logic [31:0]       wr_copy;
  logic              known;
  logic              fault;
  logic [31:0]       read_value;
  logic              ctrl_write;

  // synchronizers
  hbsr_sync u_c_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (c_req),
    .q     (c_req_sync)
  );

  hbsr_sync u_s_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (s_req),
    .q     (s_req_sync)
  );

  hbsr_sync u_c_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (c_ack),
    .q     (c_ack_sync)
  );

  hbsr_sync u_s_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (s_ack),
    .q     (s_ack_sync)
  );

  // status of the ports, registered beside the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      rd_q <= '0;
      wr_q <= '0;
      err_q <= '0;
    end else begin
      idle_q <= sts_idle;
      rd_q <= sts_rd_beat;
      wr_q <= sts_wr_beat;
      err_q <= sts_err_burst;
    end
  end

  // counters, with the pulses of a cycle counted one cycle before they are added
  always_comb begin
    rd_pulses = '0;
    wr_pulses = '0;
    err_pulses = '0;
    for (int p = 0; p < PORTS; p++) begin
      rd_pulses = rd_pulses + CNT_W'(rd_q[p]);
      wr_pulses = wr_pulses + CNT_W'(wr_q[p]);
      err_pulses = err_pulses + CNT_W'(err_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_n <= '0;
      wr_n <= '0;
      err_n <= '0;
    end else begin
      rd_n <= rd_pulses;
      wr_n <= wr_pulses;
      err_n <= err_pulses;
    end
  end

  assign err_sum = {1'b0, err_count} + 17'(err_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_count <= '0;
      wr_count <= '0;
      err_count <= '0;
    end else begin
      rd_count <= rd_count + 32'(rd_n);
      wr_count <= wr_count + 32'(wr_n);
      err_count <= err_sum[16] ? 16'hffff : err_sum[15:0];
    end
  end

  // apb side settled, counted from presetn seen high
  hbsr_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presetn),
    .q     (apb_up)
  );

  assign apb_settled = apb_quiet == 6'(APB_GUARD - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_quiet <= '0;
    end else if (!apb_up) begin
      apb_quiet <= '0;
    end else if (!apb_settled) begin
      apb_quiet <= apb_quiet + 1'b1;
    end
  end

  // configuration receiver with the drain point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_state <= C_IDLE;
      c_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_granule <= '0;
      cfg_drain <= 1'b0;
      drain_count <= '0;
    end else begin
      case (c_state)
        C_IDLE: begin
          if (c_req_sync && apb_settled) begin
            cfg_drain <= 1'b1;
            drain_count <= '0;
            c_state <= C_DRAIN;
          end
        end
        C_DRAIN: begin
          if (drain_count != 3'(DRAIN_GUARD - 1)) begin
            drain_count <= drain_count + 1'b1;
          end else if (&idle_q) begin
            cfg_granule <= c_pend;
            cfg_valid <= 1'b1;
            c_state <= C_APPLY;
          end
        end
        C_APPLY: begin
          cfg_drain <= 1'b0;
          c_ack <= 1'b1;
          c_state <= C_ACK;
        end
        default: begin
          if (!c_req_sync) begin
            c_ack <= 1'b0;
            c_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  // the sender holds c_data from its request until it has seen the acknowledge fall
  always_ff @(posedge clk) begin
    if (c_state == C_IDLE && c_req_sync) begin
      c_pend <= c_data;
    end
  end

  // snapshot responder
  assign snap_ready = snap_count == 5'(SNAP_GUARD - 1);
  assign hold_load = snap_ready & s_req_sync & !s_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_count <= '0;
      s_ack <= 1'b0;
    end else begin
      if (!snap_ready) begin
        snap_count <= snap_count + 1'b1;
      end
      if (hold_load) begin
        s_ack <= 1'b1;
      end else if (!s_req_sync) begin
        s_ack <= 1'b0;
      end
    end
  end

  // no reset, since the pclk side may still be reading it while this side is reset
  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_valid <= cfg_valid;
      hold_granule <= cfg_granule;
      hold_busy <= c_state != C_IDLE;
      hold_idle <= idle_q;
      hold_err <= err_count;
      hold_rd <= rd_count;
      hold_wr <= wr_count;
    end
  end

  // snapshot requester, running all the time
  assign snap_start = !s_req & !s_ack_sync;
  assign capture = s_req & s_ack_sync;
  assign settled = (p_state == P_IDLE) & !send_pending;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      s_req <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (snap_start) begin
        s_req <= 1'b1;
      end else if (capture) begin
        s_req <= 1'b0;
      end
      if (snap_start) begin
        armed <= settled;
      end else if (!settled) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      idle_copy <= '0;
      err_copy <= '0;
      rd_copy <= '0;
      wr_copy <= '0;
    end else if (capture) begin
      idle_copy <= hold_idle;
      err_copy <= hold_err;
      rd_copy <= hold_rd;
      wr_copy <= hold_wr;
    end
  end

  // ctrl copy: reloaded after a reset, sent after a write, confirmed by the next snapshot
  // and sent again when the noc side differs
  assign busy = send_pending | (p_state != P_IDLE) | follow | verify;
  assign ctrl_write = psel & penable & pready & pwrite & !pslverr & (paddr == A_CTRL);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      p_state <= P_IDLE;
      c_req <= 1'b0;
      c_data <= '0;
      ctrl <= '0;
      send_pending <= 1'b0;
      follow <= 1'b1;
      verify <= 1'b0;
      reloaded <= 1'b0;
    end else begin
      case (p_state)
        P_IDLE: begin
          if (send_pending && !c_ack_sync) begin
            c_req <= 1'b1;
            c_data <= ctrl;
            p_state <= P_SEND;
          end
        end
        P_SEND: begin
          if (c_ack_sync) begin
            c_req <= 1'b0;
            p_state <= P_WAIT;
          end
        end
        default: begin
          if (!c_ack_sync) begin
            verify <= 1'b1;
            p_state <= P_IDLE;
          end
        end
      endcase

      if (p_state == P_IDLE && send_pending && !c_ack_sync) begin
        send_pending <= 1'b0;
      end

      if (capture) begin
        if (follow) begin
          reloaded <= 1'b1;
          if (hold_valid) begin
            ctrl <= hold_granule;
          end
          if (!hold_busy) begin
            follow <= 1'b0;
            if (!hold_valid) begin
              send_pending <= 1'b1;
            end
          end
        end else if (armed && settled && !hold_busy) begin
          // a value that did not stay live (noc_clk side reset) is sent again
          verify <= 1'b0;
          if (!hold_valid || hold_granule != ctrl) begin
            send_pending <= 1'b1;
          end
        end
      end

      if (ctrl_write) begin
        ctrl <= pwdata[GRAN_W-1:0];
        send_pending <= 1'b1;
      end
    end
  end

  // apb decoded in the setup phase and every cycle after, answered from registers
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (paddr)
      A_CTRL: read_value = {{(32 - GRAN_W){1'b0}}, ctrl};
      A_STATUS: read_value = {18'd0, idle_copy, 7'd0, busy};
      A_ERR_COUNT: read_value = {16'd0, err_copy};
      A_RD_BEATS: read_value = rd_copy;
      A_WR_BEATS: read_value = wr_copy;
      A_ID: read_value = ID_VALUE;
      default: known = 1'b0;
    endcase
    if (!pwrite) begin
      fault = !known;
    end else if (paddr == A_CTRL) begin
      fault = busy || pwdata[GRAN_W-1:0] > GRAN_MAX;
    end else begin
      fault = 1'b1;
    end
  end

  // reserved bits of ctrl are ignored on write
  logic unused_pwdata;
  assign unused_pwdata = &{1'b0, pwdata[31:GRAN_W]};

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      prdata <= (psel && !pwrite && known) ? read_value : '0;
      pslverr <= psel & fault;
      pready <= reloaded;
    end
  end

endmodule
