#include "Vebu_part_lane.h"
#include "verilated.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <vector>

static float as_float(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, 4);
  return value;
}

static uint32_t as_bits(float value) {
  uint32_t bits;
  std::memcpy(&bits, &value, 4);
  return bits;
}

static float bf16_input(uint16_t half) {
  uint32_t bits = uint32_t(half) << 16;
  if (((bits >> 23) & 0xFF) == 0) {
    bits &= 0x80000000u;
  }
  return as_float(bits);
}

static uint32_t product_model(uint16_t weight, uint16_t value) {
  double product = double(bf16_input(weight)) * double(bf16_input(value));
  if (std::isnan(product)) {
    return 0x7FC00000u;
  }
  double magnitude = std::fabs(product);
  if (!std::isinf(product) && magnitude > 3.4028234663852886e38) {
    product = std::copysign(INFINITY, product);
  } else if (magnitude < 1.1754943508222875e-38) {
    product = std::copysign(0.0, product);
  }
  return as_bits(float(product));
}

static uint32_t sum_model(uint32_t a, uint32_t b) {
  float sum = as_float(a) + as_float(b);
  if (std::isnan(sum)) {
    return 0x7FC00000u;
  }
  uint32_t bits = as_bits(sum);
  if (((bits >> 23) & 0xFF) == 0) {
    bits &= 0x80000000u;
  }
  return bits;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  std::mt19937_64 random(seed);
  Vebu_part_lane lane;

  auto random_bf16 = [&]() -> uint16_t {
    int kind = random() % 16;
    uint16_t bits = random();
    if (kind == 0) {
      return bits & 0x807F;
    }
    if (kind == 1) {
      return (bits & 0x8000) | 0x7F80;
    }
    if (kind == 2) {
      return 0x7FC1;
    }
    if (kind < 6) {
      return (bits & 0x807F) | ((120 + random() % 16) << 7);
    }
    return bits;
  };

  // accumulators are results of earlier sums, so never subnormal
  auto random_fp32 = [&]() -> uint32_t {
    int kind = random() % 12;
    uint32_t bits = random();
    if (kind == 0) {
      return bits & 0x80000000u;
    }
    if (kind == 1) {
      return (bits & 0x80000000u) | 0x7F800000u;
    }
    if (kind == 2) {
      return 0x7FC00000u;
    }
    uint32_t exponent = 1 + random() % 254;
    if (kind < 5) {
      exponent = random() % 2 ? 1 + random() % 3 : 252 + random() % 3;
    }
    return (bits & 0x807FFFFFu) | (exponent << 23);
  };

  // one operation a cycle: value and weight, then the accumulator a cycle
  // later, and the sum in the write-back cycle two edges after that
  const long count = 4000000;
  std::vector<uint16_t> weights(count);
  std::vector<uint16_t> values(count);
  std::vector<uint32_t> accumulators(count);
  std::vector<char> open(count);
  for (long i = 0; i < count; i++) {
    weights[i] = random_bf16();
    values[i] = random_bf16();
    accumulators[i] = random_fp32();
    open[i] = random() % 8 != 0;

    // near cancellation: the accumulator is the negated product, perturbed
    uint32_t product = product_model(weights[i], values[i]);
    uint32_t exponent = (product >> 23) & 0xFF;
    if (random() % 3 == 0 && exponent != 0 && exponent != 255) {
      uint32_t opposite = product ^ 0x80000000u;
      int kind = random() % 4;
      if (kind == 1) {
        opposite ^= uint32_t(random() % 16);
      } else if (kind == 2) {
        opposite += 0x00800000u;
      } else if (kind == 3) {
        opposite -= 0x00800000u;
      }
      uint32_t shifted = (opposite >> 23) & 0xFF;
      accumulators[i] = shifted == 0 || shifted == 255 ? product ^ 0x80000000u : opposite;
    }
  }

  long mismatches = 0;
  for (long i = 0; i < count + 3; i++) {
    lane.weight = i < count ? weights[i] : 0;
    lane.value = i < count ? values[i] : 0;
    lane.accumulator = i >= 1 && i - 1 < count ? accumulators[i - 1] : 0;
    lane.open = i >= 1 && i - 1 < count ? open[i - 1] : 0;
    lane.clk = 0;
    lane.eval();
    lane.clk = 1;
    lane.eval();

    long k = i - 2;
    if (k < 0 || k >= count) {
      continue;
    }
    uint32_t product = product_model(weights[k], values[k]);
    uint32_t expected = sum_model(product, open[k] ? accumulators[k] : 0x80000000u);
    if (lane.sum != expected) {
      if (mismatches < 10) {
        std::printf("weight %04x value %04x accumulator %08x open %d: got %08x expected %08x\n", weights[k],
                    values[k], accumulators[k], open[k], lane.sum, expected);
      }
      mismatches++;
    }
  }
  lane.final();

  std::printf("lane arithmetic: %ld operations, %ld mismatches\n", count, mismatches);
  std::printf("%d passed, %d failed\n", mismatches ? 0 : 1, mismatches ? 1 : 0);
  return mismatches ? 1 : 0;
}
