package ebu_ref_pkg;

  localparam int DIMS = 64;
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // failures from every bench component
  int failures = 0;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (at %0t ps)", reason, $time);
    $error("%s", reason);
  endfunction

  // xorshift64* generator, so that every run repeats exactly on RTL and netlists
  class ebu_random;
    logic [63:0] state;

    function new(input longint seed);
      logic [63:0] z;
      z = 64'(seed) + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      state = z ^ (z >> 31);
      if (state == 0) state = 64'h1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(input int unsigned count);
      logic [63:0] value;
      value = next();
      return int'(value[63:32] % 32'(count));
    endfunction

    function int range(input int low, input int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction
  endclass

  // FP32 and BF16 helpers

  function automatic bit fp32_is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic bit fp32_is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic real fp32_to_real(input logic [31:0] x);
    logic [10:0] exponent;
    if (x[30:23] == 0) return 0.0;
    exponent = 11'(int'(x[30:23]) - 127 + 1023);
    return $bitstoreal({x[31], exponent, x[22:0], 29'b0});
  endfunction

  // round to nearest even, with values below the normal range flushed to zero
  function automatic logic [31:0] real_to_fp32(input real value);
    logic [63:0] bits;
    logic [24:0] mantissa;
    int exponent;
    bit guard;
    bit sticky;
    bits = $realtobits(value);
    if (bits[62:52] == 0) return {bits[63], 31'b0};
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (exponent >= 255) return {bits[63], 8'hFF, 23'b0};
    if (exponent <= 0) return {bits[63], 31'b0};
    mantissa = {2'b01, bits[51:29]};
    guard = bits[28];
    sticky = |bits[27:0];
    if (guard && (sticky || mantissa[0])) mantissa = mantissa + 1;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent++;
      if (exponent >= 255) return {bits[63], 8'hFF, 23'b0};
    end
    return {bits[63], 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic logic [15:0] bf16_from_real(input real value);
    logic [31:0] bits;
    bits = real_to_fp32(value);
    return bits[31:16];
  endfunction

  // exact product of two BF16 values as FP32
  function automatic logic [31:0] bf16_multiply(input logic [15:0] weight, input logic [15:0] value);
    logic [31:0] a;
    logic [31:0] b;
    bit sign;
    a = {weight, 16'b0};
    b = {value, 16'b0};
    sign = a[31] ^ b[31];
    if (fp32_is_nan(a) || fp32_is_nan(b)) return FP32_QNAN;
    if (fp32_is_inf(a) || fp32_is_inf(b)) begin
      if (fp32_is_zero(a) || fp32_is_zero(b)) return FP32_QNAN;
      return {sign, 8'hFF, 23'b0};
    end
    if (fp32_is_zero(a) || fp32_is_zero(b)) return {sign, 31'b0};
    return real_to_fp32(fp32_to_real(a) * fp32_to_real(b));
  endfunction

  // a binary32 sum rounded first to binary64 and then to binary32 is still correctly rounded, because 53 >= 2 x 24 + 2
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    real sum;
    if (fp32_is_nan(a) || fp32_is_nan(b)) return FP32_QNAN;
    if (fp32_is_inf(a) && fp32_is_inf(b)) return (a[31] != b[31]) ? FP32_QNAN : a;
    if (fp32_is_inf(a)) return a;
    if (fp32_is_inf(b)) return b;
    if (fp32_is_zero(a) && fp32_is_zero(b)) return {a[31] & b[31], 31'b0};
    if (fp32_is_zero(a)) return b;
    if (fp32_is_zero(b)) return a;
    sum = fp32_to_real(a) + fp32_to_real(b);
    if (sum == 0.0) return 32'h0;
    return real_to_fp32(sum);
  endfunction

  // exponent of the lowest set bit of a normal FP32 value
  function automatic int fp32_quantum(input logic [31:0] x);
    logic [23:0] significand;
    int shift;
    significand = {1'b1, x[22:0]};
    shift = 0;
    while (!significand[shift]) shift++;
    return int'(x[30:23]) - 150 + shift;
  endfunction

  // hash

  function automatic logic [5:0] hash_of(input logic [25:0] tag, input logic [5:0][25:0] matrix);
    logic [5:0] h;
    for (int i = 0; i < 6; i++) h[i] = ^(matrix[i] & tag);
    return h;
  endfunction

  function automatic logic [5:0] set_of(input logic [31:0] id, input logic [5:0][25:0] matrix);
    return id[5:0] ^ hash_of(id[31:6], matrix);
  endfunction

  function automatic logic [31:0] id_in_set(input logic [25:0] tag, input logic [5:0] set, input logic [5:0][25:0] matrix);
    return {tag, set ^ hash_of(tag, matrix)};
  endfunction

  // row contents
  //   ID[31:28] = 4'hA  random BF16 of moderate range, for bags checked within the bound
  //   ID[31:28] = 4'hB  NaN, infinities, subnormals and extremes, used only in bags of one or two samples
  //   ID[31:28] = 4'hC  pairs of rows made to stress one FP32 addition, used only in bags of one or two samples
  //   otherwise         integers from -255 to 255, so that sums are exact

  function automatic logic [63:0] mix(input logic [31:0] id, input int dim);
    logic [63:0] z;
    z = {id, 32'(dim)} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [15:0] special_value(input int index, input logic [63:0] noise);
    case (index)
      0: return 16'h0000;
      1: return 16'h8000;
      2: return 16'h7F80;
      3: return 16'hFF80;
      4: return 16'h7FC0;
      5: return 16'hFF81;
      6: return 16'h0001;
      7: return 16'h807F;
      8: return 16'h7F7F;
      9: return 16'hFF7F;
      10: return 16'h0080;
      11: return 16'h8080;
      12: return 16'h3F80;
      13: return 16'hC020;
      14: return 16'h0D00;
      default: return bf16_from_real(real'(int'(noise[7:0]) - 128));
    endcase
  endfunction

  // pair rows: the row with ID[16] clear, with trailing zeros of every count
  function automatic logic [15:0] pair_base(input logic [31:0] id, input int dim);
    logic [63:0] noise;
    noise = mix({id[31:17], 1'b0, id[15:0]}, dim);
    return {noise[15], 8'(112 + int'(noise[23:16] % 31)), noise[6:0] & (7'h7F << (noise[10:8] % 8))};
  endfunction

  // The partner (ID[16] set) is built from the base row times the multiplier 1 + ID[15:9] / 128, so with weights
  // of the multiplier and of 1 at one scale the two products cancel, round at a tie or align by a chosen gap.
  function automatic logic [15:0] pair_partner(input logic [31:0] id, input int dim);
    logic [63:0] noise;
    logic [15:0] base;
    logic [31:0] product;
    logic [15:0] scaled;
    int exponent;
    noise = mix(id, dim);
    base = pair_base(id, dim);
    product = bf16_multiply({1'b0, 8'd127, id[15:9]}, base);
    scaled = product[31:16];
    exponent = int'(product[30:23]);
    case (noise[2:0])
      0, 1: return {~scaled[15], scaled[14:0]};
      2: return {~scaled[15], scaled[14:0] + 15'd1};
      3: return {~scaled[15], scaled[14:0] - 15'd1};
      4: return {noise[3], 8'(exponent - int'(noise[12:8] % 31)), scaled[6:0]};
      5: return {noise[3], 8'(exponent - 23 - int'(noise[9:8] % 3)), noise[4] ? 7'h0 : 7'h1 << (noise[7:5] % 7)};
      default: return {noise[3], 8'(exponent - 30 + int'(noise[21:16] % 61)), noise[30:24]};
    endcase
  endfunction

  function automatic logic [15:0] row_value(input logic [31:0] id, input int dim);
    logic [63:0] noise;
    noise = mix(id, dim);
    if (id[31:28] == 4'hA) return {noise[15], 8'(118 + int'(noise[23:16] % 14)), noise[6:0]};
    if (id[31:28] == 4'hC) return id[16] ? pair_partner(id, dim) : pair_base(id, dim);
    if (id[31:28] == 4'hB) return special_value((dim + 5 * (dim / 16) + int'(id[3:0])) % 16, noise);
    return bf16_from_real(real'(int'(noise[40:32] % 9'd511) - 255));
  endfunction

  function automatic logic [255:0] row_beat(input logic [31:0] id, input int beat);
    logic [255:0] data;
    for (int j = 0; j < 16; j++) data[16 * j +: 16] = row_value(id, 16 * beat + j);
    return data;
  endfunction

  // weights

  // m x 2^k with m up to 255 and k in base to base+2, which keeps bags of up to 64 integer samples exact
  function automatic logic [15:0] exact_weight(ebu_random generator, input int base);
    real magnitude;
    magnitude = real'(generator.range(1, 255)) * (2.0 ** (base + generator.range(0, 2)));
    return bf16_from_real(generator.chance(30) ? -magnitude : magnitude);
  endfunction

  function automatic logic [15:0] wide_weight(ebu_random generator);
    return {1'(generator.chance(25)), 8'(generator.range(124, 130)), 7'(generator.below(128))};
  endfunction

  // a bag of samples and its expected vector

  class ebu_bag;
    int tag;
    int serial;
    int count;
    bit closed;
    bit last_accepted;
    logic [31:0] ids[$];
    logic [15:0] weights[$];
    logic [31:0] sum[DIMS];
    real magnitude[DIMS];
    int quantum[DIMS];
    bit any_nan[DIMS];
    bit positive_inf[DIMS];
    bit negative_inf[DIMS];

    function new(input int bag_tag, input int bag_serial);
      tag = bag_tag;
      serial = bag_serial;
      count = 0;
      closed = 0;
      last_accepted = 0;
      for (int d = 0; d < DIMS; d++) begin
        sum[d] = 32'h0;
        magnitude[d] = 0.0;
        quantum[d] = 1000;
        any_nan[d] = 0;
        positive_inf[d] = 0;
        negative_inf[d] = 0;
      end
    endfunction

    function void add(input logic [31:0] id, input logic [15:0] weight);
      logic [31:0] product;
      ids.push_back(id);
      weights.push_back(weight);
      for (int d = 0; d < DIMS; d++) begin
        product = bf16_multiply(weight, row_value(id, d));
        if (fp32_is_nan(product)) begin
          any_nan[d] = 1;
        end else if (fp32_is_inf(product)) begin
          if (product[31]) negative_inf[d] = 1;
          else positive_inf[d] = 1;
        end else if (!fp32_is_zero(product)) begin
          magnitude[d] += (product[31] ? -fp32_to_real(product) : fp32_to_real(product));
          if (fp32_quantum(product) < quantum[d]) quantum[d] = fp32_quantum(product);
        end
        sum[d] = (count == 0) ? product : fp32_add(sum[d], product);
      end
      count++;
    endfunction

    function logic [31:0] expected(input int d);
      if (any_nan[d] || (positive_inf[d] && negative_inf[d])) return FP32_QNAN;
      if (positive_inf[d]) return 32'h7F80_0000;
      if (negative_inf[d]) return 32'hFF80_0000;
      return sum[d];
    endfunction

    // a sum of one or two products is the same in any order, and so is one whose partial sums are all representable
    function bit exact(input int d);
      if (count <= 2) return 1;
      if (any_nan[d] || positive_inf[d] || negative_inf[d]) return 1;
      if (magnitude[d] == 0.0) return 1;
      return quantum[d] >= -126 && magnitude[d] < 2.0 ** (24 + quantum[d]);
    endfunction

    function string describe();
      string text;
      text = $sformatf("bag %0d (tag %0d, %0d samples:", serial, tag, count);
      for (int i = 0; i < ids.size() && i < 6; i++) text = {text, $sformatf(" %h*%h", ids[i], weights[i])};
      if (ids.size() > 6) text = {text, " ..."};
      return {text, ")"};
    endfunction

    // empty when the vector is right, else the first wrong dimension
    function string compare(input logic [31:0] vector[DIMS]);
      real difference;
      real bound;
      logic [31:0] want;
      for (int d = 0; d < DIMS; d++) begin
        want = expected(d);
        if (exact(d)) begin
          if (vector[d] !== want) return $sformatf("%s dimension %0d is %h, expected %h", describe(), d, vector[d], want);
        end else begin
          if (fp32_is_inf(sum[d])) return $sformatf("%s dimension %0d overflows in order, so it cannot be judged", describe(), d);
          if (fp32_is_nan(vector[d]) || fp32_is_inf(vector[d]))
            return $sformatf("%s dimension %0d is %h, expected near %h", describe(), d, vector[d], want);
          difference = fp32_to_real(vector[d]) - fp32_to_real(want);
          if (difference < 0.0) difference = -difference;
          bound = 2.0 * count * (2.0 ** -24) * magnitude[d] + count * (2.0 ** -126);
          if (difference > bound)
            return $sformatf("%s dimension %0d is %h, expected %h within %g", describe(), d, vector[d], want, bound);
        end
      end
      return "";
    endfunction
  endclass

endpackage
