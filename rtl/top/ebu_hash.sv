module ebu_hash (
  input  logic [31:0]  id,
  input  logic [155:0] matrix,
  output logic [5:0]   set,
  output logic [25:0]  tag
);

  assign tag = id[31:6];

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      set[row] = id[row] ^ (^(matrix[26*row +: 26] & tag));
    end
  end

endmodule
