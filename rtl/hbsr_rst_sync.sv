module hbsr_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  // the pin is sampled like data: no asap7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    sync <= meta;
  end

  assign rst_n = test_mode ? rst_async_n : sync;

endmodule
