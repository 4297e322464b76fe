module hbsr_xbar_arb #(
  parameter int N = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] req,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;
  logic         seen_masked;
  logic         seen_any;

  // requesters after the last grant come first
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int i = 0; i < N; i++) begin
      after_last[i] = passed;
      passed = passed | last[i];
    end
  end

  assign masked = req & after_last;

  always_comb begin
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < N; i++) begin
      first_masked[i] = masked[i] & !seen_masked;
      first_any[i] = req[i] & !seen_any;
      seen_masked = seen_masked | masked[i];
      seen_any = seen_any | req[i];
    end
  end

  assign grant = (|masked) ? first_masked : first_any;

  // reset value puts requester 0 first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= N'(1) << (N - 1);
    end else if (advance && |req) begin
      last <= grant;
    end
  end

endmodule
