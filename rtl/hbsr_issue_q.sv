module hbsr_issue_q
  import hbsr_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // pieces from the splitter or the write buffer
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [CHAN_W-1:0]   in_chan,
  input  logic [WIDTH-1:0]    in_data,

  // toward the spine
  output logic                out_valid,
  output logic [CHAN_W-1:0]   out_chan,
  output logic [WIDTH-1:0]    out_data,
  input  logic [CHANNELS-1:0] credit,

  output logic                busy
);

  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);

  logic [WIDTH-1:0]    head [CHANNELS];
  logic [WIDTH-1:0]    tail [CHANNELS];
  logic [CHANNELS-1:0] head_valid;
  logic [CHANNELS-1:0] tail_valid;
  logic [CREDIT_W-1:0] credits [CHANNELS];
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] push;
  logic [CHAN_W-1:0]   grant_chan;
  logic [CHAN_W-1:0]   last_chan;
  logic                any_grant;
  logic [CHANNELS-1:0] credits_home;

  assign in_ready = ~tail_valid[in_chan];

  // round robin over channels holding a piece and a credit
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      eligible[c] = head_valid[c] & (credits[c] != '0);
    end
  end

  always_comb begin
    grant = '0;
    grant_chan = '0;
    any_grant = 1'b0;
    for (int step = 1; step <= CHANNELS; step++) begin
      if (!any_grant && eligible[CHAN_W'(last_chan + CHAN_W'(step))]) begin
        any_grant = 1'b1;
        grant_chan = CHAN_W'(last_chan + CHAN_W'(step));
      end
    end
    if (any_grant) begin
      grant[grant_chan] = 1'b1;
    end
  end

  // two-entry queue per channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      push[c] = in_valid & in_ready & (in_chan == CHAN_W'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      tail_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (grant[c]) begin
          head_valid[c] <= tail_valid[c] | push[c];
          tail_valid[c] <= tail_valid[c] & push[c];
        end else if (push[c]) begin
          head_valid[c] <= 1'b1;
          tail_valid[c] <= head_valid[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c] && tail_valid[c]) begin
        head[c] <= tail[c];
      end else if (push[c] && (grant[c] || !head_valid[c])) begin
        head[c] <= in_data;
      end
      if (push[c] && head_valid[c] && !(grant[c] && !tail_valid[c])) begin
        tail[c] <= in_data;
      end
    end
  end

  // credits toward the spine buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        credits[c] <= CREDIT_W'(REQ_CREDITS);
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        credits[c] <= credits[c] + CREDIT_W'(credit[c]) - CREDIT_W'(grant[c]);
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last_chan <= CHAN_W'(CHANNELS - 1);
    end else begin
      out_valid <= any_grant;
      if (any_grant) begin
        last_chan <= grant_chan;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_grant) begin
      out_chan <= grant_chan;
      out_data <= head[grant_chan];
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      credits_home[c] = credits[c] == CREDIT_W'(REQ_CREDITS);
    end
  end

  assign busy = (|head_valid) | out_valid | ~&credits_home;

endmodule
