module tb_ebu_out;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         north_valid = 1'b0;
  logic         north_ready;
  logic [255:0] north_data = '0;
  logic [4:0]   north_bag = '0;
  logic         north_last = 1'b0;
  logic         south_valid = 1'b0;
  logic         south_ready;
  logic [255:0] south_data = '0;
  logic [4:0]   south_bag = '0;
  logic         south_last = 1'b0;
  logic         pool_tvalid;
  logic         pool_tready = 1'b0;
  logic [511:0] pool_tdata;
  logic [4:0]   pool_tid;
  logic         pool_tlast;
  logic         credit_return;

  ebu_out dut (.*);

  always #0.625 clk = ~clk;

  int unsigned state = 32'h9E37_79B9;
  int failures = 0;
  int north_percent = 70;
  int south_percent = 70;
  int ready_percent = 70;
  bit corrupt = 1'b0;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [255:0] half(int beat, bit upper);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = {beat[23:0], 4'(word), 3'd0, upper};
    end
    return value;
  endfunction

  // beat k of the stream belongs to vector k / 4
  function automatic logic [4:0] bag_of(int beat);
    return 5'((beat / 4) * 7 + 3);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures < 10) begin
      $display("FAIL %0t %s", $time, message);
    end
  endfunction

  // chain sources
  int north_sent = 0;
  int south_sent = 0;
  int total = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
      north_sent = 0;
      south_sent = 0;
    end else begin
      if (north_valid && north_ready) begin
        north_sent++;
      end
      if (south_valid && south_ready) begin
        south_sent++;
      end
      if ((!north_valid || north_ready) && north_sent < total && next_random() % 100 < north_percent) begin
        north_valid <= 1'b1;
        north_data <= half(north_sent, 1'b0);
        north_bag <= bag_of(north_sent);
        north_last <= north_sent % 4 == 3;
      end else if (north_valid && north_ready) begin
        north_valid <= 1'b0;
      end
      if ((!south_valid || south_ready) && south_sent < total && next_random() % 100 < south_percent) begin
        south_valid <= 1'b1;
        south_data <= half(south_sent, 1'b1);
        south_bag <= corrupt && south_sent == 9 ? bag_of(south_sent) ^ 5'd1 : bag_of(south_sent);
        south_last <= south_sent % 4 == 3;
      end else if (south_valid && south_ready) begin
        south_valid <= 1'b0;
      end
    end
  end

  // sink and checks
  int received = 0;
  int credits = 0;
  int lasts = 0;
  bit reset_seen = 1'b0;
  bit credit_due = 1'b0;
  logic         held_valid = 1'b0;
  logic [511:0] held_data;
  logic [4:0]   held_tid;
  logic         held_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen && (pool_tvalid !== 1'b0 || credit_return !== 1'b0 || north_ready !== 1'b0 || south_ready !== 1'b0)) begin
        fail("pool_tvalid high in reset");
      end
      reset_seen <= 1'b1;
      received = 0;
      credits = 0;
      lasts = 0;
      held_valid <= 1'b0;
      credit_due <= 1'b0;
    end else begin
      reset_seen <= 1'b0;
      if (((^{pool_tvalid, pool_tid, pool_tlast, north_ready, south_ready, credit_return}) === 1'bx)) begin
        fail("control output unknown");
      end
      if (credit_return !== credit_due) begin
        fail("credit_return not one cycle after an accepted last beat");
      end
      if (credit_return) begin
        credits++;
      end
      credit_due <= pool_tvalid && pool_tready && pool_tlast;

      // a beat offered and not taken stays unchanged
      if (held_valid && (!pool_tvalid || pool_tdata !== held_data || pool_tid !== held_tid || pool_tlast !== held_last)) begin
        fail("pooled beat changed before it was accepted");
      end
      held_valid <= pool_tvalid && !pool_tready;
      held_data <= pool_tdata;
      held_tid <= pool_tid;
      held_last <= pool_tlast;

      if (pool_tvalid && pool_tready) begin
        if (pool_tdata !== {half(received, 1'b1), half(received, 1'b0)}) begin
          fail($sformatf("beat %0d data", received));
        end
        if (pool_tid !== bag_of(received) || pool_tlast !== (received % 4 == 3)) begin
          fail($sformatf("beat %0d tid %0d last %0d", received, pool_tid, pool_tlast));
        end
        if (pool_tlast) begin
          lasts++;
        end
        received++;
      end
      pool_tready <= next_random() % 100 < ready_percent;
    end
  end

  task automatic run(int beats, int north_rate, int south_rate, int ready_rate);
    int start;
    int waited;
    north_percent = north_rate;
    south_percent = south_rate;
    ready_percent = ready_rate;
    start = received;
    total += beats;
    waited = 0;
    while (received < total && waited < 50 * beats + 100) begin
      @(posedge clk);
      waited++;
    end
    if (received != total) begin
      fail($sformatf("only %0d of %0d beats left", received - start, beats));
    end
  endtask

  initial begin
    int seed;
    int cycles;
    if ($value$plusargs("seed=%d", seed)) begin
      state = 32'(seed) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    end
    corrupt = $test$plusargs("corrupt");

    repeat (4) @(posedge clk);
    if (north_ready || south_ready) begin
      fail("chain ready high in reset");
    end
    rst_n <= 1'b1;

    // full rate with no back-pressure: one beat a cycle
    run(8, 100, 100, 100);
    total += 400;
    cycles = 0;
    while (received < total && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles > 400 + 4) begin
      fail($sformatf("400 beats took %0d cycles at full rate", cycles));
    end
    $display("full rate: 400 beats in %0d cycles", cycles);

    // skewed chains and back-pressure
    run(400, 30, 90, 80);
    run(400, 90, 30, 50);
    run(400, 60, 60, 20);
    run(400, 100, 100, 5);

    // reset in mid-stream drops both ends
    total = received + 40;
    repeat (10) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    total = 0;
    rst_n <= 1'b1;
    run(200, 70, 70, 70);

    repeat (5) @(posedge clk);
    if (credits != lasts) begin
      fail($sformatf("%0d credits for %0d vectors", credits, lasts));
    end
    if (failures == 0) begin
      $display("PASS tb_ebu_out");
    end else begin
      $fatal(1, "FAIL tb_ebu_out %0d errors", failures);
    end
    $finish;
  end

endmodule
