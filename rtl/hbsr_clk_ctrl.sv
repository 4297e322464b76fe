module hbsr_clk_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic wake,
  output logic enable,
  output logic gclk
);

  logic [1:0] reset_tail;

  // the gated logic is clocked through its synchronous reset and two cycles after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_tail <= 2'b11;
      enable <= 1'b1;
    end else begin
      reset_tail <= {reset_tail[0], 1'b0};
      enable <= wake | (|reset_tail);
    end
  end

  hbsr_clk_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
