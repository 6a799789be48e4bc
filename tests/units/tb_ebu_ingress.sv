module tb_ebu_ingress;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        accept = 1'b0;
  logic        idx_tvalid = 1'b0;
  logic        idx_tready;
  logic [63:0] idx_tdata = '0;
  logic        idx_tlast = 1'b0;
  logic        head_valid;
  logic [31:0] head_id;
  logic [15:0] head_weight;
  logic [4:0]  head_bag;
  logic        head_last;
  logic        head_take;
  logic        take_wish = 1'b0;
  logic        format_error;
  logic [8:0]  count;

  ebu_ingress dut (.*);

  always #0.625 clk = ~clk;

  localparam int CAPACITY = 259;

  int unsigned state = 32'h2545_F491;
  int failures = 0;
  int valid_percent = 100;
  int take_percent = 100;
  int reserved_percent = 5;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures < 10) begin
      $display("FAIL %0t %s", $time, message);
    end
  endfunction

  // reference queue of {last, bag, weight, id}
  logic [53:0] model[$];
  int          accepted = 0;
  int          taken = 0;
  int          empty_head_cycles = 0;
  int          stalls = 0;
  logic        format_due = 1'b0;
  logic        accept_seen = 1'b0;
  logic        reset_seen = 1'b0;
  logic        bypass_due = 1'b0;
  logic [53:0] bypass_sample;
  logic [31:0] serial = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_seen && (idx_tready !== 1'b0 || head_valid !== 1'b0 || count !== 9'd0 || format_error !== 1'b0)) begin
        fail("outputs not cleared in reset");
      end
      reset_seen <= 1'b1;
      model.delete();
      format_due <= 1'b0;
      bypass_due <= 1'b0;
      accept_seen <= 1'b0;
      empty_head_cycles = 0;
      idx_tvalid <= 1'b0;
      take_wish <= 1'b0;
    end else begin
      reset_seen <= 1'b0;

      // checks on the state before this edge
      if (((^{idx_tready, head_valid, count, format_error}) === 1'bx)) begin
        fail("control output unknown");
      end
      if (idx_tready && !accept_seen) begin
        fail("idx_tready high one cycle after accept was low");
      end
      if (count != 9'(model.size())) begin
        fail($sformatf("count %0d, %0d held", count, model.size()));
      end
      if (head_valid && (model.size() == 0 || {head_last, head_bag, head_weight, head_id} !== model[0])) begin
        fail($sformatf("head %h, expected %h", {head_last, head_bag, head_weight, head_id}, model.size() != 0 ? model[0] : 54'h0));
      end
      if (format_error !== format_due) begin
        fail("format_error not one cycle after the sample");
      end
      if (model.size() != 0 && !head_valid && take_wish) begin
        stalls++;
      end
      if (model.size() != 0 && !head_valid) begin
        empty_head_cycles++;
        if (empty_head_cycles > 3) begin
          fail("head empty for more than three cycles with samples held");
        end
      end else begin
        empty_head_cycles = 0;
      end

      // the bypass gives the head in the cycle after the handshake
      if (bypass_due && !(head_valid && {head_last, head_bag, head_weight, head_id} === bypass_sample)) begin
        fail("bypass did not give the head in the next cycle");
      end
      bypass_due <= idx_tvalid && idx_tready && (model.size() == 0 || (model.size() == 1 && head_take));
      bypass_sample <= {idx_tlast, idx_tdata[52:0]};

      // this edge
      format_due <= idx_tvalid && idx_tready && idx_tdata[63:53] != 0;
      if (head_valid && head_take) begin
        void'(model.pop_front());
        taken++;
      end
      if (idx_tvalid && idx_tready) begin
        model.push_back({idx_tlast, idx_tdata[52:0]});
        accepted++;
      end
      accept_seen <= accept;

      // drive the next cycle
      if (!idx_tvalid || idx_tready) begin
        if (next_random() % 100 < valid_percent) begin
          logic [63:0] data;
          data = {next_random(), next_random()};
          data[31:0] = serial;
          data[63:53] = '0;
          if (next_random() % 100 < reserved_percent) begin
            data[53 + next_random() % 11] = 1'b1;
          end
          serial++;
          idx_tvalid <= 1'b1;
          idx_tdata <= data;
          idx_tlast <= next_random() % 4 == 0;
        end else begin
          idx_tvalid <= 1'b0;
        end
      end
      take_wish <= next_random() % 100 < take_percent;
    end
  end

  // head_take is only raised with a valid head
  assign head_take = take_wish & head_valid;

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic phase(int cycles, int valid_rate, int take_rate, int accept_rate);
    int first_accepted;
    int first_taken;
    first_accepted = accepted;
    first_taken = taken;
    valid_percent = valid_rate;
    take_percent = take_rate;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      accept <= next_random() % 100 < accept_rate;
      @(posedge clk);
    end
    accept <= 1'b1;
    $display("phase valid %0d%% take %0d%% accept %0d%%: %0d in, %0d out in %0d cycles", valid_rate, take_rate,
             accept_rate, accepted - first_accepted, taken - first_taken, cycles);
  endtask

  initial begin
    int seed;
    int start;
    int cycles;
    if ($value$plusargs("seed=%d", seed)) begin
      state = 32'(seed) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    end

    scan_en = 1'b0;
    settle(4);
    rst_n <= 1'b1;
    accept <= 1'b1;

    // stream through the bypass at one sample a cycle
    valid_percent = 100;
    take_percent = 100;
    settle(2);
    start = accepted;
    settle(200);
    $display("bypass: %0d samples in 200 cycles", accepted - start);
    if (accepted - start < 200) begin
      fail("bypass stream below one sample a cycle");
    end

    // fill without takes: capacity, at one sample a cycle until full
    valid_percent = 0;
    settle(10);
    take_percent = 0;
    settle(2);
    valid_percent = 100;
    start = accepted;
    cycles = 0;
    while (accepted - start < CAPACITY && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    settle(20);
    $display("fill: %0d samples in %0d cycles, count %0d", accepted - start, cycles, count);
    if (count != 9'(CAPACITY) || accepted - start != CAPACITY || idx_tready) begin
      fail($sformatf("capacity %0d, expected %0d", count, CAPACITY));
    end
    if (cycles > CAPACITY + 2) begin
      fail("fill below one sample a cycle");
    end

    // drain at one sample a cycle, the sample still offered when the queue
    // filled included
    valid_percent = 0;
    take_percent = 100;
    start = stalls;
    settle(CAPACITY + 10);
    $display("drain: %0d cycles without a head", stalls - start);
    if (stalls != start || count != 0) begin
      fail("drain below one sample a cycle");
    end

    // random traffic
    phase(3000, 50, 50, 100);
    phase(3000, 90, 20, 100);
    phase(3000, 30, 90, 100);
    phase(3000, 100, 70, 100);
    phase(3000, 80, 50, 70);
    phase(3000, 100, 100, 100);
    phase(4000, 100, 5, 100);
    phase(4000, 10, 100, 50);

    // reset in mid-traffic
    valid_percent = 80;
    take_percent = 30;
    settle(100);
    rst_n <= 1'b0;
    settle(8);
    rst_n <= 1'b1;
    phase(3000, 60, 60, 100);

    // stop the stream and drain
    accept <= 1'b0;
    valid_percent = 100;
    take_percent = 100;
    settle(300);
    if (count != 0 || head_valid) begin
      fail("queue not drained with accept low");
    end

    $display("accepted %0d, taken %0d", accepted, taken);
    if (failures == 0) begin
      $display("PASS tb_ebu_ingress");
    end else begin
      $fatal(1, "FAIL tb_ebu_ingress %0d errors", failures);
    end
    $finish;
  end

endmodule
