#include "Vtb_partition.h"
#include "verilated.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#ifndef TB_LANES
#error "TB_LANES must match LANES in ebu_pkg"
#endif

constexpr int SLOT_CYCLES = 16 / TB_LANES;
constexpr int DRAIN_CREDITS = 4;
constexpr int STS_LATENCY = 3;
constexpr int OP_APPLY = 1;
constexpr int OP_BYPASS = 2;
constexpr uint32_t NEGATIVE_ZERO = 0x80000000u;

// arithmetic reference: BF16 inputs and FP32 sums with flush to zero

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

struct Command {
  bool valid = false;
  int op = OP_APPLY;
  int mask = 0;
  int row = 0;
  int bag = 0;
  uint16_t weight = 0;
  int token = 0;
  bool drain = false;
  int drain_bag = 0;
  bool fill_valid = false;
  int fill_mask = 0;
  int fill_beat = 0;
  int fill_row = 0;
  bool fill_bypass = false;
  int fill_inject = 0;
  uint16_t fill_values[16] = {};
};

struct Beat {
  uint32_t data[8];
  int bag;
  bool last;
};

struct Status {
  int token;
  bool error;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : random_(seed) {
    top_ = new Vtb_partition;
    std::memset(sram_, 0, sizeof(sram_));
    std::memset(bad_, 0, sizeof(bad_));
    std::memset(bypass_, 0, sizeof(bypass_));
    std::memset(open_, 0, sizeof(open_));
    std::memset(sums_, 0, sizeof(sums_));
  }

  ~Bench() {
    top_->final();
    delete top_;
  }

  // stimulus

  void reset() {
    top_->rst_n = 0;
    for (int i = 0; i < 8; i++) {
      edge();
    }
    top_->rst_n = 1;
  }

  // one cycle with the given command bus contents
  void cycle(const Command& command) {
    if ((command.valid || command.drain) && !breaking_contract_) {
      check(cycle_ >= next_slot_, "slot spacing in the bench");
      next_slot_ = cycle_ + SLOT_CYCLES;
    }

    observe();
    drive(command);
    if (command.drain) {
      model_drain(command.drain_bag);
    }
    if (command.fill_valid) {
      model_fill(command);
    }
    if (command.valid) {
      model_row(command);
    }
    edge();
  }

  void idle(int cycles) {
    for (int i = 0; i < cycles; i++) {
      cycle(Command());
    }
  }

  void wait_slot() {
    while (cycle_ < next_slot_) {
      cycle(Command());
    }
  }

  // a vector that never leaves the chain ends the run instead of hanging it
  void wait_credit() {
    int waited = 0;
    while (!credit_free()) {
      if (++waited > 2000) {
        check(false, "no drain credit returned within 2000 cycles");
        std::exit(2);
      }
      cycle(Command());
    }
  }

  // Every beat of a row to every partition, in four cycles. An injected
  // partition gets parity bit 0 of the first word of each of its beats flipped.
  void fill_row(int row, const uint16_t* dimensions, int inject_part = -1) {
    for (int beat = 0; beat < 4; beat++) {
      Command command;
      command.fill_valid = true;
      command.fill_mask = 0xF;
      command.fill_beat = beat;
      command.fill_row = row;
      command.fill_inject = inject_part >= 0 ? 1 << inject_part : 0;
      for (int j = 0; j < 16; j++) {
        command.fill_values[j] = dimensions[16 * beat + j];
      }
      cycle(command);
    }
  }

  // the two beats of one partition's half row, as for a parity refetch
  void refill_part(int row, const uint16_t* dimensions, int part, bool bypass = false) {
    for (int half = 0; half < 2; half++) {
      Command command;
      command.fill_valid = true;
      command.fill_mask = 1 << part;
      command.fill_beat = 2 * (part % 2) + half;
      command.fill_row = row;
      command.fill_bypass = bypass;
      for (int j = 0; j < 16; j++) {
        command.fill_values[j] = dimensions[16 * command.fill_beat + j];
      }
      cycle(command);
    }
  }

  void fill_bypass(const uint16_t* dimensions) {
    for (int beat = 0; beat < 4; beat++) {
      Command command;
      command.fill_valid = true;
      command.fill_mask = 0xF;
      command.fill_beat = beat;
      command.fill_bypass = true;
      for (int j = 0; j < 16; j++) {
        command.fill_values[j] = dimensions[16 * beat + j];
      }
      cycle(command);
    }
  }

  Command apply(int row, int bag, uint16_t weight, int mask = 0xF, int op = OP_APPLY) {
    Command command;
    command.valid = true;
    command.op = op;
    command.mask = mask;
    command.row = row;
    command.bag = bag;
    command.weight = weight;
    command.token = token_++ & 0x3F;
    return command;
  }

  int issue_apply(int row, int bag, uint16_t weight, int mask = 0xF, int op = OP_APPLY) {
    wait_slot();
    Command command = apply(row, bag, weight, mask, op);
    cycle(command);
    return command.token;
  }

  void issue_drain(int bag) {
    wait_credit();
    wait_slot();
    Command command;
    command.drain = true;
    command.drain_bag = bag;
    cycle(command);
  }

  void drain_all() {
    for (int bag = 0; bag < 32; bag++) {
      bool any = false;
      for (int part = 0; part < 4; part++) {
        any |= open_[part][bag];
      }
      if (any) {
        issue_drain(bag);
      }
    }
  }

  void settle() {
    ready_percent_ = 100;
    for (int i = 0; i < 400 && pending(); i++) {
      cycle(Command());
    }
    check(!pending(), "bench ends with expected output not seen");
  }

  bool pending() const {
    if (!expected_beats_[0].empty() || !expected_beats_[1].empty() || !expected_status_.empty()) {
      return true;
    }
    for (int part = 0; part < 4; part++) {
      if (!expected_writes_[part].empty()) {
        return true;
      }
    }
    return false;
  }

  // random traffic

  uint16_t random_value() {
    int kind = random_() % 64;
    uint16_t bits = random_();
    if (kind == 0) {
      return bits & 0x8000;
    }
    if (kind == 1) {
      return bits & 0x807F;
    }
    if (kind == 2) {
      return (bits & 0x8000) | 0x7F80;
    }
    if (kind == 3) {
      return 0x7FC0 | (bits & 0x003F);
    }
    if (kind < 8) {
      return bits;
    }
    if (kind < 12) {
      return (bits & 0x807F) | ((random_() % 2 ? 1 + random_() % 6 : 248 + random_() % 6) << 7);
    }
    return (bits & 0x807F) | ((120 + random_() % 16) << 7);
  }

  uint16_t random_weight() {
    int kind = random_() % 32;
    if (kind == 0) {
      return random_value();
    }
    if (kind < 4) {
      return 0x3F80 | (random_() % 2 ? 0x8000 : 0);
    }
    return (random_() & 0x807F) | ((124 + random_() % 8) << 7);
  }

  void random_row(uint16_t* dimensions) {
    for (int d = 0; d < 64; d++) {
      dimensions[d] = random_value();
    }
  }

  void random_traffic(int cycles, int ready_percent) {
    ready_percent_ = ready_percent;
    std::vector<int> rows;
    for (int row = 0; row < 256; row++) {
      if (row_ready_[row]) {
        rows.push_back(row);
      }
    }
    std::deque<Command> fills;
    uint64_t end = cycle_ + cycles;
    while (cycle_ < end) {
      Command command;
      int choice = random_() % 100;
      bool slot_free = cycle_ >= next_slot_;

      if (slot_free && choice < 55) {
        int bag = random_() % 32;
        int mask = random_() % 4 ? 0xF : 1 + random_() % 15;
        int op = random_() % 10 ? OP_APPLY : OP_BYPASS;
        command = apply(rows[random_() % rows.size()], bag, random_weight(), mask, op);
      } else if (slot_free && choice < 70 && credit_free()) {
        command.drain = true;
        command.drain_bag = random_() % 32;
        if (random_() % 3 == 0) {
          int bag = random_() % 32;
          bool closed = bag != command.drain_bag;
          for (int part = 0; part < 4; part++) {
            closed &= !open_[part][bag];
          }
          if (closed) {
            Command row = apply(rows[random_() % rows.size()], bag, random_weight(), 0xF, OP_APPLY);
            row.drain = true;
            row.drain_bag = command.drain_bag;
            command = row;
          }
        }
      }

      if (fills.empty() && random_() % 40 == 0) {
        uint16_t dimensions[64];
        random_row(dimensions);
        int row = rows[random_() % rows.size()];
        int inject = random_() % 6 == 0 ? int(random_() % 4) : -1;
        bool bypass = random_() % 5 == 0;
        for (int beat = 0; beat < 4; beat++) {
          Command fill;
          fill.fill_valid = true;
          fill.fill_mask = random_() % 4 ? 0xF : 1 + random_() % 15;
          fill.fill_beat = beat;
          fill.fill_row = row;
          fill.fill_bypass = bypass;
          fill.fill_inject = inject >= 0 && !bypass ? 1 << inject : 0;
          for (int j = 0; j < 16; j++) {
            fill.fill_values[j] = dimensions[16 * beat + j];
          }
          fills.push_back(fill);
        }
      }

      // a fill beat may share the cycle only with a row command for other partitions
      if (!fills.empty()) {
        Command& fill = fills.front();
        int reach = 0;
        for (int part = 0; part < 4; part++) {
          if ((fill.fill_mask >> part & 1) && (fill.fill_beat >> 1) == part % 2) {
            reach |= 1 << part;
          }
        }
        if (!command.valid || !(command.mask & reach)) {
          command.fill_valid = true;
          command.fill_mask = fill.fill_mask;
          command.fill_beat = fill.fill_beat;
          command.fill_row = fill.fill_row;
          command.fill_bypass = fill.fill_bypass;
          command.fill_inject = fill.fill_inject;
          std::memcpy(command.fill_values, fill.fill_values, sizeof(command.fill_values));
          fills.pop_front();
        }
      }

      cycle(command);
    }
    while (!fills.empty()) {
      Command fill = fills.front();
      fills.pop_front();
      cycle(fill);
    }
  }

  bool credit_free() const {
    return outstanding_[0] < DRAIN_CREDITS && outstanding_[1] < DRAIN_CREDITS;
  }

  void set_ready(int percent) { ready_percent_ = percent; }
  void break_contract() { breaking_contract_ = true; }
  void expect_full_rate(bool on) { full_rate_ = on; }
  void mark_row_ready(int row) { row_ready_[row] = true; }

  // model access for directed checks
  bool open(int part, int bag) const { return open_[part][bag]; }
  bool status_error(int token, int part) const { return error_seen_.count({token, part}) != 0; }

  int failures() const { return failures_; }
  long checks() const { return checks_; }
  long beats() const { return beats_; }
  long statuses() const { return statuses_; }
  long writes() const { return writes_; }

  void check(bool condition, const char* what) {
    checks_++;
    if (!condition) {
      if (failures_ < 20) {
        std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle_, what);
      }
      failures_++;
    }
  }

 private:
  void edge() {
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    cycle_++;
  }

  void drive(const Command& command) {
    top_->cmd_valid = command.valid;
    top_->cmd_op = command.op;
    top_->cmd_mask = command.mask;
    top_->cmd_row = command.row;
    top_->cmd_bag = command.bag;
    top_->cmd_weight = command.weight;
    top_->cmd_token = command.token;
    top_->cmd_drain = command.drain;
    top_->cmd_drain_bag = command.drain_bag;
    top_->cmd_fill_valid = command.fill_valid;
    top_->cmd_fill_mask = command.fill_mask;
    top_->cmd_fill_beat = command.fill_beat;
    top_->cmd_fill_row = command.fill_row;
    top_->cmd_fill_bypass = command.fill_bypass;
    top_->cmd_fill_inject = command.fill_inject;
    for (int word = 0; word < 8; word++) {
      top_->cmd_fill_data[word] = uint32_t(command.fill_values[2 * word]) |
                                  uint32_t(command.fill_values[2 * word + 1]) << 16;
    }
    int ready = 0;
    for (int chain = 0; chain < 2; chain++) {
      if (int(random_() % 100) < ready_percent_) {
        ready |= 1 << chain;
      }
    }
    top_->pool_ready = ready;

    // transfers of this cycle
    for (int chain = 0; chain < 2; chain++) {
      if ((top_->pool_valid >> chain & 1) && (ready >> chain & 1)) {
        take_beat(chain);
      }
    }
  }

  // outputs of the current cycle
  void observe() {
    check(top_->scan_out_any == 0, "scan_out is tied low");

    auto due = expected_status_.find(cycle_);
    for (int part = 0; part < 4; part++) {
      bool valid = top_->sts_valid >> part & 1;
      bool expected = due != expected_status_.end() && due->second.count(part);
      check(valid == expected, "sts_valid at exactly three cycles after the command");
      if (valid && expected) {
        const Status& status = due->second.at(part);
        int token = (top_->sts_token >> (6 * part)) & 0x3F;
        bool error = top_->sts_error >> part & 1;
        check(token == status.token, "sts_token echoes cmd_token");
        check(error == status.error, "sts_error matches the parity of the slice");
        statuses_++;
      }
    }
    if (due != expected_status_.end()) {
      expected_status_.erase(due);
    }

    for (int part = 0; part < 4; part++) {
      bool write = top_->accumulator_write >> part & 1;
      bool expected = expected_writes_[part].count(cycle_) != 0;
      check(write == expected, "accumulator write in the planned cycle");
      expected_writes_[part].erase(cycle_);
      writes_ += write;
    }
  }

  void take_beat(int chain) {
    if (expected_beats_[chain].empty()) {
      check(false, "unexpected chain beat");
      return;
    }
    Beat expected = expected_beats_[chain].front();
    expected_beats_[chain].pop_front();
    bool same = true;
    for (int j = 0; j < 8; j++) {
      uint32_t got = top_->pool_data[8 * chain + j];
      if (got != expected.data[j]) {
        if (failures_ < 20) {
          std::printf("  chain %d bag %d value %d: got %08x expected %08x\n", chain, expected.bag, j,
                      got, expected.data[j]);
        }
        same = false;
      }
    }
    check(same, "chain beat data bit-exact");
    check(int((top_->pool_bag >> (5 * chain)) & 0x1F) == expected.bag, "chain beat bag");
    check(bool(top_->pool_last >> chain & 1) == expected.last, "chain beat last");
    // with the chain always ready a vector leaves in four consecutive cycles
    if (vector_beats_[chain] == 0) {
      vector_start_[chain] = cycle_;
    }
    vector_beats_[chain]++;
    if (expected.last) {
      if (ready_percent_ == 100 && full_rate_) {
        check(cycle_ - vector_start_[chain] == 3, "vector beats in consecutive cycles");
      }
      vector_beats_[chain] = 0;
      outstanding_[chain]--;
    }
    beats_++;
  }

  void model_fill(const Command& command) {
    for (int part = 0; part < 4; part++) {
      if (!(command.fill_mask >> part & 1) || (command.fill_beat >> 1) != part % 2) {
        continue;
      }
      int half = command.fill_beat & 1;
      for (int j = 0; j < 8; j++) {
        uint16_t value = command.fill_values[part < 2 ? j : 8 + j];
        if (command.fill_bypass) {
          bypass_[part][8 * half + j] = value;
        } else {
          sram_[part][command.fill_row][8 * half + j] = value;
        }
      }
      if (!command.fill_bypass) {
        bad_[part][command.fill_row][half] = command.fill_inject >> part & 1;
      }
    }
  }

  void model_row(const Command& command) {
    for (int part = 0; part < 4; part++) {
      if (!(command.mask >> part & 1)) {
        continue;
      }
      bool error = command.op == OP_APPLY &&
                   (bad_[part][command.row][0] || bad_[part][command.row][1]);
      expected_status_[cycle_ + STS_LATENCY][part] = Status{command.token, error};
      if (error) {
        error_seen_.insert({command.token, part});
        continue;
      }
      error_seen_.erase({command.token, part});
      const uint16_t* values = command.op == OP_APPLY ? sram_[part][command.row] : bypass_[part];
      uint32_t* sums = sums_[part][command.bag];
      for (int v = 0; v < 16; v++) {
        uint32_t product = product_model(command.weight, values[v]);
        sums[v] = sum_model(product, open_[part][command.bag] ? sums[v] : NEGATIVE_ZERO);
      }
      open_[part][command.bag] = true;
      for (int step = 0; step < SLOT_CYCLES; step++) {
        expected_writes_[part].insert(cycle_ + 5 + step);
      }
    }
  }

  void model_drain(int bag) {
    for (int chain = 0; chain < 2; chain++) {
      int order[2] = {2 * chain, 2 * chain + 1};
      for (int k = 0; k < 2; k++) {
        int part = order[k];
        for (int beat = 0; beat < 2; beat++) {
          Beat expected;
          for (int j = 0; j < 8; j++) {
            expected.data[j] = open_[part][bag] ? sums_[part][bag][8 * beat + j] : 0;
          }
          expected.bag = bag;
          expected.last = k == 1 && beat == 1;
          expected_beats_[chain].push_back(expected);
        }
      }
      outstanding_[chain]++;
    }
    for (int part = 0; part < 4; part++) {
      open_[part][bag] = false;
    }
  }

  Vtb_partition* top_;
  std::mt19937_64 random_;
  uint64_t cycle_ = 0;
  uint64_t next_slot_ = 0;
  int token_ = 0;
  int ready_percent_ = 100;

  uint16_t sram_[4][256][16];
  bool bad_[4][256][2];
  uint16_t bypass_[4][16];
  bool open_[4][32];
  uint32_t sums_[4][32][16];
  bool row_ready_[256] = {};

  std::map<uint64_t, std::map<int, Status>> expected_status_;
  std::set<std::pair<int, int>> error_seen_;
  std::set<uint64_t> expected_writes_[4];
  std::deque<Beat> expected_beats_[2];
  int outstanding_[2] = {0, 0};
  int vector_beats_[2] = {0, 0};
  uint64_t vector_start_[2] = {0, 0};
  bool full_rate_ = false;
  bool breaking_contract_ = false;

  int failures_ = 0;
  long checks_ = 0;
  long beats_ = 0;
  long statuses_ = 0;
  long writes_ = 0;
};

static uint16_t bf16(float value) {
  return uint16_t(as_bits(value) >> 16);
}

// directed cases

static void fill_constant_rows(Bench& bench, uint16_t* dimensions, int rows) {
  for (int row = 0; row < rows; row++) {
    for (int d = 0; d < 64; d++) {
      dimensions[64 * row + d] = bf16(float(row + 1 + d % 5));
    }
    bench.fill_row(row, dimensions + 64 * row);
    bench.mark_row_ready(row);
  }
}

// Each case breaks one rule of the dispatcher contract; the partition's
// assertions must stop the simulation, so returning from here is a failure.
static int break_contract(Bench& bench, const char* rule) {
  uint16_t dimensions[64];
  for (int d = 0; d < 64; d++) {
    dimensions[d] = bf16(1.0f);
  }
  bench.fill_row(0, dimensions);
  bench.issue_apply(0, 1, bf16(1.0f));
  bench.idle(8);
  bench.break_contract();
  std::string name = rule;
  if (name == "slot_spacing") {
    bench.cycle(bench.apply(0, 2, bf16(1.0f)));
    bench.cycle(bench.apply(0, 3, bf16(1.0f)));
  } else if (name == "drain_read_port_free") {
    Command command = bench.apply(0, 1, bf16(1.0f));
    command.drain = true;
    command.drain_bag = 4;
    bench.cycle(command);
  } else if (name == "no_fill_on_read") {
    Command command = bench.apply(0, 2, bf16(1.0f));
    command.fill_valid = true;
    command.fill_mask = 0xF;
    command.fill_beat = 0;
    command.fill_row = 7;
    bench.cycle(command);
  } else if (name == "known_opcode") {
    bench.cycle(bench.apply(0, 2, bf16(1.0f), 0xF, 0));
  } else if (name == "no_overflow") {
    // the skid holds one more vector beyond the buffer entries
    bench.set_ready(0);
    for (int i = 0; i < DRAIN_CREDITS + 2; i++) {
      bench.idle(SLOT_CYCLES);
      Command command;
      command.drain = true;
      command.drain_bag = i;
      bench.cycle(command);
    }
  } else {
    std::printf("unknown rule %s\n", rule);
    return 1;
  }
  bench.idle(2 * SLOT_CYCLES + 8);
  std::printf("rule %s broken without an assertion\n", rule);
  return 1;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  Verilated::randReset(2);
  Verilated::randSeed(int(seed));
  Bench bench(seed);
  if (argc > 2 && argv[2][0] != '+') {
    bench.reset();
    return break_contract(bench, argv[2]);
  }
  std::vector<std::pair<const char*, int>> results;
  auto run = [&](const char* name, auto body) {
    int before = bench.failures();
    body();
    bench.settle();
    results.push_back({name, bench.failures() - before});
  };

  bench.reset();
  std::vector<uint16_t> rows(64 * 16);

  run("fill and apply, all partitions", [&] {
    fill_constant_rows(bench, rows.data(), 16);
    bench.issue_apply(0, 0, bf16(1.0f));
    bench.issue_apply(1, 0, bf16(0.5f));
    bench.issue_apply(2, 1, bf16(-2.0f));
    bench.issue_drain(0);
    bench.issue_drain(1);
  });

  // a slot that held 3.0 gets samples 2.0 and 5.0 and must read 7.0
  run("DR-1 reused slot starts from zero", [&] {
    uint16_t three[64], two[64], five[64];
    for (int d = 0; d < 64; d++) {
      three[d] = bf16(3.0f);
      two[d] = bf16(2.0f);
      five[d] = bf16(5.0f);
    }
    bench.fill_row(20, three);
    bench.fill_row(21, two);
    bench.fill_row(22, five);
    bench.issue_apply(20, 7, bf16(1.0f));
    bench.issue_drain(7);
    bench.issue_apply(21, 7, bf16(1.0f));
    bench.issue_apply(22, 7, bf16(1.0f));
    bench.issue_drain(7);
  });

  // the first sample of the bag is dropped for parity in partition 2, a later
  // sample opens the slot there, and the replay after the refetch adds
  run("DR-1 first sample dropped for parity", [&] {
    uint16_t three[64], two[64], five[64];
    for (int d = 0; d < 64; d++) {
      three[d] = bf16(3.0f);
      two[d] = bf16(2.0f);
      five[d] = bf16(5.0f);
    }
    bench.fill_row(23, three);
    bench.issue_apply(23, 9, bf16(1.0f));
    bench.issue_drain(9);
    bench.fill_row(24, two, 2);
    bench.fill_row(25, five);
    int dropped_token = bench.issue_apply(24, 9, bf16(1.0f));
    bench.idle(4);
    bench.check(bench.status_error(dropped_token, 2), "parity error reported by partition 2");
    bench.check(!bench.status_error(dropped_token, 0), "no parity error in partition 0");
    bench.check(!bench.open(2, 9) && bench.open(0, 9), "dropped sample opens nothing");
    bench.issue_apply(25, 9, bf16(1.0f));
    bench.check(bench.open(2, 9), "later sample opens the slot");
    bench.refill_part(24, two, 2);
    bench.issue_apply(24, 9, bf16(1.0f), 1 << 2);
    bench.issue_drain(9);
  });

  run("bypass rows", [&] {
    uint16_t dimensions[64];
    bench.random_row(dimensions);
    bench.fill_bypass(dimensions);
    bench.issue_apply(0, 3, bf16(1.5f), 0xF, OP_BYPASS);
    bench.fill_row(5, dimensions, 1);
    bench.issue_apply(5, 3, bf16(1.0f), 0xF, OP_BYPASS);
    bench.refill_part(5, dimensions, 3, true);
    bench.issue_apply(0, 3, bf16(1.0f), 1 << 3, OP_BYPASS);
    bench.issue_drain(3);
  });

  run("back-to-back slots on one bag, drain in the next slot", [&] {
    for (int i = 0; i < 12; i++) {
      bench.issue_apply(i % 16, 11, bf16(1.0f + i / 8.0f));
    }
    bench.issue_drain(11);
    bench.issue_apply(3, 12, bf16(-1.0f));
    bench.issue_drain(12);
    bench.issue_drain(12);
  });

  run("drain with a row command in the same cycle", [&] {
    bench.issue_apply(2, 13, bf16(1.0f));
    bench.wait_credit();
    bench.wait_slot();
    Command command = bench.apply(3, 14, bf16(2.0f));
    command.drain = true;
    command.drain_bag = 13;
    bench.cycle(command);
    bench.issue_apply(4, 14, bf16(1.0f));
    bench.issue_drain(14);
  });

  run("chain back-pressure with the drain buffer full", [&] {
    bench.set_ready(0);
    for (int bag = 0; bag < 4; bag++) {
      bench.issue_apply(bag, 16 + bag, bf16(1.0f));
      bench.issue_drain(16 + bag);
    }
    bench.idle(40);
    bench.set_ready(20);
    bench.idle(200);
  });

  run("special values", [&] {
    uint16_t big[64], odd[64];
    for (int d = 0; d < 64; d++) {
      big[d] = d % 2 ? 0x7F00 : 0xFF00;
      odd[d] = bench.random_value();
    }
    odd[0] = 0x7F80;
    odd[1] = 0x0001;
    odd[2] = 0x7FC1;
    bench.fill_row(30, big);
    bench.fill_row(31, odd);
    bench.issue_apply(30, 20, 0x7F00);
    bench.issue_apply(30, 20, 0x7F00);
    bench.issue_apply(31, 21, 0x0000);
    bench.issue_apply(31, 22, 0x0040);
    bench.issue_apply(31, 22, 0x8040);
    bench.issue_drain(20);
    bench.issue_drain(21);
    bench.issue_drain(22);
  });

  // the largest finite sum plus half its last place rounds up to infinity
  run("sum that rounds up past the largest finite value", [&] {
    uint16_t one[64];
    for (int d = 0; d < 64; d++) {
      one[d] = d % 2 ? bf16(1.0f) : bf16(-1.0f);
    }
    bench.fill_row(34, one);
    bench.issue_apply(34, 25, 0x7F7F);
    bench.issue_apply(34, 25, 0x7B7F);
    bench.issue_apply(34, 25, 0x777F);
    bench.issue_drain(25);
    bench.issue_apply(34, 25, 0x7F7F);
    bench.issue_apply(34, 25, 0x7B7F);
    bench.issue_apply(34, 25, 0x777F);
    bench.issue_apply(34, 25, 0x7300);
    bench.issue_drain(25);
  });

  // 1.75 and -1.0 times the smallest normal cancel by one place into a
  // subnormal, which must flush to zero
  run("sums that cancel below the smallest normal", [&] {
    uint16_t high[64], low[64];
    for (int d = 0; d < 64; d++) {
      high[d] = d % 3 ? bf16(1.75f) : bf16(1.5f);
      low[d] = d % 2 ? bf16(-1.0f) : bf16(-1.25f);
    }
    bench.fill_row(32, high);
    bench.fill_row(33, low);
    bench.issue_apply(32, 23, 0x0080);
    bench.issue_apply(33, 23, 0x0080);
    bench.issue_drain(23);
    bench.issue_apply(33, 24, 0x8080);
    bench.issue_apply(32, 24, 0x8080);
    bench.issue_drain(24);
  });

  run("random traffic, free chain", [&] {
    for (int row = 32; row < 64; row++) {
      uint16_t dimensions[64];
      bench.random_row(dimensions);
      bench.fill_row(row, dimensions);
      bench.mark_row_ready(row);
    }
    bench.expect_full_rate(true);
    bench.random_traffic(60000, 100);
    bench.drain_all();
    bench.settle();
    bench.expect_full_rate(false);
  });

  run("random traffic, chain stalls", [&] {
    bench.random_traffic(60000, 35);
    bench.drain_all();
  });

  int failed = 0;
  for (auto& result : results) {
    std::printf("%-58s %s\n", result.first, result.second ? "FAIL" : "pass");
    failed += result.second != 0;
  }
  std::printf("LANES %d: %ld checks, %ld statuses, %ld accumulator writes, %ld chain beats\n", TB_LANES,
              bench.checks(), bench.statuses(), bench.writes(), bench.beats());
  std::printf("%d passed, %d failed\n", int(results.size()) - failed, failed);
  return failed ? 1 : 0;
}
