module tb_ebu_hash;

  logic [31:0]  id;
  logic [155:0] matrix;
  logic [5:0]   set;
  logic [25:0]  tag;

  ebu_hash dut (
    .id    (id),
    .matrix(matrix),
    .set   (set),
    .tag   (tag)
  );

  int unsigned state = 32'h1234_5678;
  int failures = 0;

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // bit by bit over GF(2), in the form the interface chapter states it
  function automatic logic [5:0] expected_set(logic [31:0] value, logic [155:0] rows);
    logic [5:0] result;
    for (int row = 0; row < 6; row++) begin
      logic parity;
      parity = 1'b0;
      for (int column = 0; column < 26; column++) begin
        parity ^= rows[26*row + column] & value[6 + column];
      end
      result[row] = value[row] ^ parity;
    end
    return result;
  endfunction

  task automatic check(logic [31:0] value, logic [155:0] rows);
    id = value;
    matrix = rows;
    #1;
    if (set !== expected_set(value, rows) || tag !== value[31:6]) begin
      failures++;
      if (failures < 10) begin
        $display("FAIL id %h set %h expected %h tag %h", value, set, expected_set(value, rows), tag);
      end
    end
  endtask

  initial begin
    int seed;
    logic [155:0] rows;
    if ($value$plusargs("seed=%d", seed)) begin
      state = 32'(seed) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    end

    // zero matrix gives the low bits, a one-hot row picks one tag bit
    check(32'hDEAD_BEEF, '0);
    for (int row = 0; row < 6; row++) begin
      for (int column = 0; column < 26; column++) begin
        rows = '0;
        rows[26*row + column] = 1'b1;
        check(32'hFFFF_FFC0, rows);
        check(32'h0000_0000, rows);
        check(32'h1 << (6 + column), rows);
      end
    end

    // random ids and matrices
    for (int trial = 0; trial < 20000; trial++) begin
      rows = 156'({next_random(), next_random(), next_random(), next_random(), next_random()});
      check(next_random(), rows);
    end

    // one to one for a fixed matrix over every low-bit pattern of a tag
    rows = 156'({next_random(), next_random(), next_random(), next_random(), next_random()});
    for (int trial = 0; trial < 200; trial++) begin
      logic [63:0] seen;
      logic [31:0] base;
      base = next_random() & 32'hFFFF_FFC0;
      seen = '0;
      for (int low = 0; low < 64; low++) begin
        check(base | low, rows);
        seen[set] = 1'b1;
      end
      if (seen != '1) begin
        failures++;
        $display("FAIL sets of tag %h not one to one", base[31:6]);
      end
    end

    if (failures == 0) begin
      $display("PASS tb_ebu_hash");
    end else begin
      $fatal(1, "FAIL tb_ebu_hash %0d errors", failures);
    end
    $finish;
  end

endmodule
