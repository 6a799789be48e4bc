module ebu_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         north_valid,
  output logic         north_ready,
  input  logic [255:0] north_data,
  input  logic [4:0]   north_bag,
  input  logic         north_last,
  input  logic         south_valid,
  output logic         south_ready,
  input  logic [255:0] south_data,
  input  logic [4:0]   south_bag,
  input  logic         south_last,
  output logic         pool_tvalid,
  input  logic         pool_tready,
  output logic [511:0] pool_tdata,
  output logic [4:0]   pool_tid,
  output logic         pool_tlast,
  output logic         credit_return
);

  // chain inputs
  logic         north_held;
  logic [261:0] north_word;
  logic         south_held;
  logic [261:0] south_word;
  logic         join_beat;

  ebu_skid #(
    .WIDTH(262)
  ) u_north (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (north_valid),
    .in_ready (north_ready),
    .in_data  ({north_last, north_bag, north_data}),
    .out_valid(north_held),
    .out_ready(join_beat),
    .out_data (north_word)
  );

  ebu_skid #(
    .WIDTH(262)
  ) u_south (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (south_valid),
    .in_ready (south_ready),
    .in_data  ({south_last, south_bag, south_data}),
    .out_valid(south_held),
    .out_ready(join_beat),
    .out_data (south_word)
  );

  // join both halves into the output register
  assign join_beat = north_held & south_held & (~pool_tvalid | pool_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_tvalid <= 1'b0;
      pool_tid <= 5'd0;
      pool_tlast <= 1'b0;
    end else if (join_beat) begin
      pool_tvalid <= 1'b1;
      pool_tid <= north_word[260:256];
      pool_tlast <= north_word[261];
    end else if (pool_tready) begin
      pool_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (join_beat) begin
      pool_tdata <= {south_word[255:0], north_word[255:0]};
    end
  end

  // registered, so the credit comes back one cycle after the last beat is
  // accepted and pool_tready stays off the path into the dispatcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pool_tvalid & pool_tready & pool_tlast;
    end
  end

  // both chains carry the same beats in the same order
  always_ff @(posedge clk) begin
    if (rst_n && join_beat) begin
      assert (north_word[260:256] == south_word[260:256]);
      assert (north_word[261] == south_word[261]);
    end
  end

endmodule
