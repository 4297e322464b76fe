module hbsr_b_merge
  import hbsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // burst accepted
  input  logic                               ord_push,
  input  logic [AXI_ID_W-1:0]                ord_id,
  input  logic                               ord_page,
  output logic [$clog2(WR_ORDER_DEPTH)-1:0]  ord_tail,
  output logic                               ord_full,

  // write data of the oldest open burst complete
  input  logic                               burst_done,

  // piece responses
  input  logic                               rsp_b_valid,
  input  logic [$clog2(WR_ORDER_DEPTH)-1:0]  rsp_b_link,
  input  logic [1:0]                         rsp_b_resp,
  output logic [$clog2(WR_ORDER_DEPTH)-1:0]  ord_head,
  input  logic                               head_pending,

  // axi write response
  output logic                               s_axi_bvalid,
  input  logic                               s_axi_bready,
  output logic [AXI_ID_W-1:0]                s_axi_bid,
  output logic [1:0]                         s_axi_bresp,

  // activity of the write path
  input  logic                               track_active,
  input  logic                               buf_active,
  output logic                               wr_busy,
  output logic                               wr_err_burst
);

  localparam int LINK_W = $clog2(WR_ORDER_DEPTH);

  // one entry per accepted burst, the response kept as the worst so far
  logic [AXI_ID_W-1:0]       entry_id   [WR_ORDER_DEPTH];
  logic [1:0]                entry_resp [WR_ORDER_DEPTH];
  logic [WR_ORDER_DEPTH-1:0] entry_page;

  logic [LINK_W:0]     head;
  logic [LINK_W:0]     tail;
  logic [LINK_W:0]     data_done;
  logic                queued;
  logic                head_late;
  logic                pop;

  logic                push_valid;
  logic [LINK_W-1:0]   push_slot;
  logic [AXI_ID_W-1:0] push_id;
  logic                push_page;

  logic                spare_valid;
  logic [AXI_ID_W-1:0] spare_id;
  logic [1:0]          spare_resp;
  logic                out_load;

  assign ord_tail = tail[LINK_W-1:0];
  assign ord_head = head[LINK_W-1:0];
  assign ord_full = head[LINK_W] != tail[LINK_W] && head[LINK_W-1:0] == tail[LINK_W-1:0];
  assign queued = head != tail;

  // an accepted burst is written one cycle late, from registers, so that the entry enables are early.
  // Its first response is many cycles away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= ord_push;
    end
  end

  always_ff @(posedge clk) begin
    if (ord_push) begin
      push_slot <= tail[LINK_W-1:0];
      push_id <= ord_id;
      push_page <= ord_page;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WR_ORDER_DEPTH; e++) begin
      if (push_valid && push_slot == LINK_W'(e)) begin
        entry_id[e] <= push_id;
        entry_page[e] <= push_page;
      end
    end
  end

  // decerr over slverr over exokay over okay is the order of the codes
  always_ff @(posedge clk) begin
    for (int e = 0; e < WR_ORDER_DEPTH; e++) begin
      if (push_valid && push_slot == LINK_W'(e)) begin
        entry_resp[e] <= push_page ? RESP_SLVERR : RESP_OKAY;
      end else if (rsp_b_valid && rsp_b_link == LINK_W'(e)) begin
        entry_resp[e] <= (rsp_b_resp > entry_resp[e]) ? rsp_b_resp : entry_resp[e];
      end
    end
  end

  // oldest burst answered once its data is in and no piece waits for a response
  assign head_late = rsp_b_valid && rsp_b_link == head[LINK_W-1:0];
  assign pop = queued && head != data_done && !head_pending && !head_late && !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      data_done <= '0;
    end else begin
      head <= head + (LINK_W+1)'(pop);
      tail <= tail + (LINK_W+1)'(ord_push);
      data_done <= data_done + (LINK_W+1)'(burst_done);
    end
  end

  // response register with a spare behind it, so that bready reaches only these flops
  assign out_load = !s_axi_bvalid || s_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bid <= '0;
      s_axi_bresp <= RESP_OKAY;
      spare_valid <= 1'b0;
    end else if (out_load) begin
      s_axi_bvalid <= spare_valid || pop;
      if (spare_valid) begin
        s_axi_bid <= spare_id;
        s_axi_bresp <= spare_resp;
      end else if (pop) begin
        s_axi_bid <= entry_id[head[LINK_W-1:0]];
        s_axi_bresp <= entry_resp[head[LINK_W-1:0]];
      end
      spare_valid <= 1'b0;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      spare_id <= entry_id[head[LINK_W-1:0]];
      spare_resp <= entry_resp[head[LINK_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_err_burst <= 1'b0;
      wr_busy <= 1'b0;
    end else begin
      wr_err_burst <= pop && entry_page[head[LINK_W-1:0]];
      // every other register of the path changes only while a burst is queued, so the queue stands for it
      wr_busy <= ord_push || queued || s_axi_bvalid || spare_valid || wr_err_burst || track_active || buf_active;
    end
  end

endmodule
