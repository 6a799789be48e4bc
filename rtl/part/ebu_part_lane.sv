module ebu_part_lane (
  input  logic        clk,
  input  logic [15:0] weight,
  input  logic [15:0] value,
  input  logic [31:0] accumulator,
  input  logic        open,
  output logic [31:0] sum
);

  logic       weight_sign;
  logic [7:0] weight_exponent;
  logic [6:0] weight_fraction;
  logic       value_sign;
  logic [7:0] value_exponent;
  logic [6:0] value_fraction;

  assign {weight_sign, weight_exponent, weight_fraction} = weight;
  assign {value_sign, value_exponent, value_fraction} = value;

  // operand classes, subnormals count as zero
  logic weight_zero;
  logic weight_top;
  logic value_zero;
  logic value_top;

  assign weight_zero = weight_exponent == 8'd0;
  assign weight_top = weight_exponent == 8'hFF;
  assign value_zero = value_exponent == 8'd0;
  assign value_top = value_exponent == 8'hFF;

  // exponent before normalization and its range for both normalizations
  logic signed [9:0] exponent;

  assign exponent = $signed({2'b00, weight_exponent}) + $signed({2'b00, value_exponent}) - 10'sd127;

  // The SRAM read leaves room for the significand product only, so the
  // product is normalized in the next cycle, ahead of the accumulator data.
  logic              raw_nan;
  logic              raw_infinite;
  logic              raw_zero;
  logic              raw_sign;
  logic [15:0]       raw_significand;
  logic [7:0]        raw_exponent;
  logic [7:0]        raw_exponent_high;
  logic              raw_over_low;
  logic              raw_over_high;
  logic              raw_under_low;
  logic              raw_under_high;

  always_ff @(posedge clk) begin
    raw_nan <= (weight_top & (weight_fraction != 7'd0))
           | (value_top & (value_fraction != 7'd0))
           | (weight_top & value_zero)
           | (value_top & weight_zero);
    raw_infinite <= weight_top | value_top;
    raw_zero <= weight_zero | value_zero;
    raw_sign <= weight_sign ^ value_sign;
    raw_significand <= {1'b1, weight_fraction} * {1'b1, value_fraction};
    raw_exponent <= exponent[7:0];
    raw_exponent_high <= exponent[7:0] + 8'd1;
    raw_over_low <= exponent > 10'sd254;
    raw_over_high <= exponent > 10'sd253;
    raw_under_low <= exponent < 10'sd1;
    raw_under_high <= exponent < 10'sd0;
  end

  // normalization
  logic        high;
  logic        flush;
  logic        overflow;
  logic [31:0] product;

  assign high = raw_significand[15];
  assign flush = raw_zero | (high ? raw_under_high : raw_under_low);
  assign overflow = raw_infinite | (high ? raw_over_high : raw_over_low);

  always_comb begin
    if (raw_nan) begin
      product = 32'h7FC0_0000;
    end else if (overflow) begin
      product = {raw_sign, 8'hFF, 23'd0};
    end else if (flush) begin
      product = {raw_sign, 31'd0};
    end else if (high) begin
      product = {raw_sign, raw_exponent_high, raw_significand[14:0], 8'd0};
    end else begin
      product = {raw_sign, raw_exponent, raw_significand[13:0], 9'd0};
    end
  end

  // a closed slot adds -0, the exact identity of a round-to-nearest add, so
  // the product is written unchanged and the stale word is never used
  logic [31:0] addend;

  assign addend = {accumulator[31] | ~open, accumulator[30:0] & {31{open}}};

  ebu_fp32_add u_add (
    .clk(clk),
    .a  (product),
    .b  (addend),
    .sum(sum)
  );

endmodule
