module ebu_part_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   part_id,
  input  logic         cmd_fill_valid,
  input  logic [3:0]   cmd_fill_mask,
  input  logic [1:0]   cmd_fill_beat,
  input  logic [7:0]   cmd_fill_row,
  input  logic         cmd_fill_bypass,
  input  logic [3:0]   cmd_fill_inject,
  input  logic [255:0] cmd_fill_data,
  input  logic         read,
  input  logic [7:0]   read_row,
  output logic [255:0] stored_values,
  output logic [255:0] bypass_values,
  output logic         parity_error
);

  // fill input register
  logic         fill_here;
  logic         fill_clk;
  logic         fill_write;
  logic         fill_buffer;
  logic         fill_high;
  logic [7:0]   fill_row;
  logic         fill_inject;
  logic [127:0] fill_data;

  assign fill_here = cmd_fill_valid & cmd_fill_mask[part_id] & (cmd_fill_beat[1] == part_id[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
      fill_buffer <= 1'b0;
    end else begin
      fill_write <= fill_here & ~cmd_fill_bypass;
      fill_buffer <= fill_here & cmd_fill_bypass;
    end
  end

  ebu_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_here),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_high <= cmd_fill_beat[0];
    fill_row <= cmd_fill_row;
    fill_inject <= cmd_fill_inject[part_id];
    fill_data <= part_id[1] ? cmd_fill_data[255:128] : cmd_fill_data[127:0];
  end

  // SRAM words with even parity per value
  logic [3:0][33:0] write_word;

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic [15:0] low;
    logic [15:0] high;

    assign low = fill_data[32*i +: 16];
    assign high = fill_data[32*i+16 +: 16];
    assign write_word[i] = {^high, high, (^low) ^ (fill_inject & (i == 0)), low};
  end

  // data SRAMs, 0 to 3 for values 0 to 7 and 4 to 7 for values 8 to 15
  logic [7:0]  address;
  logic [7:0][33:0] read_word;
  logic [7:0]  word_error;

  assign address = fill_write ? fill_row : read_row;

  for (genvar j = 0; j < 8; j++) begin : g_sram
    localparam bit HIGH = j >= 4;

    ebu_sram_256x34 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (read | (fill_write & (fill_high == HIGH))),
      .write     (fill_write),
      .address   (address),
      .write_data(write_word[j%4]),
      .read_data (read_word[j])
    );

    assign word_error[j] = (^read_word[j][16:0]) | (^read_word[j][33:17]);
  end

  assign parity_error = |word_error;

  // bypass row buffer
  logic [127:0] bypass_half [2];

  for (genvar h = 0; h < 2; h++) begin : g_bypass
    logic half_clk;

    ebu_clock_gate u_gate (
      .clk      (clk),
      .enable   (fill_buffer & (fill_high == h[0])),
      .scan_en  (scan_en),
      .gated_clk(half_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge half_clk) begin
      stored <= fill_data;
    end

    assign bypass_half[h] = stored;
  end

  // slice values
  for (genvar v = 0; v < 16; v++) begin : g_value
    assign stored_values[16*v +: 16] = v[0] ? read_word[v/2][32:17] : read_word[v/2][15:0];
    assign bypass_values[16*v +: 16] = bypass_half[v/8][16*(v%8) +: 16];
  end

  // the top keeps fills away from the cycle of this partition's row read
  always @(posedge clk) begin
    if (rst_n) begin
      no_fill_on_read: assert (!(read && fill_write));
    end
  end

endmodule
