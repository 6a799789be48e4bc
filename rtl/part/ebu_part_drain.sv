module ebu_part_drain
  import ebu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         upstream,
  input  logic         write,
  input  logic [1:0]   write_word,
  input  logic [4:0]   write_bag,
  input  logic [63:0]  write_low,
  input  logic [63:0]  write_high,
  input  logic         chain_in_valid,
  output logic         chain_in_ready,
  input  logic [255:0] chain_in_data,
  input  logic [4:0]   chain_in_bag,
  input  logic         chain_in_last,
  output logic         chain_out_valid,
  input  logic         chain_out_ready,
  output logic [255:0] chain_out_data,
  output logic [4:0]   chain_out_bag,
  output logic         chain_out_last
);

  localparam int POINTER_W = $clog2(DRAIN_CREDITS);

  // entry pointers and occupancy
  logic [POINTER_W-1:0]       write_entry;
  logic [POINTER_W-1:0]       read_entry;
  logic [DRAIN_CREDITS-1:0] full;
  logic                     pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_entry <= '0;
      full <= '0;
    end else begin
      if (write && write_word == 2'd3) begin
        write_entry <= write_entry + 1'b1;
      end
      if (pop) begin
        read_entry <= read_entry + 1'b1;
      end
      for (int e = 0; e < DRAIN_CREDITS; e++) begin
        if (write && write_word == 2'd3 && write_entry == e[POINTER_W-1:0]) begin
          full[e] <= 1'b1;
        end else if (pop && read_entry == e[POINTER_W-1:0]) begin
          full[e] <= 1'b0;
        end
      end
    end
  end

  // Word w of a vector carries sums w and w + 4 of each file. Every word of
  // every entry has its own clock gate, so an entry is written without
  // enable multiplexers.
  logic [255:0] beat [DRAIN_CREDITS][2];
  logic [4:0]   bag [DRAIN_CREDITS];

  for (genvar e = 0; e < DRAIN_CREDITS; e++) begin : g_entry
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic         word_clk;
      logic [127:0] stored;

      ebu_clock_gate u_gate (
        .clk      (clk),
        .enable   (write && write_entry == e[POINTER_W-1:0] && write_word == w[1:0]),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= {write_high, write_low};
      end

      assign beat[e][0][32*w +: 32] = stored[31:0];
      assign beat[e][0][32*(w+4) +: 32] = stored[63:32];
      assign beat[e][1][32*w +: 32] = stored[95:64];
      assign beat[e][1][32*(w+4) +: 32] = stored[127:96];

      if (w == 0) begin : g_bag
        logic [4:0] stored_bag;

        always_ff @(posedge word_clk) begin
          stored_bag <= write_bag;
        end

        assign bag[e] = stored_bag;
      end
    end
  end

  // chain order: own beats 0 and 1, then in a downstream partition the two
  // beats of the same vector from upstream
  logic [1:0] phase;
  logic       forward;
  logic       skid_valid;
  logic       skid_ready;
  logic       accept;

  assign forward = phase[1];
  assign skid_valid = forward ? chain_in_valid : full[read_entry];
  assign chain_in_ready = forward & skid_ready;
  assign accept = skid_valid & skid_ready;
  assign pop = accept & (phase == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (accept) begin
      if (phase == 2'd1 && upstream) begin
        phase <= 2'd0;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  logic [255:0] skid_data;
  logic [4:0]   skid_bag;
  logic         skid_last;

  assign skid_data = forward ? chain_in_data : beat[read_entry][phase[0]];
  assign skid_bag = forward ? chain_in_bag : bag[read_entry];
  assign skid_last = phase[0] & (forward | upstream);

  ebu_skid #(
    .WIDTH(262)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (skid_valid),
    .in_ready (skid_ready),
    .in_data  ({skid_last, skid_bag, skid_data}),
    .out_valid(chain_out_valid),
    .out_ready(chain_out_ready),
    .out_data ({chain_out_last, chain_out_bag, chain_out_data})
  );

  // credits held by the top and framing from upstream
  always @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(write && write_word == 2'd0 && full[write_entry]));
      forward_framing: assert (!(forward && chain_in_valid) || chain_in_last == phase[0]);
    end
  end

endmodule
