module hbsr_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;
  logic test_mode_n;

  // the pin is sampled like data: no asap7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    sync <= meta;
  end

  // bypass for scan
  // The select is a kept AND-OR cell, since a mux mapped with its consensus term
  // (rst_async_n | sync) leaves the raw reset reaching the registers while test_mode is 0.
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (sync),
    .Y  (rst_n)
  );

endmodule
