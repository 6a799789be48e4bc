module ebu_partition
  import ebu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          part_id,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,
  input  logic                cmd_valid,
  input  logic [1:0]          cmd_op,
  input  logic [PARTS-1:0]    cmd_mask,
  input  logic [ROW_W-1:0]    cmd_row,
  input  logic [BAG_W-1:0]    cmd_bag,
  input  logic [WEIGHT_W-1:0] cmd_weight,
  input  logic [TOKEN_W-1:0]  cmd_token,
  input  logic                cmd_drain,
  input  logic [BAG_W-1:0]    cmd_drain_bag,
  input  logic                cmd_fill_valid,
  input  logic [PARTS-1:0]    cmd_fill_mask,
  input  logic [1:0]          cmd_fill_beat,
  input  logic [ROW_W-1:0]    cmd_fill_row,
  input  logic                cmd_fill_bypass,
  input  logic [PARTS-1:0]    cmd_fill_inject,
  input  logic [255:0]        cmd_fill_data,
  output logic                sts_valid,
  output logic                sts_error,
  output logic [TOKEN_W-1:0]  sts_token,
  input  logic                chain_in_valid,
  output logic                chain_in_ready,
  input  logic [255:0]        chain_in_data,
  input  logic [BAG_W-1:0]    chain_in_bag,
  input  logic                chain_in_last,
  output logic                chain_out_valid,
  input  logic                chain_out_ready,
  output logic [255:0]        chain_out_data,
  output logic [BAG_W-1:0]    chain_out_bag,
  output logic                chain_out_last
);

  localparam int STEP_W = $clog2(SLOT_CYCLES);

  // Lane k handles value 8 * file + 4 * half + word in each step. With four
  // lanes the half is fixed by the lane, with two it alternates by step, so
  // the word layout in the register files is the same for both.
  function automatic int file_of(int lane);
    return (LANES == 4) ? lane / 2 : lane;
  endfunction

  function automatic int half_of(int lane, int step);
    return (LANES == 4) ? lane % 2 : step % 2;
  endfunction

  function automatic int word_of(int step);
    return (LANES == 4) ? step : step / 2;
  endfunction

  function automatic int value_of(int lane, int step);
    return 8 * file_of(lane) + 4 * half_of(lane, step) + word_of(step);
  endfunction

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // input register
  logic                command_valid;
  logic                command_bypass;
  logic [ROW_W-1:0]    command_row;
  logic [BAG_W-1:0]    command_bag;
  logic [WEIGHT_W-1:0] command_weight;
  logic [TOKEN_W-1:0]  command_token;
  logic                command_drain;
  logic [BAG_W-1:0]    command_drain_bag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_drain <= 1'b0;
    end else begin
      command_valid <= cmd_valid & cmd_mask[part_id];
      command_drain <= cmd_drain;
    end
  end

  always_ff @(posedge clk) begin
    command_bypass <= cmd_op == OP_BYPASS;
    command_row <= cmd_row;
    command_bag <= cmd_bag;
    command_weight <= cmd_weight;
    command_token <= cmd_token;
    command_drain_bag <= cmd_drain_bag;
  end

  // data SRAMs, read in the cycle after the input register
  logic [255:0] stored_values;
  logic [255:0] bypass_values;
  logic         parity_error;

  ebu_part_slice u_slice (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .part_id        (part_id),
    .cmd_fill_valid (cmd_fill_valid),
    .cmd_fill_mask  (cmd_fill_mask),
    .cmd_fill_beat  (cmd_fill_beat),
    .cmd_fill_row   (cmd_fill_row),
    .cmd_fill_bypass(cmd_fill_bypass),
    .cmd_fill_inject(cmd_fill_inject),
    .cmd_fill_data  (cmd_fill_data),
    .read           (command_valid & ~command_bypass),
    .read_row       (command_row),
    .stored_values  (stored_values),
    .bypass_values  (bypass_values),
    .parity_error   (parity_error)
  );

  // slot sequencer, one step a cycle from the SRAM data onward
  logic                slot_start;
  logic                slot_active;
  logic [STEP_W-1:0]   slot_step;
  logic                slot_first;
  logic                slot_apply;
  logic                slot_bypass;
  logic                slot_stored;
  logic [BAG_W-1:0]    slot_bag;
  logic [WEIGHT_W-1:0] slot_weight;
  logic [TOKEN_W-1:0]  slot_token;
  logic                slot_drain;
  logic [BAG_W-1:0]    slot_drain_bag;

  assign slot_start = command_valid | command_drain;
  assign slot_first = slot_active & (slot_step == '0);

  // slot_stored is high only in the first step of a row read from the SRAMs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_stored <= 1'b0;
    end else begin
      slot_stored <= command_valid & ~command_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_step <= '0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      slot_step <= '0;
    end else if (slot_active) begin
      slot_active <= slot_step != STEP_W'(SLOT_CYCLES - 1);
      slot_step <= slot_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_apply <= command_valid;
      slot_bypass <= command_bypass;
      slot_bag <= command_bag;
      slot_weight <= command_weight;
      slot_token <= command_token;
      slot_drain <= command_drain;
      slot_drain_bag <= command_drain_bag;
    end
  end

  // open bits, read in the first step and written one cycle later
  logic [BAGS-1:0] open_slots;
  logic            slot_error;
  logic            slot_open;
  logic            drain_open;
  logic            align_first;

  always_ff @(posedge clk) begin
    if (slot_first) begin
      slot_error <= ~slot_bypass & parity_error;
      slot_open <= open_slots[slot_bag];
      drain_open <= open_slots[slot_drain_bag];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_slots <= '0;
    end else if (align_first) begin
      for (int bag = 0; bag < BAGS; bag++) begin
        if (slot_apply && !slot_error && slot_bag == bag[BAG_W-1:0]) begin
          open_slots[bag] <= 1'b1;
        end else if (slot_drain && slot_drain_bag == bag[BAG_W-1:0]) begin
          open_slots[bag] <= 1'b0;
        end
      end
    end
  end

  // parity report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      sts_valid <= slot_first & slot_apply;
      sts_error <= slot_first & slot_apply & ~slot_bypass & parity_error;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first) begin
      sts_token <= slot_token;
    end
  end

  // values for the later steps, held from the SRAM read or the bypass buffer
  logic [255:0] values;
  logic [15:0]  held [LANES][SLOT_CYCLES-1];
  logic         held_clk;

  assign values = slot_bypass ? bypass_values : stored_values;

  ebu_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (slot_first & slot_apply),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 1; step < SLOT_CYCLES; step++) begin
        held[lane][step-1] <= values[16*value_of(lane, step) +: 16];
      end
    end
  end

  // accumulator read, with the words of a drain in the first four steps
  logic [1:0]       step_word;
  logic             drain_step;
  logic             read;
  logic [6:0]       read_address;
  logic [63:0]      file_data [2];

  assign step_word = 2'(slot_step >> (STEP_W - 2));
  assign drain_step = (SLOT_CYCLES == 4) || !slot_step[STEP_W-1];
  assign read = slot_active & (slot_drain ? drain_step : slot_apply);
  assign read_address = slot_drain ? {slot_drain_bag, slot_step[1:0]} : {slot_bag, step_word};

  // lane pipeline control: align (register file data), add, write
  logic       align_valid;
  logic       align_drain;
  logic [1:0] align_word;
  logic [6:0] align_address;
  logic       add_valid;
  logic [6:0] add_address;
  logic       write_valid;
  logic [6:0] write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_drain <= 1'b0;
      align_first <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      align_valid <= slot_active & slot_apply;
      align_drain <= slot_active & slot_drain & drain_step;
      align_first <= slot_first;
      add_valid <= align_valid & ~slot_error;
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_word <= slot_step[1:0];
    align_address <= {slot_bag, step_word};
    add_address <= align_address;
    write_address <= add_address;
  end

  // with two lanes the half of the word follows the step
  if (LANES == 2) begin : g_alternate
    logic align_half;
    logic add_half;
    logic write_half;

    always_ff @(posedge clk) begin
      align_half <= slot_step[0];
      add_half <= align_half;
      write_half <= add_half;
    end
  end

  // lanes
  logic [31:0] lane_sum [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [15:0] early;
    logic [15:0] value;
    logic [31:0] accumulator;

    // The SRAM data reaches the multiplier through one and-or level, since
    // everything else in the choice comes from registers.
    always_comb begin
      early = slot_bypass ? bypass_values[16*value_of(k, 0) +: 16] : 16'd0;
      for (int step = 1; step < SLOT_CYCLES; step++) begin
        if (slot_step == STEP_W'(step)) begin
          early = held[k][step-1];
        end
      end
    end

    assign value = (stored_values[16*value_of(k, 0) +: 16] & {16{slot_stored}}) | early;

    if (LANES == 4) begin : g_fixed_half
      assign accumulator = file_data[file_of(k)][32*half_of(k, 0) +: 32];
    end else begin : g_step_half
      assign accumulator = g_alternate.align_half ? file_data[file_of(k)][63:32] : file_data[file_of(k)][31:0];
    end

    ebu_part_lane u_lane (
      .clk        (clk),
      .weight     (slot_weight),
      .value      (value),
      .accumulator(accumulator),
      .open       (slot_open),
      .sum        (lane_sum[k])
    );
  end

  // accumulator register files, lanes 0 and 1 on file 0 and lanes 2 and 3 on
  // file 1, or one lane each with a half-word mask
  for (genvar f = 0; f < 2; f++) begin : g_file
    logic [63:0] write_data;
    logic [63:0] write_mask;

    if (LANES == 4) begin : g_pair
      assign write_data = {lane_sum[2*f+1], lane_sum[2*f]};
      assign write_mask = '1;
    end else begin : g_single
      assign write_data = {lane_sum[f], lane_sum[f]};
      assign write_mask = g_alternate.write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end

    ebu_regfile_128x64 u_accumulator (
      .clk          (clk),
      .scan_en      (scan_en),
      .read         (read),
      .read_address (read_address),
      .read_data    (file_data[f]),
      .write        (write_valid),
      .write_address(write_address),
      .write_mask   (write_mask),
      .write_data   (write_data)
    );
  end

  // drain buffer and chain
  ebu_part_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .upstream       (part_id[0]),
    .write          (align_drain),
    .write_word     (align_word),
    .write_bag      (slot_drain_bag),
    .write_low      (file_data[0] & {64{drain_open}}),
    .write_high     (file_data[1] & {64{drain_open}}),
    .chain_in_valid (chain_in_valid),
    .chain_in_ready (chain_in_ready),
    .chain_in_data  (chain_in_data),
    .chain_in_bag   (chain_in_bag),
    .chain_in_last  (chain_in_last),
    .chain_out_valid(chain_out_valid),
    .chain_out_ready(chain_out_ready),
    .chain_out_data (chain_out_data),
    .chain_out_bag  (chain_out_bag),
    .chain_out_last (chain_out_last)
  );

  // contract with the dispatcher
  always @(posedge clk) begin
    if (rst_n) begin
      known_opcode: assert (!(cmd_valid && cmd_mask[part_id]) || cmd_op == OP_APPLY || cmd_op == OP_BYPASS);
      slot_spacing: assert (!slot_start || !slot_active || slot_step == STEP_W'(SLOT_CYCLES - 1));
      drain_read_port_free: assert (!(slot_first && slot_drain && slot_apply && open_slots[slot_bag]));
    end
  end

endmodule
