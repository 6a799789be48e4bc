module tb_reset;
  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          hrst_n = 1'b1;
  logic [19:0]   scan_out;
  logic          idx_tvalid = 1'b0;
  logic          idx_tready;
  logic [63:0]   idx_tdata = '0;
  logic          idx_tlast = 1'b0;
  logic [31:0]   cfg_hrdata;
  logic          cfg_hreadyout;
  logic          cfg_hresp;
  logic          cfg_irq;
  logic          mem_arvalid;
  logic [39:0]   mem_araddr;
  logic [5:0]    mem_arid;
  logic [7:0]    mem_arlen;
  logic          mem_rready;
  logic          mem_rvalid = 1'b0;
  logic [5:0]    mem_rid = '0;
  logic          pool_tvalid;
  logic [511:0]  pool_tdata;
  logic [4:0]    pool_tid;
  logic          pool_tlast;
  int            errors = 0;
  int            beats = 0;
  int            pooled = 0;

  always #5 clk = ~clk;
  always #11 hclk = ~hclk;

  ebu_top dut (
    .clk(clk), .hclk(hclk), .rst_n(rst_n), .hrst_n(hrst_n),
    .scan_en(1'b0), .scan_in(20'd0), .scan_out(scan_out),
    .idx_tvalid(idx_tvalid), .idx_tready(idx_tready), .idx_tdata(idx_tdata), .idx_tlast(idx_tlast),
    .cfg_hsel(1'b0), .cfg_haddr(12'd0), .cfg_htrans(2'd0), .cfg_hwrite(1'b0), .cfg_hsize(3'd2),
    .cfg_hwdata(32'd0), .cfg_hready(1'b1), .cfg_hrdata(cfg_hrdata), .cfg_hreadyout(cfg_hreadyout),
    .cfg_hresp(cfg_hresp), .cfg_irq(cfg_irq),
    .mem_arvalid(mem_arvalid), .mem_arready(1'b1), .mem_araddr(mem_araddr), .mem_arid(mem_arid),
    .mem_arlen(mem_arlen), .mem_rvalid(mem_rvalid), .mem_rready(mem_rready), .mem_rdata({16{16'h3F80}}),
    .mem_rid(mem_rid), .mem_rlast(1'b0),
    .pool_tvalid(pool_tvalid), .pool_tready(1'b1), .pool_tdata(pool_tdata), .pool_tid(pool_tid),
    .pool_tlast(pool_tlast)
  );

  // reads answered in order, as many beats as asked for
  logic [5:0] fifo_id [16];
  int         fifo_beats [16];
  int         fifo_head = 0;
  int         fifo_tail = 0;

  always @(posedge clk) begin
    if (mem_arvalid === 1'b1) begin
      fifo_id[fifo_tail % 16] = mem_arid;
      fifo_beats[fifo_tail % 16] = int'(mem_arlen) + 1;
      fifo_tail = fifo_tail + 1;
    end
    if (mem_rvalid === 1'b1 && mem_rready === 1'b1) begin
      fifo_beats[fifo_head % 16] = fifo_beats[fifo_head % 16] - 1;
      if (fifo_beats[fifo_head % 16] == 0) fifo_head = fifo_head + 1;
    end
    mem_rvalid <= fifo_head != fifo_tail;
    mem_rid <= fifo_id[fifo_head % 16];
    if (pool_tvalid === 1'b1) pooled++;
  end

  task automatic check(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      $display("ERROR at %0t: %s is unknown", $time, name);
    end
  endtask

  always @(negedge clk) begin
    if (dut.core_rst_n === 1'b1) begin
      check("idx_tready", idx_tready);
      check("mem_arvalid", mem_arvalid);
      check("mem_rready", mem_rready);
      check("pool_tvalid", pool_tvalid);
      check("cmd_valid", dut.cmd_valid);
      check("cmd_drain", dut.cmd_drain);
      check("cmd_fill_valid", dut.cmd_fill_valid);
      check("take", dut.take);
      check("head_take", dut.head_take);
      check("quiet", dut.quiet);
      check("sweeping", dut.sweeping);
      check("status_idle", dut.status_idle);
      check("replay_valid", dut.replay_valid);
      check("error_valid", dut.error_valid);
      check("read_valid", dut.read_valid);
      check("send_start", dut.send_start);
      check("fill_free_next", dut.fill_free_next);
      check("act_reserve", dut.act_reserve);
      check("act_release", dut.act_release);
      check("act_retire", dut.act_retire);
      check("lock_done", dut.lock_done);
      check("done_valid", dut.done_valid);
      check("credit_return", dut.credit_return);
      for (int p = 0; p < 4; p++) check("sts_valid", dut.sts_valid[p]);
      if (mem_arvalid === 1'b1) begin
        for (int b = 0; b < 6; b++) check("mem_arid", mem_arid[b]);
        for (int b = 0; b < 8; b++) check("mem_arlen", mem_arlen[b]);
      end
      if (dut.cmd_valid === 1'b1) begin
        for (int b = 0; b < 4; b++) check("cmd_mask", dut.cmd_mask[b]);
        for (int b = 0; b < 2; b++) check("cmd_op", dut.cmd_op[b]);
      end
    end
  end

  task automatic send(input logic [31:0] id, input logic last);
    @(posedge clk);
    #1;
    idx_tvalid = 1'b1;
    idx_tdata = {11'd0, 5'd3, 16'h3F80, id};
    idx_tlast = last;
    @(posedge clk);
    while (!idx_tready) @(posedge clk);
    #1;
    idx_tvalid = 1'b0;
  endtask

  initial begin
    #1 rst_n = 1'b0;
    hrst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (100) @(posedge clk);
    send(32'h40, 1'b0);
    send(32'h41, 1'b0);
    send(32'h40, 1'b1);
    repeat (400) @(posedge clk);
    if (pooled != 4) begin
      errors++;
      $display("ERROR: %0d pooled beats, not 4", pooled);
    end
    if (errors == 0) $display("PASS reset four-state");
    else $display("FAIL reset four-state, %0d unknown values", errors);
    $finish;
  end
endmodule
