#include <chrono>
#include <climits>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <dirent.h>
#include <map>
#include <set>
#include <fstream>
#include <functional>
#include <sstream>
#include <tuple>

#include "engine_bench.h"
#include "verilated.h"

using engine_tb::Bench;

namespace {

// SERVICES
// Limits chosen so that every reason occurs: a zero rate limit, limits a
// few SYNs deep, ordinary limits and the never-exceeded 4095 and 255.
struct Service {
  uint16_t index;
  uint16_t rate_limit;
  uint8_t half_open_limit;
  uint8_t actions[4];   // new, rate, half-open, untracked
};

const Service kServices[] = {
    {1, 512, 16, {0, 2, 1, 1}},  {2, 48, 255, {0, 2, 1, 1}},   {3, 4095, 2, {1, 0, 2, 3}},
    {4, 0, 8, {0, 1, 1, 2}},     {5, 4095, 0, {2, 3, 1, 0}},   {6, 100, 4, {3, 2, 1, 1}},
    {7, 4095, 255, {0, 0, 0, 0}}, {8191, 31, 1, {1, 3, 2, 1}}, {4096, 4080, 254, {0, 2, 1, 2}},
};

struct Traffic {
  unsigned ops = 1000;
  double gap = 0.0;             // chance of an idle cycle before an op
  unsigned max_gap = 4;
  double ready = 1.0;           // chance that verdict_ready is high in a cycle
  double stall = 0.0;           // chance of a long verdict_ready stall
  unsigned buckets = 8;
  unsigned sources_per_bucket = 6;
  bool spoofed = false;         // a fresh random source for every op
  bool one_source = false;
  double weights[6] = {0.55, 0.2, 0.15, 0.1, 0.0, 0.0};   // SYN, COMPLETE, CLOSE, AGE, PROBE, FORGET
  double time_step = 0.02;      // chance per op of moving now
  unsigned max_step = 3;
  int service = -1;             // fixed service, or random when negative
  unsigned reset_every = 0;     // mean cycles between resets, none when zero
  bool one_source_op = false;   // a source op waits while another is outstanding, as at the top level
};

struct Figures {
  uint64_t ops = 0;
  uint64_t cycles = 0;
};

class Generator {
 public:
  Generator(Bench& bench, std::mt19937_64& random, const Traffic& traffic, uint16_t& now)
      : bench_(bench), random_(random), traffic_(traffic), now_(now) {
    std::uniform_int_distribution<uint32_t> bucket(0, bench.usable_buckets() - 1);
    std::uniform_int_distribution<uint32_t> fingerprint(0, 0xFFFFFFF);
    for (unsigned b = 0; b < traffic.buckets; ++b) {
      uint32_t chosen = bucket(random_);
      for (unsigned s = 0; s < traffic.sources_per_bucket; ++s) sources_.push_back({chosen, fingerprint(random_)});
    }
  }

  ddos::Op next() {
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    if (unit(random_) < traffic_.time_step)
      now_ = (now_ + 1 + random_() % traffic_.max_step) & 0x3FF;

    ddos::Op op;
    double pick = unit(random_);
    op.kind = ddos::OP_AGE;
    for (unsigned kind = 0; kind < 6; ++kind) {
      if (pick < traffic_.weights[kind]) {
        op.kind = kind;
        break;
      }
      pick -= traffic_.weights[kind];
    }

    if (traffic_.spoofed) {
      op.bucket = random_() % bench_.usable_buckets();
      op.fingerprint = random_() & 0xFFFFFFF;
    } else {
      const auto& source = traffic_.one_source ? sources_[0] : sources_[random_() % sources_.size()];
      op.bucket = source.first;
      op.fingerprint = source.second;
    }
    op.now = now_;
    if (op.kind == ddos::OP_AGE) {
      op.fingerprint = 0;
      return op;
    }
    if (op.kind == ddos::OP_PROBE || op.kind == ddos::OP_FORGET) return op;

    const Service& service = traffic_.service >= 0 ? kServices[traffic_.service]
                                                   : kServices[random_() % (sizeof kServices / sizeof kServices[0])];
    op.tag = bench_.next_tag();
    op.service = service.index;
    op.port = random_() & 0xFF;
    op.rate_limit = service.rate_limit;
    op.half_open_limit = service.half_open_limit;
    op.new_action = service.actions[0];
    op.rate_action = service.actions[1];
    op.half_open_action = service.actions[2];
    op.untracked_action = service.actions[3];
    return op;
  }

 private:
  Bench& bench_;
  std::mt19937_64& random_;
  const Traffic& traffic_;
  uint16_t& now_;
  std::vector<std::pair<uint32_t, uint32_t>> sources_;
};

// RUNNER
struct Runner {
  Bench& bench;
  std::string only;   // run only tests whose name contains this
  std::mt19937_64 random;
  uint16_t now = 0;
  unsigned passed = 0;
  unsigned failed = 0;

  // Drives one traffic pattern and returns the accepted ops and the cycles
  // from the first to the last acceptance.
  Figures drive(const Traffic& traffic) {
    Generator generator(bench, random, traffic, now);
    std::uniform_real_distribution<double> unit(0.0, 1.0);
    unsigned sent = 0;
    unsigned gap = 0;
    unsigned stall = 0;
    uint64_t start = bench.ops_accepted;
    uint64_t first_cycle = 0;
    uint64_t reset_at = traffic.reset_every ? bench.cycle() + 1 + random() % (2 * traffic.reset_every) : 0;
    uint64_t waiting = 0;   // cycles the presented op has waited

    bool held = false;   // a source op waiting for the one before it
    ddos::Op held_op;
    uint64_t held_cycles = 0;
    while (sent < traffic.ops || !bench.op_slot_free() || held) {
      if (waiting > 3000) {
        bench.fail("op not accepted for 3000 cycles, stimulus stopped");
        bench.withdraw_all();
        break;
      }
      held_cycles = held ? held_cycles + 1 : 0;
      if (held_cycles > 3000) {
        bench.fail("source op held for 3000 cycles behind one whose result or written pulse never came, "
                   "stimulus stopped");
        break;
      }
      if (bench.op_slot_free() && (sent < traffic.ops || held)) {
        if (gap == 0 && traffic.gap > 0 && unit(random) < traffic.gap) gap = 1 + random() % traffic.max_gap;
        if (gap > 0) {
          --gap;
        } else if (held && !bench.source_op_outstanding()) {
          bench.offer(held_op);
          held = false;
        } else if (sent < traffic.ops) {
          ddos::Op op = generator.next();
          ++sent;
          bool source = op.kind == ddos::OP_PROBE || op.kind == ddos::OP_FORGET;
          if (source && traffic.one_source_op && (held || bench.source_op_outstanding())) {
            if (!held) held_op = op;
            held = true;
          } else {
            bench.offer(op);
          }
        }
      }

      if (stall > 0)
        --stall;
      else if (traffic.stall > 0 && unit(random) < traffic.stall)
        stall = 10 + random() % 60;
      bench.set_verdict_ready(stall == 0 && unit(random) < traffic.ready);

      if (reset_at && bench.cycle() >= reset_at) {
        apply_reset(1 + random() % 8);
        reset_at = bench.cycle() + 1 + random() % (2 * traffic.reset_every);
        continue;
      }

      uint64_t before = bench.ops_accepted;
      bool presented = !bench.op_slot_free();
      bench.tick();
      if (before - start == 0 && bench.ops_accepted - start == 1) first_cycle = bench.cycle();
      waiting = (presented && bench.ops_accepted == before && !bench.clear_busy()) ? waiting + 1 : 0;
    }
    Figures figures;
    figures.ops = bench.ops_accepted - start;
    figures.cycles = bench.cycle() - first_cycle + 1;
    return figures;
  }

  // The checks run while rst is still high, once the controller has
  // finished the beats it had taken, so that an op held on the port is
  // accepted in the first cycle after the release. A pulse shorter than
  // that is followed by idle cycles instead.
  void apply_reset(unsigned cycles) {
    const unsigned settle = 4;
    bench.set_reset(true);
    bench.run(std::min(cycles, settle));
    if (cycles < settle) {
      bench.set_reset(false);
      bool held = !bench.op_slot_free();
      ddos::Op op;
      if (held) bench.withdraw(&op);
      bench.run(settle - cycles);
      bench.after_reset_checks();
      if (held) bench.offer(op);
      return;
    }
    bench.after_reset_checks();
    bench.run(cycles - settle);
    bench.set_reset(false);
  }

  void finish(const std::string& name, const std::string& figures, bool counts = true) {
    bench.drain();
    if (counts) bench.check_counts();
    bench.check_table();
    bool ok = bench.test_errors() == 0;
    std::printf("%s %s%s%s (%.1f s)\n", ok ? "PASS" : "FAIL", name.c_str(), figures.empty() ? "" : "  ", figures.c_str(),
                bench.test_seconds());
    std::fflush(stdout);
    if (ok)
      ++passed;
    else {
      ++failed;
      bench.recover();
    }
  }

  std::string latency_text() const {
    if (!bench.latency.count) return "no verdicts";
    char text[128];
    std::snprintf(text, sizeof text, "latency %llu..%llu mean %.1f cycles",
                  static_cast<unsigned long long>(bench.latency.minimum),
                  static_cast<unsigned long long>(bench.latency.maximum),
                  double(bench.latency.sum) / bench.latency.count);
    return text;
  }

  static std::string rate_text(const Figures& figures) {
    char text[96];
    std::snprintf(text, sizeof text, "%llu ops in %llu cycles, %.3f ops/cycle",
                  static_cast<unsigned long long>(figures.ops), static_cast<unsigned long long>(figures.cycles),
                  figures.cycles ? double(figures.ops) / figures.cycles : 0.0);
    return text;
  }

  // TESTS
  void reset_and_clear(bool full_check) {
    bench.begin_test("clear");
    bench.set_reset(true);
    bench.run(4);
    bench.set_reset(false);
    bench.run(2);
    bench.reset_counters();

    auto start = std::chrono::steady_clock::now();
    bench.start_clear();
    bench.tick();
    uint64_t limit = bench.cycle() + bench.clear_pairs() + 10000;

    // an op offered during the clear waits for its end
    ddos::Op probe;
    probe.kind = ddos::OP_SYN;
    probe.bucket = 0;
    probe.fingerprint = 0x1234567;
    probe.tag = bench.next_tag();
    probe.rate_limit = 512;
    probe.half_open_limit = 16;
    bool offered = false;
    while (bench.clear_busy() && bench.cycle() < limit) {
      if (!offered && bench.cycle() > bench.clear_start_cycle + 16) {
        bench.offer(probe);
        offered = true;
      }
      bench.tick();
      if (bench.clear_busy() && bench.ops_accepted) {
        bench.fail("op accepted while clear_busy is high");
        break;
      }
    }
    auto seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    if (bench.clear_busy()) bench.fail("clear_busy still high after the time-out");
    if (bench.clear_pairs_seen != bench.clear_pairs())
      bench.fail("clear wrote " + std::to_string(bench.clear_pairs_seen) + " pairs, expected " +
                 std::to_string(bench.clear_pairs()));
    bench.drain();
    uint64_t busy = bench.clear_end_cycle - bench.clear_start_cycle;
    bench.check_well_formed(0, bench.clear_pairs() * 2);
    unsigned nonzero = 0;
    for (uint32_t address = 0; address < (full_check ? bench.clear_pairs() * 2 : 4096u); ++address)
      if (!(bench.peek(address) == ddos::Word72{}) && !bench.touched.count(address / 4) && nonzero++ < 3)
        bench.fail("word " + std::to_string(address) + " not zero after the clear");
    char figures[160];
    std::snprintf(figures, sizeof figures, "%u pairs, clear_busy %llu cycles, %.1f s, %.0f cycles/s",
                  bench.clear_pairs(), static_cast<unsigned long long>(busy), seconds, busy / seconds);
    finish("clear", figures);
  }

  bool wanted(const std::string& name) const { return only.empty() || name.find(only) != std::string::npos; }

  void mix(const std::string& name, Traffic traffic) {
    if (!wanted(name)) return;
    bench.begin_test(name);
    Figures figures = drive(traffic);
    finish(name, rate_text(figures) + ", " + latency_text(), traffic.reset_every == 0);
  }

  void flood(const std::string& name, Traffic traffic) {
    if (!wanted(name)) return;
    bench.begin_test(name);
    Figures figures = drive(traffic);
    finish(name, rate_text(figures) + ", " + latency_text());
  }

  // Two ops on one source, then two on one bucket from different sources,
  // at every distance from 1 to 12 cycles.
  void distances() {
    if (!wanted("distances")) return;
    bench.begin_test("distances");
    Traffic traffic;
    traffic.buckets = 2;
    traffic.sources_per_bucket = 5;
    Generator generator(bench, random, traffic, now);
    for (unsigned round = 0; round < 40; ++round)
      for (unsigned distance = 1; distance <= 12; ++distance) {
        ddos::Op first = generator.next();
        ddos::Op second = generator.next();
        if (round % 2) {
          second.bucket = first.bucket;
          second.fingerprint = first.fingerprint ^ (1 + round);
        } else {
          second.bucket = first.bucket;
          second.fingerprint = first.fingerprint;
        }
        bench.offer(first);
        while (!bench.op_slot_free()) bench.tick();
        bench.run(distance - 1);
        bench.offer(second);
        while (!bench.op_slot_free()) bench.tick();
        bench.run(random() % 20);
      }
    finish("distances", latency_text());
  }

  // A single op, then silence: its write waits for a partner and goes alone.
  void lone_write() {
    if (!wanted("lone_write")) return;
    bench.begin_test("lone_write");
    Traffic traffic;
    traffic.buckets = 4;
    traffic.weights[0] = 0.5;
    traffic.weights[1] = 0.5;
    traffic.weights[2] = 0.0;
    traffic.weights[3] = 0.0;
    traffic.service = 6;
    Generator generator(bench, random, traffic, now);
    uint64_t worst = 0;
    for (unsigned round = 0; round < 12; ++round) {
      bench.drain();
      uint64_t lone_before = bench.lone_writes;
      bench.offer(generator.next());
      bench.run(60);
      if (bench.lone_writes != lone_before + 1) {
        bench.fail("a single op gave " + std::to_string(bench.lone_writes - lone_before) + " lone write commands");
        continue;
      }
      uint64_t wait = bench.last_lone_write_cycle - bench.last_op_done_cycle;
      worst = std::max(worst, wait);
      if (wait > 8 + 4)
        bench.fail("lone write issued " + std::to_string(wait) + " cycles after its decision");
    }
    finish("lone_write", "decision to lone write at most " + std::to_string(worst) + " cycles, " + latency_text());
  }

  void clear_mid_traffic() {
    if (!wanted("clear_mid_traffic")) return;
    bench.begin_test("clear_mid_traffic");
    Traffic traffic;
    traffic.ops = 300;
    traffic.gap = 0.3;
    Figures figures = drive(traffic);
    bench.start_clear();
    bench.tick();
    traffic.ops = 200;
    drive(traffic);   // accepted only after the clear
    uint64_t busy = bench.clear_end_cycle - bench.clear_start_cycle;
    if (bench.clear_pairs_seen != bench.clear_pairs())
      bench.fail("clear wrote " + std::to_string(bench.clear_pairs_seen) + " pairs");
    finish("clear_mid_traffic", "clear_busy " + std::to_string(busy) + " cycles");
  }

  // DIRECTED OPS
  // The directed tests draw from their own generator and run after the
  // second clear, so the tests before them keep their stimulus.
  std::mt19937_64 directed{1};
  std::set<uint32_t> directed_buckets;
  uint32_t fresh_next = 0;

  // A bucket that is empty in the model and not yet used by a directed test.
  uint32_t fresh_bucket() {
    uint32_t buckets = bench.usable_buckets();
    if (!fresh_next) fresh_next = buckets / 2;
    for (uint32_t n = 0; n < buckets; ++n) {
      uint32_t bucket = fresh_next;
      fresh_next = (fresh_next + 1) % buckets;
      bool empty = true;
      for (uint32_t way = 0; way < 4; ++way) empty = empty && bench.model.word(0, bucket * 4 + way) == ddos::Word72{};
      if (empty && directed_buckets.insert(bucket).second) {
        bench.touched.insert(bucket);
        return bucket;
      }
    }
    bench.fail("no empty bucket left");
    return 0;
  }

  uint32_t fresh_source() { return directed() & 0xFFFFFFF; }

  static ddos::Op lookup(uint8_t kind, uint32_t bucket, uint32_t fingerprint, uint16_t tick, const Service& service,
                         uint32_t tag) {
    ddos::Op op;
    op.kind = kind;
    op.bucket = bucket;
    op.fingerprint = fingerprint & 0xFFFFFFF;
    op.now = tick & 0x3FF;
    op.tag = tag;
    op.service = service.index;
    op.rate_limit = service.rate_limit;
    op.half_open_limit = service.half_open_limit;
    op.new_action = service.actions[0];
    op.rate_action = service.actions[1];
    op.half_open_action = service.actions[2];
    op.untracked_action = service.actions[3];
    return op;
  }

  ddos::Op lookup(uint8_t kind, uint32_t bucket, uint32_t fingerprint, uint16_t tick,
                  const Service& service = kServices[0]) {
    return lookup(kind, bucket, fingerprint, tick, service, bench.next_tag());
  }

  static ddos::Op age(uint32_t bucket, uint16_t tick) {
    ddos::Op op;
    op.kind = ddos::OP_AGE;
    op.bucket = bucket;
    op.now = tick & 0x3FF;
    return op;
  }

  // Offers the op from the given cycle on and returns its op index.
  uint64_t send_at(const ddos::Op& op, uint64_t cycle) {
    while (bench.cycle() < cycle) bench.tick();
    uint64_t index = bench.next_op_index();
    bench.offer(op);
    for (unsigned wait = 0; !bench.op_slot_free(); ++wait) {
      if (wait > 3000) {
        bench.fail("op not accepted for 3000 cycles: " + engine_tb::describe(op));
        bench.withdraw_all();
        break;
      }
      bench.tick();
    }
    return index;
  }

  uint64_t send(const ddos::Op& op) { return send_at(op, bench.cycle()); }

  bool wait_done(uint64_t index, uint64_t timeout = 2000) {
    for (uint64_t n = 0; n < timeout && !bench.done_cycle_of(index); ++n) bench.tick();
    if (!bench.done_cycle_of(index)) bench.fail("op " + std::to_string(index) + " not decided");
    return bench.done_cycle_of(index) != 0;
  }

  unsigned ways_holding(uint32_t bucket, uint32_t fingerprint) {
    unsigned ways = 0;
    for (const auto& word : bench.peek_bucket(bucket)) {
      ddos::Entry entry = ddos::entry_unpack(word);
      if (entry.valid && entry.fingerprint == (fingerprint & 0xFFFFFFF)) ++ways;
    }
    return ways;
  }

  std::vector<engine_tb::Command> reads_of(uint32_t bucket) const {
    std::vector<engine_tb::Command> reads;
    for (const auto& command : bench.commands)
      if (!command.write && command.address[0] / 4 == bucket) reads.push_back(command);
    return reads;
  }

  std::vector<engine_tb::Command> writes_of(uint32_t bucket) const {
    std::vector<engine_tb::Command> writes;
    for (const auto& command : bench.commands)
      if (command.write && ((command.beats & 1 && command.address[0] / 4 == bucket) ||
                            (command.beats & 2 && command.address[1] / 4 == bucket)))
        writes.push_back(command);
    return writes;
  }

  void start_recording() {
    bench.record_commands = true;
    bench.commands.clear();
    bench.read_returns.clear();
    bench.issue_trace.clear();
  }

  // Read latency R of the pair presented in the given cycle, from the order
  // of presented reads and returned pairs.
  uint64_t read_latency(uint64_t presented) const {
    size_t order = 0;
    while (order < bench.commands.size() && bench.commands[order].cycle != presented) ++order;
    size_t pair = 0;
    for (size_t n = 0; n < order; ++n) pair += !bench.commands[n].write;
    if (order == bench.commands.size() || pair >= bench.read_returns.size()) return 0;
    return bench.read_returns[pair] - presented;
  }

  // FOLDED ENGINE
  // One source at the descriptor link's 24M/s, an op every 25/9 core cycles,
  // so seven of nine ops follow their predecessor by three cycles. Now moves
  // one tick every 12 ops, so the rate crosses the limit of 2,000 once per
  // epoch and a slow rate shows up as late RATE verdicts.
  void one_source_24m(unsigned ops) {
    const std::string name = "one_source_24m";
    if (!wanted(name)) return;
    bench.begin_test(name);
    const Service service{9, 2000, 150, {0, 1, 2, 1}};
    uint32_t bucket = fresh_bucket();
    uint32_t fingerprint = fresh_source();
    auto reasons_before = bench.reasons;

    uint64_t start = bench.cycle() + 1;
    uint64_t first = bench.next_op_index();
    unsigned held = 0;
    for (unsigned k = 0; k < ops; ++k) {
      uint64_t due = start + uint64_t{k} * 25 / 9;
      uint64_t index = send_at(lookup(ddos::OP_SYN, bucket, fingerprint, 200 + k / 12, service), due);
      if (bench.accept_cycle_of(index) != due) ++held;
    }
    bench.drain();

    std::map<uint64_t, unsigned> gaps;
    for (unsigned k = 1; k < ops; ++k)
      ++gaps[bench.done_cycle_of(first + k) - bench.done_cycle_of(first + k - 1)];
    uint64_t span = bench.done_cycle_of(first + ops - 1) - bench.done_cycle_of(first);
    double rate = span ? double(ops - 1) / span : 0.0;
    if (held) bench.fail(std::to_string(held) + " ops not accepted in their cycle");
    if (gaps.count(1)) bench.fail(std::to_string(gaps[1]) + " ops decided one cycle after the one before");
    if (gaps[3] * 2 < ops - 1)
      bench.fail("only " + std::to_string(gaps[3]) + " of " + std::to_string(ops - 1) +
                 " decisions three cycles after the one before");

    char figures[96];
    std::snprintf(figures, sizeof figures, "%u ops, decided at %.3f ops/cycle (%.2fM/s), op_done gaps", ops, rate,
                  rate * 200.0 / 3.0);
    std::string text = figures;
    for (const auto& gap : gaps) text += " " + std::to_string(gap.first) + ":" + std::to_string(gap.second);
    uint64_t rate_verdicts = bench.reasons[ddos::RATE] - reasons_before[ddos::RATE];
    uint64_t known_verdicts = bench.reasons[ddos::KNOWN] - reasons_before[ddos::KNOWN];
    text += ", RATE " + std::to_string(rate_verdicts) + " KNOWN " + std::to_string(known_verdicts);
    finish(name, text + ", " + latency_text());
  }

  // Two ops of one source on a bucket with no entry, the first held in the
  // issue stage by the write commands of misses on other buckets while the
  // second compares. A write command presented in cycle t blocks the
  // allocations of cycles t - 1 and t, so with the first op in the issue
  // stage from a + 3 a lone write or a write pair presented at a + 3 or a + 4
  // holds it for one or two cycles, and two write pairs in a row (an AGE
  // op's four beats) presented from a + 3 or a + 4 hold it for two or three.
  // The second op meets the wait if it reaches the compare stage in one of
  // those cycles, that is 1 to W cycles behind the first for a wait of W.
  // That gives eleven positions, each run with a SYN and with another kind
  // as the second op, and each must show the meeting in the issue probe.
  void coalesce_behind_write_pair() {
    const std::string name = "coalesce_behind_write_pair";
    if (!wanted(name)) return;
    bench.begin_test(name);

    // WRITERS
    // Each pattern is timed alone first, from its first acceptance to its
    // first write command.
    struct Writer {
      const char* name;
      unsigned commands;
      unsigned beats;
      uint64_t delay;
    };
    Writer writers[3] = {{"lone write", 1, 1, 0}, {"write pair", 1, 3, 0}, {"two write pairs", 2, 3, 0}};
    auto send_writers = [&](unsigned pattern, uint64_t start) {
      std::vector<uint32_t> buckets;
      if (pattern == 2) {
        buckets.push_back(fresh_bucket());
        send_at(age(buckets[0], 100), start);
        return buckets;
      }
      for (unsigned n = 0; n < pattern + 1; ++n) {
        buckets.push_back(fresh_bucket());
        send_at(lookup(ddos::OP_SYN, buckets[n], fresh_source(), 100), start + n);
      }
      return buckets;
    };
    auto writes_by = [&](const std::vector<uint32_t>& buckets) {
      std::vector<engine_tb::Command> writes;
      for (const auto& command : bench.commands) {
        if (!command.write) continue;
        bool ours = false;
        for (uint32_t bucket : buckets)
          ours = ours || command.address[0] / 4 == bucket || ((command.beats & 2) && command.address[1] / 4 == bucket);
        if (ours) writes.push_back(command);
      }
      return writes;
    };

    std::string timing;
    for (unsigned pattern = 0; pattern < 3; ++pattern) {
      bench.drain();
      start_recording();
      uint64_t start = bench.cycle() + 1;
      auto buckets = send_writers(pattern, start);
      bench.drain();
      auto writes = writes_by(buckets);
      bool shaped = writes.size() == writers[pattern].commands;
      for (size_t n = 0; shaped && n < writes.size(); ++n)
        shaped = writes[n].beats == writers[pattern].beats && writes[n].cycle == writes[0].cycle + n;
      if (!shaped) {
        bench.fail(std::string("the ") + writers[pattern].name + " pattern gave " + std::to_string(writes.size()) +
                   " write commands of another shape");
        bench.record_commands = false;
        finish(name, "");
        return;
      }
      writers[pattern].delay = writes[0].cycle - start;
      timing += std::string(pattern ? ", " : "") + writers[pattern].name + " at +" + std::to_string(writes[0].cycle - start);
    }

    // POSITIONS
    struct Position {
      unsigned pattern;
      unsigned presented;   // first write command at a + presented
      unsigned wait;
      unsigned distance;
    };
    std::vector<Position> positions;
    for (unsigned pattern = 0; pattern < 3; ++pattern)
      for (unsigned presented = 3; presented <= 4; ++presented) {
        unsigned wait = presented - 3 + writers[pattern].commands;
        for (unsigned distance = 1; distance <= wait; ++distance) positions.push_back({pattern, presented, wait, distance});
      }

    const char* kind_names[] = {"SYN", "COMPLETE", "CLOSE", "AGE"};
    unsigned rounds = 0, met = 0;
    bool stuck = false;
    std::map<unsigned, unsigned> met_by_wait;
    std::set<uint64_t> first_reads;
    for (size_t index = 0; index < positions.size() && !stuck; ++index)
      for (unsigned pass = 0; pass < 2 && !stuck; ++pass) {
        const Position& position = positions[index];
        uint8_t kind = pass == 0 ? ddos::OP_SYN : 1 + index % 3;
        ++rounds;
        bench.drain();
        start_recording();
        uint64_t start = bench.cycle() + 1;
        auto writer_buckets = send_writers(position.pattern, start);
        uint32_t bucket = fresh_bucket();
        uint32_t fingerprint = fresh_source();
        uint64_t a = start + writers[position.pattern].delay - position.presented;
        uint64_t first = send_at(lookup(ddos::OP_SYN, bucket, fingerprint, 100), a);
        ddos::Op op = kind == ddos::OP_AGE ? age(bucket, 100) : lookup(kind, bucket, fingerprint, 100);
        uint64_t second = send_at(op, a + position.distance);
        stuck = !bench.drain();

        std::string where = std::string(writers[position.pattern].name) + " at a + " +
                            std::to_string(position.presented) + ", " + kind_names[kind] + " " +
                            std::to_string(position.distance) + " behind: ";
        if (bench.accept_cycle_of(first) != a || bench.accept_cycle_of(second) != a + position.distance)
          bench.fail(where + "the ops were not accepted in their cycles");
        auto writes = writes_by(writer_buckets);
        if (writes.empty() || writes[0].cycle != a + position.presented)
          bench.fail(where + "the first write command came at a + " +
                     (writes.empty() ? std::string("?") : std::to_string(writes[0].cycle - a)));

        // The first op waits in the issue stage from a + 3 and allocates in
        // the cycle in which the second op moves on to take its entry.
        uint64_t allocated = 0;
        unsigned waited = 0, blocked = 0, compared = 0;
        bool joined = false;
        for (const auto& sample : bench.issue_trace) {
          if (sample.first < a + 3) continue;
          if (sample.first != a + 3 + waited) break;
          if (sample.second & 2) {
            allocated = sample.first;
            joined = (sample.second & 4) && (sample.second & 8);
            break;
          }
          if (!(sample.second & 1)) break;
          ++waited;
          blocked += (sample.second & 0x30) != 0;
          compared += (sample.second & 4) != 0;
        }
        bool meeting = allocated && joined && compared > 0 && blocked == waited;
        if (allocated != a + 3 + position.wait || waited != position.wait || blocked != waited)
          bench.fail(where + "the first op waited " + std::to_string(waited) + " cycles in the issue stage (" +
                     std::to_string(blocked) + " behind a write) and " +
                     (allocated ? "allocated at a + " + std::to_string(allocated - a) : std::string("did not allocate")) +
                     ", expected a wait of " + std::to_string(position.wait));
        if (compared != position.wait - position.distance + 1)
          bench.fail(where + "the second op compared in " + std::to_string(compared) + " cycles of the wait, expected " +
                     std::to_string(position.wait - position.distance + 1));
        if (!joined) bench.fail(where + "the second op did not move on in the first op's allocation cycle");
        if (meeting) {
          ++met;
          ++met_by_wait[position.wait];
        }

        auto reads = reads_of(bucket);
        if (reads.size() != 2)
          bench.fail(where + std::to_string(reads.size()) + " read pairs of the bucket, one read is 2 pairs");
        else
          first_reads.insert(reads[0].cycle - a);
        if (allocated && !reads.empty() && reads[0].cycle != allocated + 1)
          bench.fail(where + "first read at a + " + std::to_string(reads[0].cycle - a) + ", a cycle after the allocation expected");
        if (kind == ddos::OP_SYN) {
          unsigned ways = ways_holding(bucket, fingerprint);
          if (ways != 1) bench.fail(where + "the source is in " + std::to_string(ways) + " ways");
        }
      }
    bench.record_commands = false;
    if (stuck) bench.fail("the sweep stopped at an engine that did not drain");
    if (met != rounds) bench.fail(std::to_string(rounds - met) + " of " + std::to_string(rounds) + " rounds made no meeting");

    std::string text = timing + " of the first acceptance; " + std::to_string(met) + " of " + std::to_string(rounds) +
                       " rounds over " + std::to_string(positions.size()) + " positions met the wait (";
    for (const auto& entry : met_by_wait)
      text += (entry.first == met_by_wait.begin()->first ? "" : ", ") + std::to_string(entry.second) + " with a wait of " +
              std::to_string(entry.first);
    text += "), first read at a +";
    for (uint64_t cycle : first_reads) text += " " + std::to_string(cycle);
    finish(name, text + ", " + latency_text());
  }

  // Ops on one bucket at decision gaps of 2 to 6 cycles. Each train of 17
  // ops holds every ordered pair of SYN, COMPLETE, CLOSE and AGE once. The
  // first train per gap keeps to one source at one tick, the second cycles
  // three sources and moves 23 ticks per op, so that AGE ops clear
  // handshakes and free ways between the lookups.
  void gaps_two_to_six() {
    const std::string name = "gaps_two_to_six";
    if (!wanted(name)) return;
    bench.begin_test(name);
    static const uint8_t kinds[17] = {0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};
    const char* kind_names[] = {"SYN", "COMPLETE", "CLOSE", "AGE"};
    const Service service{3, 4095, 200, {0, 2, 1, 1}};
    std::map<std::tuple<unsigned, unsigned, unsigned>, unsigned> seen;   // gap, earlier kind, later kind
    unsigned held = 0;

    for (unsigned gap = 2; gap <= 6; ++gap)
      for (unsigned train = 0; train < 2; ++train) {
        uint32_t bucket = fresh_bucket();
        uint32_t sources[3];
        for (auto& source : sources) source = fresh_source();
        uint64_t warm = send(lookup(ddos::OP_COMPLETE, bucket, sources[0], 300));
        wait_done(warm);

        // The first op arrives while the warm-up op's write is queued, so
        // the entry is still in flight with its data valid.
        uint64_t start = bench.cycle() + 1;
        std::vector<uint64_t> indices;
        for (unsigned n = 0; n < 17; ++n) {
          uint16_t tick = train ? 300 + 23 * n : 300;
          uint32_t source = train ? sources[n % 3] : sources[0];
          ddos::Op op = kinds[n] == ddos::OP_AGE ? age(bucket, tick) : lookup(kinds[n], bucket, source, tick, service);
          indices.push_back(send_at(op, start + n * gap));
          if (bench.accept_cycle_of(indices.back()) != start + n * gap) ++held;
        }
        bench.drain();
        for (unsigned n = 1; n < 17; ++n) {
          uint64_t apart = bench.done_cycle_of(indices[n]) - bench.done_cycle_of(indices[n - 1]);
          ++seen[{unsigned(apart), kinds[n - 1], kinds[n]}];
        }
      }

    if (held) bench.fail(std::to_string(held) + " ops not accepted in their cycle");
    unsigned found = 0;
    std::string missing;
    for (unsigned gap = 2; gap <= 6; ++gap)
      for (unsigned earlier = 0; earlier < 4; ++earlier)
        for (unsigned later = 0; later < 4; ++later)
          if (seen.count({gap, earlier, later}))
            ++found;
          else if (missing.size() < 300)
            missing += std::string(" ") + std::to_string(gap) + ":" + kind_names[earlier] + ">" + kind_names[later];
    if (found < 80) bench.fail("gap and kind pairs not seen at op_done:" + missing);
    std::string other;
    for (const auto& entry : seen) {
      unsigned apart = std::get<0>(entry.first);
      if (apart < 2 || apart > 6) other += " " + std::to_string(apart);
      if (apart < 2) bench.fail(std::to_string(entry.second) + " ops decided " + std::to_string(apart) +
                                " cycles after the one before");
    }
    finish(name, std::to_string(found) + " of 80 gap and kind pairs seen" +
                     (other.empty() ? "" : ", other gaps" + other) + ", " + latency_text());
  }

  // An entry whose last write beat retires around the compare of a new op
  // on its bucket. The new op either coalesces, or reads the bucket no
  // earlier than five cycles after the write. A miss on another bucket
  // follows it, so an entry freed under the new op is reused at once.
  void retire_before_issue() {
    const std::string name = "retire_before_issue";
    if (!wanted(name)) return;
    bench.begin_test(name);

    // A lone SYN gives the cycle of its write after acceptance.
    bench.drain();
    start_recording();
    uint32_t bucket = fresh_bucket();
    uint64_t index = send(lookup(ddos::OP_SYN, bucket, fresh_source(), 100));
    bench.drain();
    auto writes = writes_of(bucket);
    if (writes.size() != 1) {
      bench.fail("a lone SYN gave " + std::to_string(writes.size()) + " writes of its bucket");
      finish(name, "");
      return;
    }
    uint64_t write_delay = writes[0].cycle - bench.accept_cycle_of(index);

    // Sweep the second op's compare (a + 2) from four cycles before the
    // write to six after it, once with SYN and once with the other kinds.
    // The miss behind can delay the write by a cycle, so outcomes are kept
    // by the compare's distance from the write as it came.
    std::map<int, std::string> outcomes[2];
    uint64_t earliest_read = UINT64_MAX;
    bool stuck = false;
    for (unsigned pass = 0; pass < 2 && !stuck; ++pass)
      for (int offset = -4; offset <= 6 && !stuck; ++offset) {
        bench.drain();
        start_recording();
        bucket = fresh_bucket();
        uint32_t fingerprint = fresh_source();
        uint64_t start = bench.cycle() + 1;
        send_at(lookup(ddos::OP_SYN, bucket, fingerprint, 100), start);
        uint8_t kind = pass == 0 ? ddos::OP_SYN : 1 + (offset + 4) % 3;
        ddos::Op second = kind == ddos::OP_AGE ? age(bucket, 100) : lookup(kind, bucket, fingerprint, 100);
        uint64_t due = start + write_delay + offset - 2;
        uint64_t later = send_at(second, due);

        // A miss right behind takes the lowest free entry, which is the
        // first op's if it was freed under the second.
        send_at(lookup(ddos::OP_SYN, fresh_bucket(), fresh_source(), 100), due + 1);
        stuck = !bench.drain();

        writes = writes_of(bucket);
        if (writes.empty()) {
          bench.fail(engine_tb::describe(second) + ": no write of the bucket");
          continue;
        }
        uint64_t write = writes[0].cycle;
        int distance = int(bench.accept_cycle_of(later) + 2) - int(write);
        std::string where = "compare at w " + std::string(distance < 0 ? "- " : "+ ") +
                            std::to_string(std::abs(distance)) + " (" + engine_tb::describe(second) + "): ";
        if (bench.accept_cycle_of(later) != due) bench.fail(where + "second op not accepted in its cycle");
        auto reads = reads_of(bucket);
        if (reads.size() == 2) {
          outcomes[pass][distance] += "c";
        } else if (reads.size() == 4) {
          outcomes[pass][distance] += "r";
          earliest_read = std::min(earliest_read, reads[2].cycle - write);
          if (reads[2].cycle < write + 5)
            bench.fail(where + "bucket read at w + " + std::to_string(reads[2].cycle - write) +
                       ", earlier than w + 5");
        } else {
          bench.fail(where + std::to_string(reads.size()) + " read pairs of the bucket");
        }
      }
    bench.record_commands = false;
    if (stuck) bench.fail("the sweep stopped at an engine that did not drain");

    std::string text = "write at a + " + std::to_string(write_delay) + ", compare at w";
    for (unsigned pass = 0; pass < 2; ++pass) {
      std::string sequence;
      for (const auto& outcome : outcomes[pass]) {
        sequence += outcome.second;
        text += (outcome.first < 0 ? " " : " +") + std::to_string(outcome.first) + outcome.second;
      }
      text += pass == 0 ? " (SYN), and" : " (other kinds)";
      if (sequence.find('c') == std::string::npos || sequence.find('r') == std::string::npos)
        bench.fail("the sweep did not cross the retirement: " + sequence);
      if (sequence.find("rc") != std::string::npos)
        bench.fail("an op coalesced after an earlier one had read: " + sequence);
    }
    if (earliest_read != UINT64_MAX) text += ", c coalesced, r read at w + " + std::to_string(earliest_read) + " or later";
    finish(name, text + ", " + latency_text());
  }

  // The sweep of retire_before_issue with the entry's last beat in a write
  // pair, once as its first beat and once as its second. A SYN miss on another
  // bucket, a cycle after or before the first op, gives the partner beat.
  void retire_before_issue_pair() {
    const std::string name = "retire_before_issue_pair";
    if (!wanted(name)) return;
    bench.begin_test(name);
    std::string text;
    bool stuck = false;

    for (unsigned lane = 0; lane < 2 && !stuck; ++lane) {
      auto send_pair = [&](uint32_t bucket, uint32_t fingerprint, uint64_t start) {
        uint32_t partner = fresh_bucket();
        send_at(lookup(ddos::OP_SYN, lane ? partner : bucket, lane ? fresh_source() : fingerprint, 100), start);
        send_at(lookup(ddos::OP_SYN, lane ? bucket : partner, lane ? fingerprint : fresh_source(), 100), start + 1);
      };
      auto in_lane = [&](const engine_tb::Command& command, uint32_t bucket) {
        return command.beats == 3 && command.address[lane] / 4 == bucket;
      };

      // The pair alone gives the cycle of its write after the first acceptance.
      bench.drain();
      start_recording();
      uint32_t bucket = fresh_bucket();
      uint64_t start = bench.cycle() + 1;
      send_pair(bucket, fresh_source(), start);
      bench.drain();
      auto writes = writes_of(bucket);
      if (writes.size() != 1 || !in_lane(writes[0], bucket)) {
        bench.fail("the bucket's write is not beat " + std::to_string(lane + 1) + " of one write pair");
        continue;
      }
      uint64_t write_delay = writes[0].cycle - start;

      // The second op's compare runs from four cycles before the pair to six
      // after it, as SYN and as the other kinds, with a miss one cycle behind.
      std::map<int, std::string> outcomes[2];
      uint64_t earliest_read = UINT64_MAX;
      for (unsigned pass = 0; pass < 2 && !stuck; ++pass)
        for (int offset = -4; offset <= 6 && !stuck; ++offset) {
          bench.drain();
          start_recording();
          bucket = fresh_bucket();
          uint32_t fingerprint = fresh_source();
          start = bench.cycle() + 1;
          send_pair(bucket, fingerprint, start);
          uint8_t kind = pass == 0 ? ddos::OP_SYN : 1 + (offset + 4) % 3;
          ddos::Op second = kind == ddos::OP_AGE ? age(bucket, 100) : lookup(kind, bucket, fingerprint, 100);
          uint64_t due = start + write_delay + offset - 2;
          uint64_t later = send_at(second, due);
          send_at(lookup(ddos::OP_SYN, fresh_bucket(), fresh_source(), 100), due + 1);
          stuck = !bench.drain();

          writes = writes_of(bucket);
          if (writes.empty() || !in_lane(writes[0], bucket)) {
            bench.fail(engine_tb::describe(second) + ": the bucket's first write is not beat " + std::to_string(lane + 1) +
                       " of a write pair");
            continue;
          }
          uint64_t write = writes[0].cycle;
          int distance = int(bench.accept_cycle_of(later) + 2) - int(write);
          std::string where = "beat " + std::to_string(lane + 1) + ", compare at w " + (distance < 0 ? "- " : "+ ") +
                              std::to_string(std::abs(distance)) + " (" + engine_tb::describe(second) + "): ";
          if (bench.accept_cycle_of(later) != due) bench.fail(where + "second op not accepted in its cycle");
          auto reads = reads_of(bucket);
          if (reads.size() == 2) {
            outcomes[pass][distance] += "c";
          } else if (reads.size() == 4) {
            outcomes[pass][distance] += "r";
            earliest_read = std::min(earliest_read, reads[2].cycle - write);
            if (reads[2].cycle < write + 5)
              bench.fail(where + "bucket read at w + " + std::to_string(reads[2].cycle - write) + ", earlier than w + 5");
          } else {
            bench.fail(where + std::to_string(reads.size()) + " read pairs of the bucket");
          }
        }

      text += std::string(lane ? "; " : "") + "beat " + std::to_string(lane + 1) + ": pair at a + " +
              std::to_string(write_delay) + ", compare at w";
      for (unsigned pass = 0; pass < 2; ++pass) {
        std::string sequence;
        for (const auto& outcome : outcomes[pass]) {
          sequence += outcome.second;
          text += (outcome.first < 0 ? " " : " +") + std::to_string(outcome.first) + outcome.second;
        }
        text += pass == 0 ? " (SYN), and" : " (other kinds)";
        if (sequence.find('c') == std::string::npos || sequence.find('r') == std::string::npos)
          bench.fail("beat " + std::to_string(lane + 1) + ": the sweep did not cross the retirement: " + sequence);
        if (sequence.find("rc") != std::string::npos)
          bench.fail("beat " + std::to_string(lane + 1) + ": an op coalesced after an earlier one had read: " + sequence);
      }
      if (earliest_read != UINT64_MAX) text += ", read at w + " + std::to_string(earliest_read) + " or later";
    }
    bench.record_commands = false;
    if (stuck) bench.fail("the sweep stopped at an engine that did not drain");
    finish(name, text + ", " + latency_text());
  }

  // AGE ops decided back to back with mem_ready held low. The queue may
  // reach 28 of its 32 beats and must reach 28 when the beats queued before
  // the AGE ops are a multiple of four.
  void write_room_bound() {
    const std::string name = "write_room_bound";
    if (!wanted(name)) return;
    bench.begin_test(name);
    const uint64_t depth = 32;
    const uint64_t bound = 28;
    const Service service{3, 4095, 200, {0, 2, 1, 1}};
    uint64_t worst = 0;
    std::string peaks;

    for (unsigned lookups = 0; lookups < 4; ++lookups) {
      bench.drain();
      uint32_t bucket = fresh_bucket();
      uint32_t sources[4];
      for (auto& source : sources) {
        source = fresh_source();
        send(lookup(ddos::OP_COMPLETE, bucket, source, 100, service));
      }
      bench.drain();
      wait_done(send(lookup(ddos::OP_SYN, bucket, sources[0], 100, service)));

      // Its write beat stays queued, so the entry stays in flight and every
      // op below coalesces without a read.
      uint64_t peak = 0;
      unsigned held_edges = 0;
      bool overflow = false;
      auto step = [&]() {
        bench.tick();
        if (++held_edges < 2) return;
        uint64_t backlog = bench.write_backlog();
        peak = std::max(peak, backlog);
        if (backlog > depth && !overflow) {
          overflow = true;
          bench.fail("write queue overflow: " + std::to_string(backlog) + " beats decided and not written, the queue holds " +
                     std::to_string(depth));
        }
      };
      bench.set_mem_hold(true);
      std::vector<ddos::Op> ops;
      for (unsigned n = 0; n < lookups; ++n)
        ops.push_back(lookup(ddos::OP_SYN, bucket, sources[1 + n], 100, service));
      for (unsigned n = 0; n < 12; ++n) ops.push_back(age(bucket, 170));
      for (const auto& op : ops) {
        bench.offer(op);
        for (unsigned wait = 0; !bench.op_slot_free() && wait < 200; ++wait) step();
        if (!bench.op_slot_free()) {
          bench.fail("op not accepted with mem_ready held low");
          bench.withdraw_all();
        }
      }
      for (unsigned n = 0; n < 60; ++n) step();
      bench.set_mem_hold(false);

      worst = std::max(worst, peak);
      peaks += " " + std::to_string(peak);
      if (peak > bound && peak <= depth)
        bench.fail(std::to_string(peak) + " beats queued with " + std::to_string(1 + lookups) +
                   " before the AGE ops, above the bound of " + std::to_string(bound));
    }
    bench.drain();
    if (worst != bound && worst <= depth)
      bench.fail("worst queue " + std::to_string(worst) + " beats, the bound of " + std::to_string(bound) +
                 " was not reached");
    finish(name, "peak beats queued with 1, 2, 3 and 4 beats before the AGE ops:" + peaks);
  }

  // The latency table of the engine note: a miss, a coalesced op on valid
  // data, and ops back to back behind both.
  void latency_figures() {
    const std::string name = "latency_figures";
    if (!wanted(name)) return;
    bench.begin_test(name);
    bench.drain();
    start_recording();
    std::string text;

    auto check = [&](const char* what, uint64_t index, uint64_t expected_done, bool verdict) {
      uint64_t accepted = bench.accept_cycle_of(index);
      uint64_t done = bench.done_cycle_of(index);
      if (done != expected_done)
        bench.fail(std::string(what) + ", op " + std::to_string(index) + " accepted at " + std::to_string(accepted) +
                   ": op_done at a + " + std::to_string(done - accepted) + ", expected a + " +
                   std::to_string(expected_done - accepted));
      if (verdict && bench.verdict_cycle_of(index) != done + 1)
        bench.fail(std::string(what) + ", op " + std::to_string(index) + ": verdict_valid first high at a + " +
                   std::to_string(bench.verdict_cycle_of(index) - accepted) + ", expected a + " +
                   std::to_string(done + 1 - accepted));
    };

    // miss, then a coalesced op on its valid data
    uint32_t bucket = fresh_bucket();
    uint32_t fingerprint = fresh_source();
    uint64_t miss = send_at(lookup(ddos::OP_SYN, bucket, fingerprint, 100), bench.cycle() + 1);
    wait_done(miss);
    auto reads = reads_of(bucket);
    uint64_t read_delay = reads.empty() ? 0 : read_latency(reads[0].cycle);
    if (!read_delay) bench.fail("no read return seen for the miss");
    uint64_t accepted = bench.accept_cycle_of(miss);
    bench.run(2);
    check("miss", miss, accepted + 10 + read_delay, true);
    text += "R = " + std::to_string(read_delay) + ", miss op_done at a + " +
            std::to_string(bench.done_cycle_of(miss) - accepted);

    uint64_t hit = send_at(lookup(ddos::OP_SYN, bucket, fingerprint, 100), bench.done_cycle_of(miss) + 1);
    wait_done(hit);
    bench.run(2);
    check("coalesced", hit, bench.accept_cycle_of(hit) + 9, true);
    text += ", coalesced a + " + std::to_string(bench.done_cycle_of(hit) - bench.accept_cycle_of(hit));

    // six ops back to back on the entry, an AGE op among them
    const uint8_t burst_kinds[6] = {ddos::OP_SYN, ddos::OP_COMPLETE, ddos::OP_CLOSE, ddos::OP_AGE, ddos::OP_SYN,
                                    ddos::OP_SYN};
    std::vector<uint64_t> burst;
    uint64_t start = bench.done_cycle_of(hit) + 1;
    for (unsigned n = 0; n < 6; ++n) {
      ddos::Op op = burst_kinds[n] == ddos::OP_AGE ? age(bucket, 100)
                                                   : lookup(burst_kinds[n], bucket, fingerprint, 100);
      burst.push_back(send_at(op, start + n));
    }
    bench.drain();
    check("first of a coalesced burst", burst[0], bench.accept_cycle_of(burst[0]) + 9, true);
    for (unsigned n = 1; n < 6; ++n)
      check(("coalesced burst, " + std::to_string(n) + " behind").c_str(), burst[n],
            bench.done_cycle_of(burst[0]) + 2 * n, burst_kinds[n] != ddos::OP_AGE);

    // a miss with three ops on its bucket back to back behind it
    bench.commands.clear();
    bench.read_returns.clear();
    bucket = fresh_bucket();
    start = bench.cycle() + 1;
    std::vector<uint64_t> train;
    for (unsigned n = 0; n < 4; ++n) train.push_back(send_at(lookup(ddos::OP_SYN, bucket, fingerprint, 100), start + n));
    bench.drain();
    reads = reads_of(bucket);
    read_delay = reads.empty() ? 0 : read_latency(reads[0].cycle);
    check("miss at the head of a burst", train[0], bench.accept_cycle_of(train[0]) + 10 + read_delay, true);
    for (unsigned n = 1; n < 4; ++n)
      check(("burst behind a miss, " + std::to_string(n) + " behind").c_str(), train[n],
            bench.done_cycle_of(train[0]) + 2 * n, true);
    std::string behind;
    for (unsigned n = 1; n < 6; ++n)
      behind += (n > 1 ? " " : "") + std::to_string(bench.done_cycle_of(burst[n]) - bench.done_cycle_of(burst[n - 1]));
    bench.record_commands = false;
    finish(name, text + ", op_done gaps in a burst " + behind);
  }

  // SOURCE OPS
  static ddos::Op source_op(uint8_t kind, uint32_t bucket, uint32_t fingerprint, uint16_t tick) {
    ddos::Op op;
    op.kind = kind;
    op.bucket = bucket;
    op.fingerprint = fingerprint & 0xFFFFFFF;
    op.now = tick & 0x3FF;
    return op;
  }

  ddos::Op any_op(uint8_t kind, uint32_t bucket, uint32_t fingerprint, uint16_t tick, const Service& service) {
    if (kind == ddos::OP_AGE) return age(bucket, tick);
    if (kind == ddos::OP_PROBE || kind == ddos::OP_FORGET) return source_op(kind, bucket, fingerprint, tick);
    return lookup(kind, bucket, fingerprint, tick, service);
  }

  // Every ordered pair of the six op kinds once, in 37 ops (a de Bruijn
  // sequence of order two).
  static std::vector<uint8_t> kind_pairs() {
    std::vector<uint8_t> sequence;
    std::vector<uint8_t> digits(3, 0);
    std::function<void(unsigned, unsigned)> build = [&](unsigned t, unsigned p) {
      if (t > 2) {
        if (2 % p == 0)
          for (unsigned j = 1; j <= p; ++j) sequence.push_back(digits[j]);
        return;
      }
      digits[t] = digits[t - p];
      build(t + 1, p);
      for (uint8_t j = digits[t - p] + 1; j < 6; ++j) {
        digits[t] = j;
        build(t + 1, t);
      }
    };
    build(1, 1);
    sequence.push_back(sequence.front());
    return sequence;
  }

  // PROBE and FORGET among the other kinds on one bucket at decision gaps of
  // 2 to 6 cycles, each train behind an op whose entry is still in flight.
  // Four trains per gap hold every ordered pair of the six kinds once: one
  // source at one tick, one source moving 5 ticks per op (so PROBE and
  // FORGET return decayed counts), three sources moving 23 ticks per op, and
  // five sources on a bucket filled by four of them, so that a FORGET frees
  // the way that the next miss must take. A fifth train puts a SYN and a
  // PROBE right behind FORGETs that hit.
  void source_gaps_two_to_six() {
    const std::string name = "source_gaps_two_to_six";
    if (!wanted(name)) return;
    bench.begin_test(name);
    const std::vector<uint8_t> pairs = kind_pairs();
    const std::vector<uint8_t> behind_forget = {0, 0, 5, 0, 4, 5, 4, 0, 5, 0, 0, 5, 4, 4, 0, 5, 0};
    const char* kind_names[] = {"SYN", "COMPLETE", "CLOSE", "AGE", "PROBE", "FORGET"};
    const Service service{10, 96, 5, {0, 2, 1, 1}};
    std::map<std::tuple<unsigned, unsigned, unsigned>, unsigned> seen;   // gap, earlier kind, later kind
    std::map<unsigned, unsigned> anew;     // gap, SYNs inserted anew right behind a FORGET that hit
    std::map<unsigned, unsigned> probed;   // gap, PROBEs right behind a FORGET that hit
    unsigned held = 0, forget_hits = 0;
    uint64_t hits_before = bench.source_hits_total;

    auto holds = [&](uint32_t bucket, uint32_t fingerprint, bool fresh) {
      for (unsigned way = 0; way < 4; ++way) {
        ddos::Entry entry = ddos::entry_unpack(bench.model.word(0, bucket * 4 + way));
        if (entry.valid && entry.fingerprint == (fingerprint & 0xFFFFFFF) && (!fresh || entry.rate == 16))
          return true;
      }
      return false;
    };

    for (unsigned gap = 2; gap <= 6; ++gap)
      for (unsigned train = 0; train < 5; ++train) {
        const std::vector<uint8_t>& kinds = train == 4 ? behind_forget : pairs;
        uint32_t bucket = fresh_bucket();
        uint32_t sources[5];
        for (auto& source : sources) source = fresh_source();
        if (train == 3) {
          for (unsigned way = 0; way < 4; ++way) send(lookup(ddos::OP_COMPLETE, bucket, sources[way], 300, service));
          bench.drain();
        }
        wait_done(send(lookup(ddos::OP_COMPLETE, bucket, sources[0], 300, service)));

        uint64_t start = bench.cycle() + 1;
        std::vector<uint64_t> indices;
        std::vector<bool> hit(kinds.size(), false);
        std::vector<bool> inserted(kinds.size(), false);
        for (unsigned n = 0; n < kinds.size(); ++n) {
          uint16_t tick = train == 1 ? 300 + 5 * n : train == 2 ? 300 + 23 * n : train >= 3 ? 300 + n / 4 : 300;
          uint32_t source = train == 2 ? sources[n % 3] : train == 3 ? sources[n % 5] : sources[0];
          ddos::Op op = any_op(kinds[n], bucket, source, tick, service);
          bool present = holds(bucket, source, false);
          hit[n] = op.kind == ddos::OP_FORGET && present;
          indices.push_back(send_at(op, start + n * gap));
          if (bench.accept_cycle_of(indices.back()) != start + n * gap) ++held;
          inserted[n] = op.kind == ddos::OP_SYN && !present && holds(bucket, source, true);
        }
        bench.drain();

        for (unsigned n = 1; n < kinds.size(); ++n) {
          uint64_t apart = bench.done_cycle_of(indices[n]) - bench.done_cycle_of(indices[n - 1]);
          ++seen[{unsigned(apart), kinds[n - 1], kinds[n]}];
          if (!hit[n - 1] || apart != gap) continue;
          if (kinds[n] == ddos::OP_SYN) {
            if (inserted[n]) ++anew[gap];
            else bench.fail("SYN op " + std::to_string(indices[n]) + " right behind a FORGET that hit was not inserted anew");
          }
          if (kinds[n] == ddos::OP_PROBE) ++probed[gap];
        }
        for (unsigned n = 0; n < kinds.size(); ++n) {
          if (!hit[n]) continue;
          ++forget_hits;
          uint64_t written = bench.written_cycle_of(indices[n]);
          if (!written || written <= bench.done_cycle_of(indices[n]))
            bench.fail("FORGET op " + std::to_string(indices[n]) + " hit and gave no written pulse after its op_done");
        }
      }

    if (held) bench.fail(std::to_string(held) + " ops not accepted in their cycle");
    unsigned found = 0, source_pairs = 0;
    std::string missing;
    for (unsigned gap = 2; gap <= 6; ++gap)
      for (unsigned earlier = 0; earlier < 6; ++earlier)
        for (unsigned later = 0; later < 6; ++later) {
          bool with_source = earlier >= ddos::OP_PROBE || later >= ddos::OP_PROBE;
          if (!seen.count({gap, earlier, later})) {
            if (with_source && missing.size() < 300)
              missing += std::string(" ") + std::to_string(gap) + ":" + kind_names[earlier] + ">" + kind_names[later];
            continue;
          }
          ++found;
          source_pairs += with_source;
        }
    if (source_pairs < 100) bench.fail("gap and kind pairs with a source op not seen at op_done:" + missing);
    for (unsigned gap = 2; gap <= 6; ++gap) {
      if (!anew[gap])
        bench.fail("no SYN decided " + std::to_string(gap) + " cycles behind a FORGET that hit its source");
      if (!probed[gap])
        bench.fail("no PROBE decided " + std::to_string(gap) + " cycles behind a FORGET that hit its source");
    }
    for (const auto& entry : seen)
      if (std::get<0>(entry.first) < 2)
        bench.fail(std::to_string(entry.second) + " ops decided " + std::to_string(std::get<0>(entry.first)) +
                   " cycles after the one before");

    std::string text = std::to_string(source_pairs) + " of 100 gap and kind pairs with a source op and " +
                       std::to_string(found) + " of 180 in all seen, " + std::to_string(forget_hits) +
                       " FORGET hits of " + std::to_string(bench.source_hits_total - hits_before) +
                       " source op hits; SYN anew and PROBE behind a FORGET that hit, by gap:";
    for (unsigned gap = 2; gap <= 6; ++gap)
      text += " " + std::to_string(gap) + ":" + std::to_string(anew[gap]) + "/" + std::to_string(probed[gap]);
    finish(name, text + ", " + latency_text());
  }

  // The SYNs of one_source_24m with another op in the free cycle after every
  // 40th SYN. These cycle through FORGET and PROBE of the flooding source A,
  // and PROBE, FORGET and a COMPLETE that puts it back of a second source B
  // on the same bucket. Each FORGET of A makes the next SYN of A NEW.
  void forget_one_source_flood(unsigned ops) {
    const std::string name = "forget_one_source_flood";
    if (!wanted(name)) return;
    bench.begin_test(name);
    const Service service{9, 2000, 150, {0, 1, 2, 1}};
    uint32_t bucket = fresh_bucket();
    uint32_t flooder = fresh_source();
    uint32_t neighbour = fresh_source();
    wait_done(send(lookup(ddos::OP_COMPLETE, bucket, neighbour, 200, service)));
    bench.drain();
    uint64_t new_before = bench.reasons[ddos::NEW];
    uint64_t hits_before = bench.source_hits_total;

    uint64_t start = bench.cycle() + 1;
    uint64_t first = bench.next_op_index();
    unsigned held = 0, forgets_of_flooder = 0;
    std::vector<uint64_t> syn_indices;
    std::vector<std::pair<uint64_t, uint8_t>> inserted;   // op index and kind of the ops between SYNs
    for (unsigned k = 0; k < ops; ++k) {
      uint64_t due = start + uint64_t{k} * 25 / 9;
      uint16_t tick = 200 + k / 12;
      uint64_t index = send_at(lookup(ddos::OP_SYN, bucket, flooder, tick, service), due);
      syn_indices.push_back(index);
      if (bench.accept_cycle_of(index) != due) ++held;
      if (k % 40 != 39) continue;
      unsigned turn = (k / 40) % 5;
      ddos::Op op = turn == 0   ? source_op(ddos::OP_FORGET, bucket, flooder, tick)
                    : turn == 1 ? source_op(ddos::OP_PROBE, bucket, flooder, tick)
                    : turn == 2 ? source_op(ddos::OP_PROBE, bucket, neighbour, tick)
                    : turn == 3 ? source_op(ddos::OP_FORGET, bucket, neighbour, tick)
                                : lookup(ddos::OP_COMPLETE, bucket, neighbour, tick, service);
      forgets_of_flooder += turn == 0;
      uint64_t extra = send_at(op, due + 1);
      if (bench.accept_cycle_of(extra) != due + 1) ++held;
      inserted.push_back({extra, op.kind});
    }
    bench.drain();

    std::map<uint64_t, unsigned> gaps;
    for (uint64_t index = first + 1; index < bench.next_op_index(); ++index)
      ++gaps[bench.done_cycle_of(index) - bench.done_cycle_of(index - 1)];
    if (held) bench.fail(std::to_string(held) + " ops not accepted in their cycle");
    if (gaps.count(1)) bench.fail(std::to_string(gaps[1]) + " ops decided one cycle after the one before");
    uint64_t new_verdicts = bench.reasons[ddos::NEW] - new_before;
    if (new_verdicts != forgets_of_flooder + 1)
      bench.fail(std::to_string(new_verdicts) + " NEW verdicts, the first SYN and one after each of " +
                 std::to_string(forgets_of_flooder) + " FORGETs of the flooding source expected");
    unsigned written = 0, results = 0;
    for (const auto& [index, kind] : inserted) {
      results += kind != ddos::OP_COMPLETE && bench.source_cycle_of(index) != 0;
      written += bench.written_cycle_of(index) != 0;
    }

    char figures[200];
    std::snprintf(figures, sizeof figures,
                  "%u SYNs and %zu ops between them, %u source results, %llu hits, %u written pulses, %llu NEW, "
                  "op_done gaps",
                  ops, inserted.size(), results, static_cast<unsigned long long>(bench.source_hits_total - hits_before),
                  written, static_cast<unsigned long long>(new_verdicts));
    std::string text = figures;
    for (const auto& gap : gaps) text += " " + std::to_string(gap.first) + ":" + std::to_string(gap.second);
    finish(name, text + ", " + latency_text());
  }

  // PROBE and FORGET of sources that are not in their bucket: an empty
  // bucket, a full bucket, a bucket whose entry is two cycles ahead in
  // flight, and a FORGET and a PROBE right behind a FORGET that hit. None of
  // the misses may write or pulse.
  void forget_miss() {
    const std::string name = "forget_miss";
    if (!wanted(name)) return;
    bench.begin_test(name);
    const Service service{3, 4095, 200, {0, 2, 1, 1}};
    unsigned cases = 0;
    auto expect = [&](const std::string& what, uint32_t bucket, const std::vector<uint64_t>& misses,
                      unsigned beats) {
      ++cases;
      unsigned seen = 0;
      for (const auto& command : writes_of(bucket))
        for (unsigned lane = 0; lane < 2; ++lane)
          seen += ((command.beats >> lane) & 1) && command.address[lane] / 4 == bucket;
      if (seen != beats)
        bench.fail(what + ": " + std::to_string(seen) + " write beats to the bucket, " + std::to_string(beats) +
                   " expected");
      for (uint64_t index : misses) {
        if (!bench.source_cycle_of(index)) bench.fail(what + ": op " + std::to_string(index) + " gave no source result");
        if (bench.written_cycle_of(index)) bench.fail(what + ": op " + std::to_string(index) + " missed and pulsed");
      }
    };

    // empty bucket
    bench.drain();
    start_recording();
    uint32_t bucket = fresh_bucket();
    uint32_t absent = fresh_source();
    uint64_t first = send(source_op(ddos::OP_FORGET, bucket, absent, 100));
    uint64_t second = send_at(source_op(ddos::OP_PROBE, bucket, absent, 100), bench.cycle() + 2);
    bench.drain();
    expect("empty bucket", bucket, {first, second}, 0);

    // full bucket
    bucket = fresh_bucket();
    for (unsigned way = 0; way < 4; ++way) send(lookup(ddos::OP_COMPLETE, bucket, fresh_source(), 100, service));
    bench.drain();
    start_recording();
    first = send(source_op(ddos::OP_FORGET, bucket, absent, 101));
    bench.drain();
    expect("full bucket", bucket, {first}, 0);
    bench.run(40);
    start_recording();
    first = send(source_op(ddos::OP_PROBE, bucket, absent, 102));
    bench.drain();
    expect("full bucket, settled", bucket, {first}, 0);

    // another source's entry in flight two cycles ahead
    bench.drain();
    start_recording();
    bucket = fresh_bucket();
    uint32_t present = fresh_source();
    uint64_t start = bench.cycle() + 1;
    send_at(lookup(ddos::OP_SYN, bucket, present, 100, service), start);
    first = send_at(source_op(ddos::OP_FORGET, bucket, absent, 100), start + 2);
    second = send_at(source_op(ddos::OP_PROBE, bucket, absent, 100), start + 4);
    bench.drain();
    expect("entry in flight", bucket, {first, second}, 1);

    // a FORGET that hits, then a FORGET and a PROBE of the same source behind it
    start = bench.cycle() + 1;
    start_recording();
    uint64_t hit = send_at(source_op(ddos::OP_FORGET, bucket, present, 101), start);
    first = send_at(source_op(ddos::OP_FORGET, bucket, present, 101), start + 1);
    second = send_at(source_op(ddos::OP_PROBE, bucket, present, 101), start + 2);
    bench.drain();
    expect("behind a FORGET that hit", bucket, {first, second}, 1);
    if (!bench.written_cycle_of(hit)) bench.fail("the FORGET that hit gave no written pulse");

    finish(name, std::to_string(cases) + " cases, source result " + delay_text());
  }

  std::string delay_text() const {
    std::string text = "delay from op_done";
    for (const auto& entry : bench.source_result_delay)
      text += " " + std::to_string(entry.first) + ":" + std::to_string(entry.second);
    return text;
  }

  // CASE FILES
  // Lines: "service N RATE HALF_OPEN NEW RATE_ACTION HALF_OPEN_ACTION UNTRACKED",
  // "op GAP KIND BUCKET FINGERPRINT NOW", "ready 0|1", "reset CYCLES",
  // "drain", "expect REASON" (reason of the previous op), comments with #.
  void replay(const std::string& path, const std::string& name) {
    bench.begin_test(name);
    std::ifstream file(path);
    if (!file) {
      bench.fail("cannot read " + name);
      finish(name, "");
      return;
    }
    Service service = kServices[0];
    std::string line;
    unsigned number = 0;
    unsigned ops = 0;
    while (std::getline(file, line)) {
      ++number;
      auto hash = line.find('#');
      if (hash != std::string::npos) line.erase(hash);
      std::istringstream words(line);
      std::string word;
      if (!(words >> word)) continue;
      bool ok = true;
      if (word == "service") {
        unsigned values[7];
        for (auto& value : values) ok = ok && static_cast<bool>(words >> value);
        if (ok) {
          service.index = values[0];
          service.rate_limit = values[1];
          service.half_open_limit = values[2];
          for (unsigned a = 0; a < 4; ++a) service.actions[a] = values[3 + a];
        }
      } else if (word == "op") {
        unsigned gap;
        std::string kind;
        uint32_t bucket, fingerprint, tick;
        ok = static_cast<bool>(words >> gap >> kind >> bucket >> std::hex >> fingerprint >> std::dec >> tick);
        const char* kinds[] = {"SYN", "COMPLETE", "CLOSE", "AGE"};
        int code = -1;
        for (int k = 0; k < 4; ++k)
          if (kind == kinds[k]) code = k;
        ok = ok && code >= 0 && bucket < bench.usable_buckets();
        if (ok) {
          bench.run(gap);
          ddos::Op op;
          op.kind = code;
          op.bucket = bucket;
          op.fingerprint = code == ddos::OP_AGE ? 0 : fingerprint;
          op.now = tick & 0x3FF;
          if (code != ddos::OP_AGE) {
            op.tag = bench.next_tag();
            op.service = service.index;
            op.rate_limit = service.rate_limit;
            op.half_open_limit = service.half_open_limit;
            op.new_action = service.actions[0];
            op.rate_action = service.actions[1];
            op.half_open_action = service.actions[2];
            op.untracked_action = service.actions[3];
          }
          bench.offer(op);
          while (!bench.op_slot_free()) bench.tick();
          ++ops;
        }
      } else if (word == "ready") {
        unsigned level;
        ok = static_cast<bool>(words >> level);
        if (ok) bench.set_verdict_ready(level != 0);
      } else if (word == "reset") {
        unsigned cycles;
        ok = static_cast<bool>(words >> cycles);
        if (ok) apply_reset(cycles);
      } else if (word == "drain") {
        bench.drain();
      } else if (word == "run") {
        unsigned cycles;
        ok = static_cast<bool>(words >> cycles);
        if (ok) bench.run(cycles);
      } else {
        ok = false;
      }
      if (!ok) bench.fail(name + " line " + std::to_string(number) + " not understood: " + line);
    }
    finish(name, std::to_string(ops) + " ops, " + latency_text());
  }

  // PROTOCOL MODEL CASES
  // Lines "at T op bucket=B kind=K [way=W]", "on read_command|write_command
  // bucket=B ways=0,1 then reset core cycles=N", "verdict_ready L", "engine N"
  // and "expect ...". Every case bucket is mapped to an untouched bucket and
  // filled first with four handshakes at tick 100. Lookups then run at tick
  // 101, so the handshakes are recent, and AGE ops at tick 400, so every way
  // is idle.
  bool replay_model_case(const std::string& path, const std::string& name) {
    std::ifstream file(path);
    std::vector<std::string> lines;
    std::string line;
    while (std::getline(file, line)) {
      auto hash = line.find('#');
      if (hash != std::string::npos) line.erase(hash);
      if (line.find_first_not_of(" \t") != std::string::npos) lines.push_back(line);
    }
    if (lines.empty() || lines[0].rfind("engine", 0) != 0) {
      std::printf("  %s is not a bucket pipeline case, it belongs to the top-level testbench\n", name.c_str());
      return false;
    }

    bench.begin_test(name);
    auto field = [](const std::string& text, const std::string& key) -> std::string {
      auto at = text.find(key + "=");
      if (at == std::string::npos) return "";
      auto end = text.find(' ', at);
      return text.substr(at + key.size() + 1, end == std::string::npos ? std::string::npos : end - at - key.size() - 1);
    };

    // bucket mapping and fill
    std::map<unsigned, uint32_t> buckets;
    uint32_t candidate = bench.usable_buckets() - 1;
    auto map_bucket = [&](unsigned bucket) {
      if (!buckets.count(bucket)) {
        while (bench.touched.count(candidate)) --candidate;
        buckets[bucket] = candidate--;
      }
      return buckets[bucket];
    };
    for (const auto& text : lines)
      if (!field(text, "bucket").empty()) map_bucket(std::stoul(field(text, "bucket")));
    auto make = [&](int kind, uint32_t bucket, uint32_t fingerprint, uint16_t tick) {
      ddos::Op op;
      op.kind = kind;
      op.bucket = bucket;
      op.fingerprint = kind == ddos::OP_AGE ? 0 : fingerprint;
      op.now = tick;
      if (kind != ddos::OP_AGE) {
        op.tag = bench.next_tag();
        op.service = 1;
        op.rate_limit = 512;
        op.half_open_limit = 16;
        op.untracked_action = 1;
      }
      return op;
    };
    auto send = [&](const ddos::Op& op) {
      bench.offer(op);
      while (!bench.op_slot_free()) bench.tick();
    };
    for (const auto& entry : buckets)
      for (uint32_t way = 0; way < 4; ++way) send(make(ddos::OP_COMPLETE, entry.second, 0x5000000 + way, 100));
    bench.drain();
    std::map<uint32_t, engine_tb::Bucket> before;
    for (const auto& entry : buckets) before[entry.second] = bench.peek_bucket(entry.second);

    // schedule
    struct Timed { uint64_t at; bool after_reset; std::string text; };
    std::vector<Timed> timed;
    std::string trigger;
    unsigned reset_cycles = 0;
    std::vector<std::string> expects;
    bool ok = true;
    for (size_t n = 1; n < lines.size(); ++n) {
      std::istringstream words(lines[n]);
      std::string word;
      words >> word;
      if (word == "at") {
        std::string when;
        words >> when;
        if (when == "reset_end")
          timed.push_back({0, true, lines[n]});
        else
          timed.push_back({std::stoull(when), false, lines[n]});
      } else if (word == "on") {
        trigger = lines[n];
        auto cycles = field(lines[n], "cycles");
        reset_cycles = cycles.empty() ? 1 : std::stoul(cycles);
        ok = ok && lines[n].find("then reset core") != std::string::npos;
      } else if (word == "verdict_ready") {
        unsigned level = 1;
        words >> level;
        bench.set_verdict_ready(level != 0);
      } else if (word == "expect") {
        expects.push_back(lines[n]);
      } else {
        ok = false;
      }
      if (!ok) {
        bench.fail("line not understood: " + lines[n]);
        ok = true;
      }
    }

    auto op_of = [&](const std::string& text) -> ddos::Op {
      std::string kind = field(text, "kind");
      uint32_t bucket = buckets[std::stoul(field(text, "bucket"))];
      if (kind == "age") return make(ddos::OP_AGE, bucket, 0, 400);
      if (kind == "syn_hit") return make(ddos::OP_SYN, bucket, 0x5000000 + std::stoul(field(text, "way")), 101);
      if (kind == "syn_miss_no_insert") return make(ddos::OP_SYN, bucket, 0x6000000, 101);
      bench.fail("op kind not understood: " + text);
      return make(ddos::OP_CLOSE, bucket, 0x7000000, 101);
    };

    uint32_t trigger_word = 0;
    bool trigger_read = trigger.find("read_command") != std::string::npos;
    if (!trigger.empty()) trigger_word = buckets[std::stoul(field(trigger, "bucket"))] * 4;
    bool fired = trigger.empty();
    uint64_t start = bench.cycle();
    bench.write_backlog_peak = 0;
    std::vector<Timed> pending = timed;
    for (uint64_t guard = 0; guard < 2000 && (!pending.empty() || !fired); ++guard) {
      for (auto item = pending.begin(); item != pending.end();)
        if (!item->after_reset && bench.op_slot_free() && bench.cycle() - start >= item->at) {
          bench.offer(op_of(item->text));
          item = pending.erase(item);
        } else
          ++item;
      bench.tick();
      if (!fired && (trigger_read ? bench.read_taken(trigger_word) : bench.write_taken(trigger_word))) {
        fired = true;
        apply_reset(reset_cycles);
        for (auto item = pending.begin(); item != pending.end();)
          if (item->after_reset) {
            send(op_of(item->text));
            item = pending.erase(item);
          } else
            ++item;
      }
    }
    if (!fired) bench.fail("the trigger never came: " + trigger);
    if (!pending.empty()) bench.fail("ops left unsent");
    bench.drain();
    uint64_t peak = bench.write_backlog_peak;

    for (const auto& text : expects) {
      if (text.find("freed") != std::string::npos || text.find("unchanged") != std::string::npos) {
        uint32_t bucket = buckets[std::stoul(field(text, "bucket"))];
        unsigned way = std::stoul(field(text, "way"));
        ddos::Word72 word = bench.peek(bucket * 4 + way);
        bool freed = text.find("freed") != std::string::npos;
        ddos::Word72 wanted = freed ? ddos::Word72{} : before[bucket][way];
        if (!(word == wanted)) bench.fail("not met: " + text + ", word is " + engine_tb::hex(word));
      } else if (text.find("well-formed") != std::string::npos) {
        bench.check_well_formed(0, bench.clear_pairs() * 2);
      } else if (text.find("write queue peak") != std::string::npos) {
        unsigned beats = std::stoul(text.substr(text.find("peak") + 5));
        // The port view adds the beats in the command register and the result stage.
        if (peak < beats || peak > beats + 2)
          bench.fail("not met: " + text + ", " + std::to_string(peak) + " beats seen at the ports");
      } else if (text.find("no rd_valid taken") != std::string::npos ||
                 text.find("no write beat lost") != std::string::npos ||
                 text.find("bank equal to the reference model") != std::string::npos ||
                 text.find("sees bank contents") != std::string::npos) {
        // the read return, write beat, verdict and table checks of every test
      } else {
        bench.fail("expectation not understood: " + text);
      }
    }
    finish(name, "write backlog peak " + std::to_string(peak) + " beats at the ports");
    return true;
  }

  void replay_cases(const std::string& directory) {
    std::vector<std::string> names;
    if (DIR* folder = opendir(directory.c_str())) {
      while (dirent* entry = readdir(folder)) {
        std::string file = entry->d_name;
        bool engine_case = file.rfind("engine_", 0) == 0 || file.rfind("model_", 0) == 0;
        if (engine_case && file.size() > 4 && file.substr(file.size() - 4) == ".txt") names.push_back(file);
      }
      closedir(folder);
    } else {
      bench.begin_test("cases");
      bench.fail("case folder " + directory + " not found");
      finish("cases", "");
      return;
    }
    std::sort(names.begin(), names.end());
    for (const auto& file : names)
      if (!wanted(file))
        continue;
      else if (file.rfind("model_", 0) == 0)
        replay_model_case(directory + "/" + file, "case " + file);
      else
        replay(directory + "/" + file, "case " + file);
  }

  // SOURCE OPS
  // PROBE and FORGET of one source, first each alone, then offered in
  // consecutive cycles with lookups on the source's bucket, so that they are
  // decided two cycles apart on one entry. Results, write beats and
  // source_written pulses are checked against the model.
  void source_ops() {
    const std::string name = "source_ops";
    if (!wanted(name)) return;
    bench.begin_test(name);
    uint32_t bucket = fresh_bucket();
    uint32_t source = fresh_source();
    uint32_t other = fresh_source();
    auto source_op = [&](uint8_t kind, uint16_t tick) {
      ddos::Op op;
      op.kind = kind;
      op.bucket = bucket;
      op.fingerprint = source;
      op.now = tick;
      return op;
    };

    // alone
    send(source_op(ddos::OP_PROBE, 300));
    bench.drain();
    for (unsigned k = 0; k < 3; ++k) send(lookup(ddos::OP_SYN, bucket, source, 300));
    send(lookup(ddos::OP_COMPLETE, bucket, source, 301));
    send(lookup(ddos::OP_SYN, bucket, other, 301));
    bench.drain();
    send(source_op(ddos::OP_PROBE, 317));
    bench.drain();
    send(source_op(ddos::OP_FORGET, 318));
    bench.drain();
    send(source_op(ddos::OP_PROBE, 318));
    bench.drain();
    send(source_op(ddos::OP_FORGET, 318));
    bench.drain();

    // back to back
    std::vector<uint64_t> forgets;
    for (unsigned round = 0; round < 4; ++round) {
      uint16_t tick = 320 + 9 * round;
      uint64_t first = bench.next_op_index();
      send(lookup(ddos::OP_SYN, bucket, source, tick));
      forgets.push_back(send(source_op(ddos::OP_FORGET, tick)));
      send(lookup(ddos::OP_SYN, bucket, other, tick));
      send(lookup(ddos::OP_SYN, bucket, source, tick));
      send(source_op(ddos::OP_PROBE, tick));
      send(lookup(ddos::OP_COMPLETE, bucket, source, tick));
      forgets.push_back(send(source_op(ddos::OP_FORGET, tick)));
      send(source_op(ddos::OP_PROBE, tick));
      send(lookup(ddos::OP_CLOSE, bucket, source, tick));
      send(source_op(ddos::OP_PROBE, tick));
      if (bench.accept_cycle_of(bench.next_op_index() - 1) - bench.accept_cycle_of(first) != 9)
        bench.fail("round " + std::to_string(round) + " not accepted in consecutive cycles");
    }
    bench.drain();

    unsigned close_behind = 0;
    for (uint64_t index : forgets)
      close_behind += bench.done_cycle_of(index + 1) - bench.done_cycle_of(index) == 2;
    if (close_behind < forgets.size())
      bench.fail("only " + std::to_string(close_behind) + " of " + std::to_string(forgets.size()) +
                 " FORGET ops followed two cycles later");
    finish(name, std::to_string(close_behind) + " FORGET ops followed two cycles later, " + latency_text());
  }

  // IN-FLIGHT TABLE LIMIT
  // Misses on fresh buckets offered with verdict_ready low, so that the
  // undecided ops keep their entries and the table fills. A bucket counts as
  // in flight from its first read pair until every op on it has op_done, which
  // is a lower bound on the entries in use. The fill is then released one
  // verdict at a time, and last with verdict_ready high.
  void entry_limit() {
    const std::string name = "entry_limit";
    if (!wanted(name)) return;
    bench.begin_test(name);
    const unsigned entries = 16;
    const unsigned verdict_room = 4;
    const unsigned settle = 48;
    const char* pattern_names[] = {"misses", "coalesce behind", "coalesce into held", "churn"};
    const uint8_t kinds[4] = {ddos::OP_SYN, ddos::OP_COMPLETE, ddos::OP_CLOSE, ddos::OP_AGE};
    std::string text;
    int closest = INT_MAX, farthest = INT_MIN;
    auto after_write = [](int distance) {
      return std::string("w ") + (distance < 0 ? "- " : "+ ") + std::to_string(std::abs(distance));
    };

    for (unsigned pattern = 0; pattern < 4; ++pattern) {
      const std::string where = std::string(pattern_names[pattern]) + ": ";
      bench.drain();
      start_recording();

      // OPS
      std::vector<ddos::Op> ops;
      std::vector<uint32_t> buckets;
      std::vector<uint32_t> sources;
      unsigned misses = pattern == 0 ? 64 : pattern == 1 ? 48 : 60;
      for (unsigned n = 0; n < misses; ++n) {
        buckets.push_back(fresh_bucket());
        sources.push_back(fresh_source());
        ops.push_back(lookup(ddos::OP_SYN, buckets[n], sources[n], 500));
        if (pattern == 1)
          ops.push_back(n % 2 ? lookup(ddos::OP_COMPLETE, buckets[n], sources[n], 500)
                              : lookup(ddos::OP_SYN, buckets[n], fresh_source(), 500));
        unsigned back = n % 3 ? 2 : 7;
        if (pattern >= 2 && n >= back) {
          uint32_t bucket = buckets[n - back];
          uint8_t kind = kinds[n % 4];
          if (kind == ddos::OP_AGE)
            ops.push_back(age(bucket, 500));
          else
            ops.push_back(lookup(kind, bucket, kind == ddos::OP_SYN ? fresh_source() : sources[n - back], 500));
        }
      }

      // MONITOR
      std::vector<std::pair<uint64_t, uint32_t>> offered;   // op index and bucket
      std::set<uint32_t> open;
      size_t commands_seen = 0;
      unsigned peak_open = 0, peak_valid = 0;
      uint64_t reads = 0, duplicates = 0, over = 0;
      size_t next = 0;
      unsigned waiting = 0, longest_wait = 0;
      auto step = [&]() {
        if (bench.op_slot_free() && next < ops.size()) {
          offered.push_back({bench.next_op_index(), ops[next].bucket});
          bench.offer(ops[next++]);
        }
        bool presented = !bench.op_slot_free();
        uint64_t before = bench.ops_accepted;
        bench.tick();
        waiting = presented && bench.ops_accepted == before ? waiting + 1 : 0;
        longest_wait = std::max(longest_wait, waiting);

        for (; commands_seen < bench.commands.size(); ++commands_seen) {
          const auto& command = bench.commands[commands_seen];
          if (command.write || command.address[0] % 4) continue;
          ++reads;
          if (!open.insert(command.address[0] / 4).second && duplicates++ < 4)
            bench.fail(where + "bucket " + std::to_string(command.address[0] / 4) +
                       " read again while an op on its entry is undecided");
        }
        std::set<uint32_t> undecided;
        for (const auto& op : offered)
          if (bench.accept_cycle_of(op.first) && !bench.done_cycle_of(op.first)) undecided.insert(op.second);
        for (auto bucket = open.begin(); bucket != open.end();)
          bucket = undecided.count(*bucket) ? std::next(bucket) : open.erase(bucket);

        unsigned valid = bench.entries_valid();
        peak_open = std::max<unsigned>(peak_open, open.size());
        peak_valid = std::max(peak_valid, valid);
        if ((open.size() > entries || open.size() > valid) && over++ < 4)
          bench.fail(where + std::to_string(open.size()) + " buckets read with an op undecided, the engine holds " +
                     std::to_string(valid) + " of " + std::to_string(entries) + " entries valid");
      };
      auto decided = [&]() {
        unsigned count = 0;
        for (const auto& op : offered) count += bench.done_cycle_of(op.first) != 0;
        return count;
      };
      auto accepted = [&]() {
        unsigned count = 0;
        for (const auto& op : offered) count += bench.accept_cycle_of(op.first) != 0;
        return count;
      };

      // FILL
      bench.set_verdict_ready(false);
      for (unsigned n = 0; n < 3000 && waiting < settle; ++n) step();
      if (waiting < settle) bench.fail(where + "the op port never stalled with verdict_ready low");
      unsigned held_reads = reads, held_decided = decided(), held_accepted = accepted();
      if (peak_valid != entries)
        bench.fail(where + "at most " + std::to_string(peak_valid) + " entries valid, the table did not fill");
      if (peak_open != entries)
        bench.fail(where + "at most " + std::to_string(peak_open) + " buckets in flight, " + std::to_string(entries) +
                   " expected with the table full");
      if (pattern == 0 && (held_reads != entries + verdict_room || held_decided != verdict_room))
        bench.fail(where + std::to_string(held_reads) + " buckets read and " + std::to_string(held_decided) +
                   " ops decided with verdict_ready low, expected " + std::to_string(entries + verdict_room) +
                   " and " + std::to_string(verdict_room));

      // RELEASE ONE VERDICT AT A TIME
      // Each verdict taken lets one op be decided. A miss frees its entry
      // once its lone write retires, and the waiting miss takes it.
      unsigned pulses = pattern == 0 ? 8 : pattern == 3 ? 48 : 16;
      for (unsigned pulse = 0; pulse < pulses; ++pulse) {
        uint64_t reads_before = reads;
        unsigned decided_before = decided(), accepted_before = accepted();
        size_t commands_before = bench.commands.size();
        bench.set_verdict_ready(true);
        step();
        bench.set_verdict_ready(false);
        unsigned gap = pattern == 3 ? 1 + directed() % 24 : settle;
        for (unsigned n = 0; n < gap; ++n) step();
        if (pattern != 0) continue;

        std::string at = where + "verdict " + std::to_string(pulse + 1) + " released: ";
        if (reads != reads_before + 1 || decided() != decided_before + 1 || accepted() != accepted_before + 1)
          bench.fail(at + std::to_string(decided() - decided_before) + " ops decided, " +
                     std::to_string(reads - reads_before) + " buckets read, " +
                     std::to_string(accepted() - accepted_before) + " ops accepted, one each expected");
        if (open.size() != entries)
          bench.fail(at + std::to_string(open.size()) + " buckets in flight after it, expected " + std::to_string(entries));
        const engine_tb::Command* write = nullptr;
        const engine_tb::Command* read = nullptr;
        for (size_t n = commands_before; n < bench.commands.size(); ++n) {
          const auto& command = bench.commands[n];
          if (command.write && !write) write = &command;
          if (!command.write && write && !read && command.address[0] % 4 == 0) read = &command;
        }
        if (!write || !read) {
          bench.fail(at + "no write followed by a read of a new bucket");
          continue;
        }
        int distance = int(read->cycle - write->cycle);
        if (distance < 5) bench.fail(at + "new bucket read at " + after_write(distance) + ", earlier than w + 5");
        closest = std::min(closest, distance);
        farthest = std::max(farthest, distance);
      }
      unsigned stepped_reads = reads - held_reads, stepped_accepted = accepted() - held_accepted;
      if (!stepped_reads || !stepped_accepted)
        bench.fail(where + "no bucket read or no op accepted while single verdicts were released");

      // FULL RELEASE
      bench.set_verdict_ready(true);
      for (unsigned n = 0; n < 3000 && (next < ops.size() || !bench.op_slot_free()); ++n) step();
      if (next < ops.size() || !bench.op_slot_free()) bench.fail(where + "ops left unsent after the release");
      unsigned quiet = 0;
      for (unsigned n = 0; n < 3000 && quiet < 2; ++n) {
        step();
        quiet = bench.idle() ? quiet + 1 : 0;
      }
      if (quiet < 2) bench.fail(where + "the engine did not go idle after the release");
      unsigned coalesced = ops.size() - reads;
      if (pattern == 0 && coalesced) bench.fail(where + std::to_string(coalesced) + " of the misses coalesced");
      if (pattern == 1 && coalesced != misses)
        bench.fail(where + std::to_string(coalesced) + " ops coalesced, expected " + std::to_string(misses));
      if (pattern >= 2 && !coalesced) bench.fail(where + "no op coalesced");

      char figures[256];
      std::snprintf(figures, sizeof figures,
                    "%s%s %zu ops, %u read and %u decided held, %u read and %u accepted over %u verdicts, "
                    "%u coalesced, port wait %u",
                    pattern ? "; " : "", pattern_names[pattern], ops.size(), held_reads, held_decided, stepped_reads,
                    stepped_accepted, pulses, coalesced, longest_wait);
      text += figures;
    }
    bench.record_commands = false;
    if (closest != INT_MAX)
      text += ", misses read a new bucket at " + after_write(closest) +
              (farthest != closest ? " to " + after_write(farthest) : "") + " after the freed entry's write";
    finish(name, text + ", " + latency_text());
  }

  // Stimulus quality over the whole run.
  void coverage() {
    if (!only.empty()) return;
    bench.begin_test("coverage");
    const char* names[] = {"NEW", "KNOWN", "COMPLETED", "RATE", "HALF_OPEN", "UNTRACKED", "HANDSHAKE", "CLOSE"};
    std::string text;
    for (unsigned reason = 0; reason < 8; ++reason) {
      uint64_t count = bench.reasons.count(reason) ? bench.reasons[reason] : 0;
      text += std::string(names[reason]) + " " + std::to_string(count) + (reason < 7 ? ", " : "");
      if (!count) bench.fail(std::string("no verdict with reason ") + names[reason]);
    }
    std::printf("  reasons: %s\n", text.c_str());
    std::string distance;
    for (unsigned d = 1; d <= 9; ++d) {
      uint64_t same = bench.source_distance.count(d) ? bench.source_distance[d] : 0;
      uint64_t other = bench.bucket_distance.count(d) ? bench.bucket_distance[d] : 0;
      distance += std::to_string(d) + (d == 9 ? "+" : "") + ":" + std::to_string(same) + "/" +
                  std::to_string(other) + " ";
      if (d <= 3 && (!same || !other)) bench.fail("no back-to-back ops at distance " + std::to_string(d));
    }
    std::printf("  distance in cycles, same source/same bucket other source: %s\n", distance.c_str());
    std::printf("  inserted %llu, evicted %llu, aged free %llu, coalesced %llu, lone writes %llu\n",
                static_cast<unsigned long long>(bench.inserted_total),
                static_cast<unsigned long long>(bench.evicted_total),
                static_cast<unsigned long long>(bench.freed_total),
                static_cast<unsigned long long>(bench.coalesced_total),
                static_cast<unsigned long long>(bench.lone_total));
    if (!bench.evicted_total) bench.fail("no eviction");
    if (!bench.freed_total) bench.fail("no entry freed by aging");
    if (!bench.coalesced_total) bench.fail("no coalesced op");
    if (!bench.lone_total) bench.fail("no lone write");
    std::string delays;
    for (const auto& entry : bench.source_result_delay)
      delays += " " + std::to_string(entry.first) + ":" + std::to_string(entry.second);
    std::printf("  source ops %llu, hits %llu, FORGET written pulses %llu, source result delay from op_done%s\n",
                static_cast<unsigned long long>(bench.source_ops_total),
                static_cast<unsigned long long>(bench.source_hits_total),
                static_cast<unsigned long long>(bench.source_written_total), delays.c_str());
    if (!bench.source_hits_total || bench.source_hits_total == bench.source_ops_total)
      bench.fail("source ops did not both hit and miss");
    if (!bench.source_written_total) bench.fail("no FORGET written pulse");
    bool ok = bench.test_errors() == 0;
    std::printf("%s coverage (%.1f s)\n", ok ? "PASS" : "FAIL", bench.test_seconds());
    ok ? ++passed : ++failed;
  }
};

std::string plusarg(const char* name, const char* fallback) {
  std::string match = std::string(name) + "=";
  const char* found = Verilated::commandArgsPlusMatch(match.c_str());
  if (!found || !*found) return fallback;
  return std::string(found + 1 + match.size());
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Bench bench(argc, argv);
  std::string set = plusarg("set", "ci");
  uint64_t seed = std::stoull(plusarg("seed", "1"));
  std::string cases = plusarg("cases", "tests/cases");
  bool long_set = set == "long";
  unsigned scale = long_set ? 20 : 1;

  Runner runner{bench, plusarg("only", ""), std::mt19937_64(seed)};
  std::printf("engine testbench: set %s, seed %llu, %s, clear of %u pairs, ops on buckets 0 to %u\n", set.c_str(),
              static_cast<unsigned long long>(seed),
              bench.behavioral() ? "behavioral memory" : "SRAM controller and two parts", bench.clear_pairs(),
              bench.usable_buckets() - 1);

  runner.reset_and_clear(long_set);

  Traffic traffic;
  traffic.ops = 3000 * scale;
  runner.mix("mix_full_rate", traffic);

  traffic.gap = 0.4;
  traffic.ready = 0.6;
  traffic.stall = 0.01;
  runner.mix("mix_gaps_backpressure", traffic);

  Traffic crowded = traffic;
  crowded.buckets = 3;
  crowded.sources_per_bucket = 8;
  crowded.gap = 0.1;
  crowded.ready = 0.9;
  crowded.stall = 0.0;
  runner.mix("mix_crowded_buckets", crowded);

  runner.distances();

  Traffic one = Traffic{};
  one.ops = 2000 * scale;
  one.one_source = true;
  one.weights[0] = 1.0;
  one.weights[1] = one.weights[2] = one.weights[3] = 0.0;
  one.service = 6;
  runner.flood("one_source_flood", one);

  Traffic spoofed = Traffic{};
  spoofed.ops = 3000 * scale;
  spoofed.spoofed = true;
  spoofed.weights[0] = 1.0;
  spoofed.weights[1] = spoofed.weights[2] = spoofed.weights[3] = 0.0;
  spoofed.service = 0;
  runner.flood("spoofed_flood", spoofed);

  Traffic aging = Traffic{};
  aging.ops = 4000 * scale;
  aging.buckets = 12;
  aging.weights[0] = 0.45;
  aging.weights[1] = 0.2;
  aging.weights[2] = 0.1;
  aging.weights[3] = 0.25;
  aging.time_step = 0.1;
  aging.max_step = 40;
  aging.gap = 0.2;
  runner.mix("time_wrap_aging", aging);

  runner.lone_write();

  Traffic resets = Traffic{};
  resets.ops = 4000 * scale;
  resets.gap = 0.3;
  resets.ready = 0.8;
  resets.stall = 0.005;
  resets.reset_every = 700;
  runner.mix("reset_mid_traffic", resets);

  runner.clear_mid_traffic();

  runner.directed.seed(seed);
  runner.one_source_24m(2500 * scale);
  runner.coalesce_behind_write_pair();
  runner.gaps_two_to_six();
  runner.retire_before_issue();
  runner.retire_before_issue_pair();
  runner.write_room_bound();
  runner.latency_figures();
  runner.source_ops();
  runner.entry_limit();
  runner.source_gaps_two_to_six();
  runner.forget_one_source_flood(1000 * scale);
  runner.forget_miss();

  // PROBE and FORGET in the random mixes, at full rate and with resets. At
  // most one source op is outstanding, because the engine reports the beats of
  // two FORGETs in one write pair with one source_written pulse.
  Traffic sources = Traffic{};
  sources.ops = 1500 * scale;
  sources.buckets = 6;
  double source_weights[6] = {0.4, 0.15, 0.1, 0.1, 0.12, 0.13};
  std::copy(source_weights, source_weights + 6, sources.weights);
  sources.time_step = 0.05;
  sources.max_step = 6;
  sources.one_source_op = true;
  runner.mix("mix_probe_forget", sources);

  sources.gap = 0.3;
  sources.ready = 0.8;
  sources.stall = 0.005;
  sources.reset_every = 700;
  runner.mix("mix_probe_forget_resets", sources);

  runner.replay_cases(cases);
  runner.coverage();

  std::printf("%u passed, %u failed\n", runner.passed, runner.failed);
  return runner.failed ? 1 : 0;
}
