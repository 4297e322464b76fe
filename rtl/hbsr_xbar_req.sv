module hbsr_xbar_req #(
  parameter int W = 74
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         push,
  input  logic [W-1:0] push_data,
  input  logic         pop,
  output logic         valid,
  output logic [W-1:0] entry
);

  // one entry: the port holds one credit, so it never pushes into a full buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (push) begin
      valid <= 1'b1;
    end else if (pop) begin
      valid <= 1'b0;
    end
  end

  // The entry has one clock gate of its own, opened by the push. With a gate
  // for every seven bits, as synthesis would add, the free-running tree drove
  // about 520 gates at the top in every cycle.
  logic entry_clk;

  hbsr_clk_gate u_entry_gate (
    .clk     (clk),
    .en      (push),
    .test_en (test_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= push_data;
  end

endmodule
