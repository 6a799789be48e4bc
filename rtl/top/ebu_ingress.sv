module ebu_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        idx_tvalid,
  output logic        idx_tready,
  input  logic [63:0] idx_tdata,
  input  logic        idx_tlast,
  output logic        head_valid,
  output logic [31:0] head_id,
  output logic [15:0] head_weight,
  output logic [4:0]  head_bag,
  output logic        head_last,
  input  logic        head_take,
  output logic        format_error,
  output logic [8:0]  count
);

  // a sample is {last, bag, weight, id}
  localparam int WIDTH = 54;

  logic             handshake;
  logic [WIDTH-1:0] sample;

  assign handshake = idx_tvalid & idx_tready;
  assign sample = {idx_tlast, idx_tdata[52:0]};

  // state of the three stores, oldest first: prefetch, sram, stage
  logic [2:0]       fetch_valid;
  logic [WIDTH-1:0] fetch [3];
  logic [1:0]       stage_valid;
  logic [WIDTH-1:0] stage [2];
  logic [8:0]       stored;
  logic [8:0]       queued;
  logic [7:0]       read_pointer;
  logic [7:0]       write_pointer;
  logic             reading;

  // port arbitration
  logic sram_read;
  logic sram_write;
  logic move;
  logic stage_wait;
  logic bypass;
  logic stage_push;
  logic stage_pop;
  logic take;

  // a read is issued only when its data is sure to find a free prefetch
  // entry, counting the read still in flight, so no read needs head_take
  assign sram_read = (stored != 9'd0) & ~fetch_valid[2] & ~(fetch_valid[1] & reading);
  assign move = stage_valid[0] & (stored == 9'd0) & ~reading & ~fetch_valid[2];

  // behind the last read of an emptying sram a staged sample waits one cycle
  // and moves, because a write and read back would leave the head empty
  assign stage_wait = (stored == 9'd0) & reading & ~fetch_valid[2];
  assign sram_write = stage_valid[0] & ~sram_read & ~move & ~stage_wait;
  assign stage_pop = move | sram_write;
  assign bypass = handshake & ~stage_valid[0] & (stored == 9'd0) & ~reading & ~fetch_valid[2];
  assign stage_push = handshake & ~bypass;
  assign take = head_take & fetch_valid[0];

  // queue memory
  logic [33:0]      low_read_data;
  logic [33:0]      high_read_data;
  logic [WIDTH-1:0] read_sample;
  logic [67:0]      write_word;
  logic [7:0]       address;

  assign address = sram_read ? read_pointer : write_pointer;
  assign write_word = {{(68 - WIDTH){1'b0}}, stage[0]};
  assign read_sample = {high_read_data[WIDTH-35:0], low_read_data};

  ebu_sram_256x34 u_low (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (sram_read | sram_write),
    .write     (sram_write),
    .address   (address),
    .write_data(write_word[33:0]),
    .read_data (low_read_data)
  );

  ebu_sram_256x34 u_high (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (sram_read | sram_write),
    .write     (sram_write),
    .address   (address),
    .write_data(write_word[67:34]),
    .read_data (high_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
      stored <= 9'd0;
      reading <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 8'(sram_read);
      write_pointer <= write_pointer + 8'(sram_write);
      stored <= stored + 9'(sram_write) - 9'(sram_read);
      reading <= sram_read;
    end
  end

  // prefetch entries, fetch[0] is the head
  logic             append;
  logic [WIDTH-1:0] append_sample;
  logic [2:0]       kept_valid;
  logic [WIDTH-1:0] kept [3];
  logic [2:0]       fill;

  assign append = reading | move | bypass;

  always_comb begin
    if (reading) begin
      append_sample = read_sample;
    end else if (move) begin
      append_sample = stage[0];
    end else begin
      append_sample = sample;
    end
  end

  always_comb begin
    if (take) begin
      kept_valid = {1'b0, fetch_valid[2:1]};
      kept[0] = fetch[1];
      kept[1] = fetch[2];
      kept[2] = fetch[2];
    end else begin
      kept_valid = fetch_valid;
      kept[0] = fetch[0];
      kept[1] = fetch[1];
      kept[2] = fetch[2];
    end
    fill[0] = append & ~kept_valid[0];
    fill[1] = append & kept_valid[0] & ~kept_valid[1];
    fill[2] = append & kept_valid[1] & ~kept_valid[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 3'b000;
    end else begin
      fetch_valid <= kept_valid | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (fill[entry]) begin
        fetch[entry] <= append_sample;
      end else if (take) begin
        fetch[entry] <= kept[entry];
      end
    end
  end

  assign head_valid = fetch_valid[0];
  assign {head_last, head_bag, head_weight, head_id} = fetch[0];

  // write stage
  logic [1:0]       stage_kept_valid;
  logic [WIDTH-1:0] stage_kept;
  logic [1:0]       stage_fill;

  always_comb begin
    if (stage_pop) begin
      stage_kept_valid = {1'b0, stage_valid[1]};
      stage_kept = stage[1];
    end else begin
      stage_kept_valid = stage_valid;
      stage_kept = stage[0];
    end
    stage_fill[0] = stage_push & ~stage_kept_valid[0];
    stage_fill[1] = stage_push & stage_kept_valid[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= stage_kept_valid | stage_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_fill[0]) begin
      stage[0] <= sample;
    end else if (stage_pop) begin
      stage[0] <= stage_kept;
    end
    if (stage_fill[1]) begin
      stage[1] <= sample;
    end
  end

  // room: at most one sample in the stage, and a free sram word for every staged sample
  logic [8:0] queued_next;

  assign queued_next = queued + 9'(stage_push) - 9'(sram_read) - 9'(move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 9'd0;
      idx_tready <= 1'b0;
    end else begin
      queued <= queued_next;
      idx_tready <= accept & ~(stage_kept_valid[1] | stage_fill[1]) & ~queued_next[8];
    end
  end

  // occupancy and format check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 9'd0;
      format_error <= 1'b0;
    end else begin
      count <= count + 9'(handshake) - 9'(take);
      format_error <= handshake & (|idx_tdata[63:53]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!head_take || fetch_valid[0]);
      assert (!(stage_push && stage_kept_valid[1]));
      assert (!(append && kept_valid[2]));
    end
  end

endmodule
