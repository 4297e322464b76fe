module hbsr_xbar_wch
  import hbsr_pkg::*;
#(
  parameter int BEAT_SLOTS = 7,
  parameter int ORDER_DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // write pieces in their grant order
  input  logic                         push,
  input  logic [PORT_W-1:0]            push_port,
  input  logic [PLEN_W-1:0]            push_len,
  input  logic                         push_lock,
  output logic                         order_space,

  // exclusive result of the piece pushed last
  input  logic                         result_valid,
  input  logic                         result_pass,

  // pulls toward the ports
  output logic                         pull_req,
  output logic [PORTS-1:0]             pull_port,
  input  logic                         pull_grant,

  // pulled beats as the ports drive them
  input  logic [PORTS-1:0][DATA_W-1:0] beat_data,
  input  logic [PORTS-1:0][STRB_W-1:0] beat_strb,
  input  logic [PORTS-1:0]             beat_last,

  // channel port
  output logic                         m_wvalid,
  output logic [DATA_W-1:0]            m_wdata,
  output logic [STRB_W-1:0]            m_wstrb,
  output logic                         m_wlast,
  input  logic                         m_wready,
  output logic                         busy
);

  // the beat of a pull decided in cycle d is sampled at edge d + 6
  localparam int STAGES = W_PULL_LATENCY + 2;
  localparam int OPTR_W = $clog2(ORDER_DEPTH);
  localparam int ARRAY = BEAT_SLOTS - 1;
  localparam int APTR_W = $clog2(ARRAY);
  localparam int USED_W = $clog2(BEAT_SLOTS + 1);

  logic [ORDER_DEPTH-1:0][PORT_W-1:0] order_port;
  logic [ORDER_DEPTH-1:0][PLEN_W-1:0] order_len;
  logic [ORDER_DEPTH-1:0]             order_wait;
  logic [ORDER_DEPTH-1:0]             order_off;
  logic [OPTR_W-1:0]                  order_wptr;
  logic [OPTR_W-1:0]                  order_rptr;
  logic [OPTR_W-1:0]                  order_last;
  logic [OPTR_W:0]                    order_count;
  logic [PLEN_W-1:0]                  beat_count;
  logic                               head_last;
  logic                               order_pop;

  logic [STAGES-1:0]                  pipe_valid;
  logic [STAGES-2:0][PORT_W-1:0]      pipe_port;
  logic [STAGES-1:0]                  pipe_off;
  logic [PORTS-1:0]                   pipe_select;

  logic [ARRAY-1:0][DATA_W-1:0]       fifo_data;
  logic [ARRAY-1:0][STRB_W-1:0]       fifo_strb;
  logic [ARRAY-1:0]                   fifo_last;
  logic [APTR_W-1:0]                  fifo_wptr;
  logic [APTR_W-1:0]                  fifo_rptr;
  logic [APTR_W:0]                    fifo_count;
  logic                               fifo_write;
  logic                               fifo_read;
  logic                               out_free;
  logic                               bypass;
  logic [DATA_W-1:0]                  in_data;
  logic [STRB_W-1:0]                  in_strb;
  logic                               in_last;

  logic [USED_W-1:0]                  used;
  logic                               depart;
  logic                               pull_ok;

  assign busy = (order_count != '0) | (used != '0) | (|pipe_valid) | (|pipe_select) | m_wvalid;

  // order fifo head
  assign order_space = order_count != (OPTR_W + 1)'(ORDER_DEPTH);
  assign order_last = order_wptr - 1'b1;
  assign head_last = beat_count == order_len[order_rptr];
  assign order_pop = pull_grant & head_last;

  // slots count pulls in flight, the fifo and the output register. wready stays out of the
  // pull decision, because that decision crosses all channels in the port matching.
  assign depart = m_wvalid & m_wready;
  assign pull_ok = used != USED_W'(BEAT_SLOTS);
  assign pull_req = (order_count != '0) & !order_wait[order_rptr] & pull_ok;

  always_comb begin
    pull_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (order_port[order_rptr] == PORT_W'(p)) begin
        pull_port[p] = 1'b1;
      end
    end
  end

  // order fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wptr <= '0;
      order_rptr <= '0;
      order_count <= '0;
      beat_count <= '0;
    end else begin
      if (push) begin
        order_wptr <= order_wptr + 1'b1;
      end
      if (order_pop) begin
        order_rptr <= order_rptr + 1'b1;
      end
      order_count <= order_count + (OPTR_W + 1)'(push) - (OPTR_W + 1)'(order_pop);
      if (order_pop) begin
        beat_count <= '0;
      end else if (pull_grant) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      order_port[order_wptr] <= push_port;
      order_len[order_wptr] <= push_len;
      order_wait[order_wptr] <= push_lock;
      order_off[order_wptr] <= 1'b0;
    end
    if (result_valid) begin
      order_wait[order_last] <= 1'b0;
      order_off[order_last] <= !result_pass;
    end
  end

  // pulls in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-2:0], pull_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (pull_grant) begin
      pipe_port[0] <= order_port[order_rptr];
      pipe_off[0] <= order_off[order_rptr];
    end
    for (int s = 1; s < STAGES - 1; s++) begin
      if (pipe_valid[s-1]) begin
        pipe_port[s] <= pipe_port[s-1];
      end
    end
    for (int s = 1; s < STAGES; s++) begin
      if (pipe_valid[s-1]) begin
        pipe_off[s] <= pipe_off[s-1];
      end
    end
  end

  // the last stage selects the port, so it is kept one-hot and cleared when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_select <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        pipe_select[p] <= pipe_valid[STAGES-2] && pipe_port[STAGES-2] == PORT_W'(p);
      end
    end
  end

  // beat of the selected port, with strobes off for a failed exclusive write
  always_comb begin
    in_data = '0;
    in_strb = '0;
    in_last = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      in_data = in_data | ({DATA_W{pipe_select[p]}} & beat_data[p]);
      in_strb = in_strb | ({STRB_W{pipe_select[p]}} & beat_strb[p]);
      in_last = in_last | (pipe_select[p] & beat_last[p]);
    end
    in_strb = in_strb & {STRB_W{!pipe_off[STAGES-1]}};
  end

  // a beat that finds the fifo empty goes straight to the output register, which saves the
  // slot that the registered wready would otherwise cost
  assign out_free = !m_wvalid | m_wready;
  assign fifo_read = (fifo_count != '0) & out_free;
  assign bypass = pipe_valid[STAGES-1] & (fifo_count == '0) & out_free;
  assign fifo_write = pipe_valid[STAGES-1] & !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wptr <= '0;
      fifo_rptr <= '0;
      fifo_count <= '0;
      used <= '0;
    end else begin
      if (fifo_write) begin
        fifo_wptr <= (fifo_wptr == APTR_W'(ARRAY - 1)) ? '0 : fifo_wptr + 1'b1;
      end
      if (fifo_read) begin
        fifo_rptr <= (fifo_rptr == APTR_W'(ARRAY - 1)) ? '0 : fifo_rptr + 1'b1;
      end
      fifo_count <= fifo_count + (APTR_W + 1)'(fifo_write) - (APTR_W + 1)'(fifo_read);
      used <= used + USED_W'(pull_grant) - USED_W'(depart);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo_data[fifo_wptr] <= in_data;
      fifo_strb[fifo_wptr] <= in_strb;
      fifo_last[fifo_wptr] <= in_last;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_wvalid <= 1'b0;
    end else begin
      m_wvalid <= fifo_read | bypass | (m_wvalid & !m_wready);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      m_wdata <= fifo_data[fifo_rptr];
      m_wstrb <= fifo_strb[fifo_rptr];
    end else if (bypass) begin
      m_wdata <= in_data;
      m_wstrb <= in_strb;
    end
  end

  // wlast is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_wlast <= 1'b0;
    end else if (fifo_read) begin
      m_wlast <= fifo_last[fifo_rptr];
    end else if (bypass) begin
      m_wlast <= in_last;
    end
  end

endmodule
