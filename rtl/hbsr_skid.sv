module hbsr_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare;
  logic             spare_valid;
  logic             push;
  logic             pop;
  logic             spare_valid_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  always_comb begin
    spare_valid_next = spare_valid;
    if (pop) begin
      spare_valid_next = 1'b0;
    end else if (push && out_valid) begin
      spare_valid_next = 1'b1;
    end
  end

  // head entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= spare_valid | push;
    end else if (push) begin
      out_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      out_data <= spare;
    end else if (push && (pop || !out_valid)) begin
      out_data <= in_data;
    end
  end

  // spare entry behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push && out_valid && !(pop && !spare_valid)) begin
      spare <= in_data;
    end
  end

  // ready is registered, so the port never waits on the consumer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow & ~spare_valid_next;
    end
  end

endmodule
