module hbsr_rd_reasm
  import hbsr_pkg::*;
#(
  parameter int ORDER_DEPTH = RD_ORDER_DEPTH
) (
  input  logic                clk,
  input  logic                rst_n,

  // beats from the tracker
  input  logic                beat_valid,
  input  logic [SLOT_W-1:0]   beat_slot,
  input  logic [DATA_W-1:0]   beat_data,
  input  logic [1:0]          beat_resp,

  // slot ring
  input  logic                alloc,
  input  logic [PLEN_W-1:0]   alloc_len,
  output logic [SLOT_W-1:0]   alloc_base,
  output logic [SLOT_W:0]     slot_free,

  // accepted bursts
  input  logic                order_push,
  input  logic [AXI_ID_W-1:0] order_axid,
  input  logic [7:0]          order_len,
  input  logic                order_excl,
  input  logic                order_err,
  output logic                order_room,

  // axi read data
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [AXI_ID_W-1:0] s_axi_rid,
  output logic [DATA_W-1:0]   s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rlast,

  output logic                reasm_busy
);

  localparam int OPTR_W = $clog2(ORDER_DEPTH);

  logic [SLOTS-1:0]    slot_valid;
  logic [1:0]          slot_resp [SLOTS];
  logic [SLOT_W-1:0]   head;
  logic [SLOT_W-1:0]   head_step;
  logic                head_valid;
  logic                step_valid;
  logic [1:0]          head_resp;

  logic [AXI_ID_W-1:0] order_axid_q [ORDER_DEPTH];
  logic [7:0]          order_len_q  [ORDER_DEPTH];
  logic                order_excl_q [ORDER_DEPTH];
  logic                order_err_q  [ORDER_DEPTH];
  logic [OPTR_W-1:0]   order_wptr;
  logic [OPTR_W-1:0]   order_rptr;
  logic [OPTR_W:0]     order_count;
  logic                order_pop;

  logic                burst_valid;
  logic [AXI_ID_W-1:0] burst_axid;
  logic                burst_excl;
  logic                burst_err;
  logic [7:0]          burst_left;
  logic                burst_last;
  logic                burst_open;

  logic                room;
  logic                issue;
  logic                slot_read;
  logic [SLOT_W:0]     alloc_size;

  logic                read_valid;
  logic [AXI_ID_W-1:0] read_axid;
  logic [1:0]          read_resp;
  logic                read_last;
  logic                read_zero;
  logic [DATA_W-1:0]   read_data;
  logic [DATA_W-1:0]   sram_rdata;

  logic                skid_valid;
  logic [AXI_ID_W-1:0] skid_axid;
  logic [1:0]          skid_resp;
  logic                skid_last;
  logic [DATA_W-1:0]   skid_data;

  logic                out_open;
  logic                read_moves;
  logic                skid_load;
  logic                out_load;

  logic [OPTR_W:0]     order_count_next;
  logic                burst_valid_next;
  logic                read_valid_next;
  logic                skid_valid_next;
  logic                out_valid_next;

  // reassembly buffer
  hbsr_sram_128x64 u_data_lo (
    .clk   (clk),
    .ren   (slot_read),
    .raddr (head),
    .rdata (sram_rdata[63:0]),
    .wen   (beat_valid),
    .waddr (beat_slot),
    .wdata (beat_data[63:0])
  );

  hbsr_sram_128x64 u_data_hi (
    .clk   (clk),
    .ren   (slot_read),
    .raddr (head),
    .rdata (sram_rdata[127:64]),
    .wen   (beat_valid),
    .waddr (beat_slot),
    .wdata (beat_data[127:64])
  );

  // slot flags and responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (beat_valid && (beat_slot == SLOT_W'(i))) begin
          slot_valid[i] <= 1'b1;
        end else if (slot_read && (head == SLOT_W'(i))) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (beat_valid && (beat_slot == SLOT_W'(i))) begin
        slot_resp[i] <= beat_resp;
      end
    end
  end

  assign head_resp = slot_resp[head];

  // flag of the head slot, kept one cycle ahead so that the read decision
  // starts from a register and not from a 128-way selection
  assign head_step = head + 1'b1;
  assign step_valid = slot_valid[head_step] || (beat_valid && (beat_slot == head_step));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (slot_read) begin
      head_valid <= step_valid;
    end else if (beat_valid && (beat_slot == head)) begin
      head_valid <= 1'b1;
    end
  end

  // slot ring allocation
  assign alloc_size = alloc ? (SLOT_W + 1)'(alloc_len) + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_base <= '0;
      slot_free <= (SLOT_W + 1)'(SLOTS);
    end else begin
      alloc_base <= alloc_base + alloc_size[SLOT_W-1:0];
      slot_free <= slot_free - alloc_size + (SLOT_W + 1)'(slot_read);
    end
  end

  // order queue
  assign order_count_next = order_count + (OPTR_W + 1)'(order_push) - (OPTR_W + 1)'(order_pop);
  assign order_room = order_push ? order_count < (OPTR_W + 1)'(ORDER_DEPTH - 1) : order_count != (OPTR_W + 1)'(ORDER_DEPTH);

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_axid_q[order_wptr] <= order_axid;
      order_len_q[order_wptr] <= order_len;
      order_excl_q[order_wptr] <= order_excl;
      order_err_q[order_wptr] <= order_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wptr <= '0;
      order_rptr <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_wptr <= order_wptr + 1'b1;
      end
      if (order_pop) begin
        order_rptr <= order_rptr + 1'b1;
      end
      order_count <= order_count_next;
    end
  end

  // burst at the head of the response order
  assign burst_last = burst_left == 8'd0;
  assign room = !(read_valid && skid_valid && s_axi_rvalid);
  assign issue = burst_valid && room && (burst_err || head_valid);
  assign slot_read = issue && !burst_err;
  assign burst_open = !burst_valid || (issue && burst_last);
  assign order_pop = burst_open && (order_count != '0);
  assign burst_valid_next = burst_open ? (order_count != '0) : burst_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
    end else begin
      burst_valid <= burst_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      burst_axid <= order_axid_q[order_rptr];
      burst_excl <= order_excl_q[order_rptr];
      burst_err <= order_err_q[order_rptr];
      burst_left <= order_len_q[order_rptr];
    end else if (issue) begin
      burst_left <= burst_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (slot_read) begin
      head <= head_step;
    end
  end

  // the sram output holds the newest beat until the next read, so it is the
  // third place of the output queue. A read is issued only while one of the
  // three places is free, which needs no look at s_axi_rready.
  assign out_open = !s_axi_rvalid || s_axi_rready;
  assign read_moves = read_valid && (!skid_valid || out_open);
  assign skid_load = read_valid && (skid_valid ? out_open : !out_open);
  assign out_load = out_open && (skid_valid || read_valid);
  assign read_data = sram_rdata & {DATA_W{!read_zero}};
  assign read_valid_next = issue || (read_valid && !read_moves);
  assign skid_valid_next = (skid_valid ? out_open : !out_open) ? read_valid : skid_valid;
  assign out_valid_next = out_open ? (skid_valid || read_valid) : s_axi_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_axid <= burst_axid;
      read_last <= burst_last;
      read_zero <= burst_err;
      if (burst_err) begin
        read_resp <= RESP_SLVERR;
      end else if (burst_excl && (head_resp == RESP_OKAY)) begin
        read_resp <= RESP_EXOKAY;
      end else begin
        read_resp <= head_resp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_axid <= read_axid;
      skid_resp <= read_resp;
      skid_last <= read_last;
      skid_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_rvalid <= out_valid_next;
    end
  end

  // id, response and last are reset so that no control output is unknown
  // after reset. The data is not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rid <= '0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rlast <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        s_axi_rid <= skid_axid;
        s_axi_rresp <= skid_resp;
        s_axi_rlast <= skid_last;
      end else begin
        s_axi_rid <= read_axid;
        s_axi_rresp <= read_resp;
        s_axi_rlast <= read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      s_axi_rdata <= skid_valid ? skid_data : read_data;
    end
  end

  // activity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reasm_busy <= 1'b0;
    end else begin
      reasm_busy <= (order_count_next != '0) || burst_valid_next || read_valid_next || out_valid_next;
    end
  end

endmodule
