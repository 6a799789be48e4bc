module ebu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic first;

  // asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_n <= first;
    end
  end

endmodule
