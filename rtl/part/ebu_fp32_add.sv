module ebu_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [22:0] a_fraction;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [22:0] b_fraction;

  assign {a_sign, a_exponent, a_fraction} = a;
  assign {b_sign, b_exponent, b_fraction} = b;

  // Operands are products and earlier sums, both flushed to zero, so an
  // exponent of zero always comes with a zero fraction.
  logic        a_zero;
  logic        a_top;
  logic        b_zero;
  logic        b_top;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        subtract;

  assign a_zero = a_exponent == 8'd0;
  assign a_top = a_exponent == 8'hFF;
  assign b_zero = b_exponent == 8'd0;
  assign b_top = b_exponent == 8'hFF;
  assign a_significand = {~a_zero, a_fraction};
  assign b_significand = {~b_zero, b_fraction};
  assign subtract = a_sign ^ b_sign;

  // exponent difference both ways
  logic [8:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic       exponent_a_first;
  logic       exponent_equal;
  logic [7:0] gap;

  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = b_exponent - a_exponent;
  assign exponent_a_first = ~a_minus_b[8];
  assign exponent_equal = a_exponent == b_exponent;
  assign gap = exponent_a_first ? a_minus_b[7:0] : b_minus_a;

  // magnitude order, which differs from the exponent order only when the
  // exponents are equal
  logic a_larger;

  assign a_larger = a[30:0] >= b[30:0];

  // sticky from the trailing zeros of the smaller operand, beside the aligner
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;
  logic [5:0] sticky_gap;
  logic       small_nonzero;
  logic       sticky;

  assign a_trailing = trailing_zeros(a_significand);
  assign b_trailing = trailing_zeros(b_significand);
  assign sticky_gap = {1'b0, exponent_a_first ? b_trailing : a_trailing} + 6'd3;
  assign small_nonzero = exponent_a_first ? ~b_zero : ~a_zero;
  assign sticky = small_nonzero & ({2'b00, sticky_gap} <= gap);

  // A subtract inverts the smaller operand in front of the aligner, which then
  // fills with ones, so the adder needs no inverter on its late input.
  logic [23:0] shifter_input;
  logic [57:0] extended;
  logic [25:0] window;
  logic [23:0] swapped;

  assign shifter_input = (exponent_a_first ? b_significand : a_significand) ^ {24{subtract}};
  assign extended = {{32{subtract}}, shifter_input, {2{subtract}}};
  assign window = 26'(extended >> gap[4:0]);
  assign swapped = (a_larger ? b_significand : a_significand) ^ {24{subtract}};

  // first stage register
  logic        first_nan;
  logic        first_infinite;
  logic        first_infinite_sign;
  logic        first_both_zero;
  logic        first_zero_sign;
  logic        first_sign;
  logic [7:0]  first_exponent;
  logic [22:0] first_fraction;
  logic        first_subtract;
  logic        first_equal;
  logic        first_far;
  logic [23:0] first_swapped;
  logic [25:0] first_window;
  logic        first_sticky;

  always_ff @(posedge clk) begin
    first_nan <= (a_top & (a_fraction != 23'd0))
           | (b_top & (b_fraction != 23'd0))
           | (a_top & b_top & subtract);
    first_infinite <= a_top | b_top;
    first_infinite_sign <= a_top ? a_sign : b_sign;
    first_both_zero <= a_zero & b_zero;
    first_zero_sign <= a_sign & b_sign;
    first_sign <= a_larger ? a_sign : b_sign;
    first_exponent <= a_larger ? a_exponent : b_exponent;
    first_fraction <= a_larger ? a_fraction : b_fraction;
    first_subtract <= subtract;
    first_equal <= exponent_equal;
    first_far <= gap[7:5] != 3'd0;
    first_swapped <= swapped;
    first_window <= window;
    first_sticky <= sticky ^ subtract;
  end

  // Equal exponents need no shift, so the magnitude order swaps there. The
  // choice is made after the register, where the adder has room for it.
  logic [26:0] aligned;

  always_comb begin
    if (first_equal) begin
      aligned = {first_swapped, {3{first_subtract}}};
    end else if (first_far) begin
      aligned = {{26{first_subtract}}, first_sticky};
    end else begin
      aligned = {first_window, first_sticky};
    end
  end

  // The one of a two's complement subtract enters at an extra low bit, so
  // the significand sum stays a plain two-operand adder.
  logic [27:0] total;

  assign total = 28'(({2'b01, first_fraction, 3'b000, first_subtract} + {first_subtract, aligned, first_subtract}) >> 1);

  // rounding decision for a shift of at most one place
  logic [1:0] position;
  logic       lsb;
  logic       guard;
  logic       rest;

  always_comb begin
    if (total[27]) begin
      position = 2'd2;
      lsb = total[4];
      guard = total[3];
      rest = |total[2:0];
    end else if (total[26]) begin
      position = 2'd1;
      lsb = total[3];
      guard = total[2];
      rest = |total[1:0];
    end else begin
      position = 2'd0;
      lsb = total[2];
      guard = total[1];
      rest = total[0];
    end
  end

  // second stage register
  logic        second_nan;
  logic        second_infinite;
  logic        second_infinite_sign;
  logic        second_both_zero;
  logic        second_zero_sign;
  logic        second_sign;
  logic [7:0]  second_exponent;
  logic [27:2] second_total;
  logic [1:0]  second_position;
  logic        second_round_up;

  always_ff @(posedge clk) begin
    second_nan <= first_nan;
    second_infinite <= first_infinite;
    second_infinite_sign <= first_infinite_sign;
    second_both_zero <= first_both_zero;
    second_zero_sign <= first_zero_sign;
    second_sign <= first_sign;
    second_exponent <= first_exponent;
    second_total <= total[27:2];
    second_position <= position;
    second_round_up <= guard & (rest | lsb);
  end

  // The rest runs in the write-back cycle, in front of the register file
  // write port, which needs only its setup time. It adds no register stage.

  // rounding, at most one place of normalization
  logic [22:0]       far_fraction;
  logic signed [9:0] far_exponent;
  logic              carry;
  logic [22:0]       rounded;
  logic [7:0]        rounded_exponent;
  logic              overflow;
  logic              underflow;

  always_comb begin
    case (second_position)
      2'd2: begin
        far_fraction = second_total[26:4];
        far_exponent = $signed({2'b00, second_exponent}) + 10'sd1;
      end
      2'd1: begin
        far_fraction = second_total[25:3];
        far_exponent = $signed({2'b00, second_exponent});
      end
      default: begin
        far_fraction = second_total[24:2];
        far_exponent = $signed({2'b00, second_exponent}) - 10'sd1;
      end
    endcase
  end

  // A carry out of exponent 254 gives the infinity pattern by itself, and a
  // result below the normal range is exact and never carries, so neither
  // range check waits for the carry.
  assign carry = second_round_up & (&far_fraction);
  assign rounded = far_fraction + {22'd0, second_round_up};
  assign rounded_exponent = carry ? far_exponent[7:0] + 8'd1 : far_exponent[7:0];
  assign overflow = far_exponent > 10'sd254;
  assign underflow = far_exponent < 10'sd1;

  // Cancellation of two or more places happens only when the exponents
  // differ by at most one, and then the difference is exact.
  logic              cancelled;
  logic [4:0]        leading;
  logic [22:0]       normalized;
  logic signed [9:0] near_exponent;

  assign cancelled = second_total[27:25] == 3'b000;
  assign leading = leading_zeros({second_total[25:2], 8'd0});
  assign normalized = second_total[24:2] << leading;
  assign near_exponent = $signed({2'b00, second_exponent}) - 10'sd1 - $signed({5'd0, leading});

  // result
  always_comb begin
    if (second_nan) begin
      sum = 32'h7FC0_0000;
    end else if (second_infinite) begin
      sum = {second_infinite_sign, 8'hFF, 23'd0};
    end else if (second_both_zero) begin
      sum = {second_zero_sign, 31'd0};
    end else if (cancelled) begin
      if (second_total[25:2] == 24'd0) begin
        sum = 32'd0;
      end else if (near_exponent < 10'sd1) begin
        sum = {second_sign, 31'd0};
      end else begin
        sum = {second_sign, near_exponent[7:0], normalized};
      end
    end else if (overflow) begin
      sum = {second_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      sum = {second_sign, 31'd0};
    end else begin
      sum = {second_sign, rounded_exponent, rounded};
    end
  end

  // zero counts as log trees
  function automatic logic [4:0] leading_zeros(input logic [31:0] x);
    logic [31:0] valid;
    logic [4:0]  count [32];

    for (int i = 0; i < 32; i++) begin
      valid[i] = x[i];
      count[i] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        if (valid[2*i+1]) begin
          count[i] = count[2*i+1];
        end else begin
          count[i] = count[2*i] | 5'(1 << level);
        end
        valid[i] = valid[2*i+1] | valid[2*i];
      end
    end
    return count[0];
  endfunction

  function automatic logic [4:0] trailing_zeros(input logic [23:0] x);
    logic [31:0] reversed;

    for (int i = 0; i < 24; i++) begin
      reversed[31-i] = x[i];
    end
    reversed[7:0] = 8'hFF;
    return leading_zeros(reversed);
  endfunction

endmodule
