module tb_partition
  import ebu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [3:0]   cmd_mask,
  input  logic [7:0]   cmd_row,
  input  logic [4:0]   cmd_bag,
  input  logic [15:0]  cmd_weight,
  input  logic [5:0]   cmd_token,
  input  logic         cmd_drain,
  input  logic [4:0]   cmd_drain_bag,
  input  logic         cmd_fill_valid,
  input  logic [3:0]   cmd_fill_mask,
  input  logic [1:0]   cmd_fill_beat,
  input  logic [7:0]   cmd_fill_row,
  input  logic         cmd_fill_bypass,
  input  logic [3:0]   cmd_fill_inject,
  input  logic [255:0] cmd_fill_data,
  output logic [3:0]   sts_valid,
  output logic [3:0]   sts_error,
  output logic [23:0]  sts_token,
  output logic [1:0]   pool_valid,
  input  logic [1:0]   pool_ready,
  output logic [511:0] pool_data,
  output logic [9:0]   pool_bag,
  output logic [1:0]   pool_last,
  output logic [3:0]   accumulator_write,
  output logic [3:0]   scan_out_any
);

  // chains as at the top: 1 into 0 (north) and 3 into 2 (south)
  logic         chain_valid [4];
  logic         chain_ready [4];
  logic [255:0] chain_data [4];
  logic [4:0]   chain_bag [4];
  logic         chain_last [4];
  logic         chain_in_ready [4];

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic         upstream_valid;
    logic [255:0] upstream_data;
    logic [4:0]   upstream_bag;
    logic         upstream_last;
    logic [3:0]   scan_out;

    if (p % 2 == 0) begin : g_downstream
      assign upstream_valid = chain_valid[p+1];
      assign upstream_data = chain_data[p+1];
      assign upstream_bag = chain_bag[p+1];
      assign upstream_last = chain_last[p+1];
      assign chain_ready[p+1] = chain_in_ready[p];
      assign chain_ready[p] = pool_ready[p/2];
      assign pool_valid[p/2] = chain_valid[p];
      assign pool_data[256*(p/2) +: 256] = chain_data[p];
      assign pool_bag[5*(p/2) +: 5] = chain_bag[p];
      assign pool_last[p/2] = chain_last[p];
    end else begin : g_upstream
      assign upstream_valid = 1'b0;
      assign upstream_data = '0;
      assign upstream_bag = '0;
      assign upstream_last = 1'b0;
    end

    ebu_partition u_part (
      .clk            (clk),
      .rst_n          (rst_n),
      .part_id        (2'(p)),
      .scan_en        (1'b0),
      .scan_in        (4'd0),
      .scan_out       (scan_out),
      .cmd_valid      (cmd_valid),
      .cmd_op         (cmd_op),
      .cmd_mask       (cmd_mask),
      .cmd_row        (cmd_row),
      .cmd_bag        (cmd_bag),
      .cmd_weight     (cmd_weight),
      .cmd_token      (cmd_token),
      .cmd_drain      (cmd_drain),
      .cmd_drain_bag  (cmd_drain_bag),
      .cmd_fill_valid (cmd_fill_valid),
      .cmd_fill_mask  (cmd_fill_mask),
      .cmd_fill_beat  (cmd_fill_beat),
      .cmd_fill_row   (cmd_fill_row),
      .cmd_fill_bypass(cmd_fill_bypass),
      .cmd_fill_inject(cmd_fill_inject),
      .cmd_fill_data  (cmd_fill_data),
      .sts_valid      (sts_valid[p]),
      .sts_error      (sts_error[p]),
      .sts_token      (sts_token[6*p +: 6]),
      .chain_in_valid (upstream_valid),
      .chain_in_ready (chain_in_ready[p]),
      .chain_in_data  (upstream_data),
      .chain_in_bag   (upstream_bag),
      .chain_in_last  (upstream_last),
      .chain_out_valid(chain_valid[p]),
      .chain_out_ready(chain_ready[p]),
      .chain_out_data (chain_data[p]),
      .chain_out_bag  (chain_bag[p]),
      .chain_out_last (chain_last[p])
    );

    // write port of the register files, for the latency check
    assign accumulator_write[p] = u_part.write_valid;
    assign scan_out_any[p] = |scan_out;
  end

endmodule
