module ebu_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             advance;

  assign accept = in_valid & in_ready;
  assign advance = out_ready | ~out_valid;

  // in_ready is the registered inverse of spare_valid, so a beat is only
  // accepted while the spare entry is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid | accept;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      spare_valid <= spare_valid | accept;
      in_ready <= ~(spare_valid | accept);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && spare_valid) begin
      out_data <= spare_data;
    end else if (advance && accept) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
