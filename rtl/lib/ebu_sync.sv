module ebu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // two-flop synchronizer, no reset so nothing but the clock gates it
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
