module hbsr_xbar_rsp
  import hbsr_pkg::*;
#(
  parameter int W = 136
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,

  // channel port side
  input  logic               in_valid,
  input  logic [PORT_W-1:0]  in_port,
  input  logic [W-1:0]       in_data,
  output logic               in_ready,

  // beat that heads the skid after this edge, for the port arbiters
  output logic               cand_valid,
  output logic [PORT_W-1:0]  cand_port,
  input  logic               commit_next,

  // head on its way west, with its port select
  output logic [PORTS-1:0]   select,
  output logic [W-1:0]       head_data,
  output logic               busy
);

  logic              head_valid;
  logic [PORT_W-1:0] head_port;
  logic              tail_valid;
  logic [PORT_W-1:0] tail_port;
  logic [W-1:0]      tail_data;
  logic              commit;
  logic              push;
  logic              head_load;
  logic              head_from_tail;
  logic              tail_load;
  logic              head_valid_next;
  logic              tail_valid_next;

  // a committed head leaves at the next edge, so its slot counts as free
  assign push = in_valid & in_ready;
  assign busy = head_valid | tail_valid | commit | (|select);
  assign cand_valid = commit ? tail_valid : head_valid;
  assign cand_port = commit ? tail_port : head_port;

  assign head_from_tail = commit & tail_valid;
  assign head_load = (commit & (tail_valid | push)) | (!head_valid & push);
  assign tail_load = push & ((commit & tail_valid) | (!commit & head_valid));
  assign head_valid_next = commit ? (tail_valid | push) : (head_valid | push);
  assign tail_valid_next = commit ? (tail_valid & push) : (tail_valid | (head_valid & push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      commit <= 1'b0;
      select <= '0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      commit <= commit_next;
      for (int p = 0; p < PORTS; p++) begin
        select[p] <= commit_next && cand_port == PORT_W'(p);
      end
      in_ready <= enable & !(head_valid_next & tail_valid_next & !commit_next);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_port <= head_from_tail ? tail_port : in_port;
      head_data <= head_from_tail ? tail_data : in_data;
    end
    if (tail_load) begin
      tail_port <= in_port;
      tail_data <= in_data;
    end
  end

endmodule
