module ebu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;
  logic held = 1'b0;

  // a first stage that sees its input change keeps the old value for one
  // more cycle half of the time, as a metastable flop may resolve
  always @(posedge clk) begin
    if (d !== first && !held && $urandom % 2 == 0) begin
      held <= 1'b1;
    end else begin
      first <= d;
      held <= 1'b0;
    end
    q <= first;
  end

endmodule
