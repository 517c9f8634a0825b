#include <algorithm>
#include <cstdio>
#include <deque>
#include <map>

#include "tb_bench.h"

namespace {

constexpr uint64_t AGE_INTERVAL = 250;
constexpr uint64_t RELEASE_WINDOW = 4;

struct BankOp {
  bool age = false;
  uint32_t bucket = 0;
  uint64_t entry = 0;
  uint64_t done = 0;   // cycle of its op_done pulse, 0 before it
};

struct AgeEntry {
  uint64_t cycle = 0;
  bool repeat = false;
};

// What one core reset found in one bank, and the first AGE op after it.
struct ResetBank {
  bool age_before = false;
  uint64_t age_entry = 0;          // last AGE op that entered before the rise
  uint32_t age_bucket = 0;
  int done_before = -1;            // its op_done, cycles before the rise, -1 if none came
  int written_before = -1;         // its age_written, cycles before the rise, -1 if none came
  int decided_lost = 0;            // lost AGE ops that had their op_done
  std::vector<uint32_t> lost;      // buckets of the AGE ops not finished, oldest first
  bool first_seen = false;
  bool first_checked = false;
  bool release_case = false;       // first AGE op due within 4 cycles of the release
  uint64_t first_entry = 0;
  uint32_t first_bucket = 0;
};

struct ResetRecord {
  uint64_t request = 0;   // cycle in which core_reset_pulse was set
  uint64_t rise = 0;      // first cycle with core_rst high
  uint64_t release = 0;   // first cycle with core_rst low again
  unsigned target = 0;
  int asked = 0;          // delay asked for, from the AGE op of the target bank to the rise
  ResetBank banks[2];
};

// The aging sweep's rules applied to the raw bank ports. Ops are decided in
// the order in which they entered, one op_done each, and AGE ops finish in
// that order, one age_written each, in a cycle with core_rst low or in the
// first cycle of a core reset. At a core reset every AGE op not finished is
// issued again, oldest first, and the sweep then goes on. The first AGE op
// after the reset enters 250 cycles after the one before it, or within 4
// cycles of the release once that time has passed.
class AgeResetMonitor {
 public:
  struct Bank {
    std::deque<BankOp> outstanding;       // entered, no op_done yet
    std::deque<BankOp> unfinished;        // AGE ops entered, no age_written yet
    bool age_seen = false;
    uint64_t last_entry = 0;
    uint32_t last_bucket = 0;
    bool last_has_done = false;           // the last AGE op had its op_done
    uint64_t last_done = 0;
    bool last_has_written = false;        // the last AGE op had its age_written
    uint64_t last_written = 0;
    bool expected_known = false;
    uint32_t expected = 0;                // bucket of the next AGE op when nothing is lost
    std::deque<uint32_t> to_repeat;
    int awaiting = -1;                    // reset whose first AGE op has not entered yet
    bool reset_since_entry = false;
    std::map<uint32_t, uint64_t> last_done_entry;   // bucket, entry of its last done AGE op
    std::vector<AgeEntry> entries;
    bool done_known = false;
    uint32_t done_bucket = 0;             // last finished AGE op
    uint64_t done_cycle = 0;              // its age_written
    int decision_cycles = 18;             // entry to op_done of the last AGE op decided
    uint64_t write_minimum = UINT64_MAX;  // op_done to age_written of an AGE op
    uint64_t write_maximum = 0;

    uint64_t age_done = 0;                // finished AGE ops
    uint64_t decided_lost = 0;
    uint64_t lost = 0;
    uint64_t repeated = 0;
    uint64_t plain_minimum = UINT64_MAX;
    uint64_t plain_maximum = 0;
    uint64_t intervals = 0;
    uint64_t intervals_with_repeats = 0;
    uint64_t interval_maximum = 0;
    uint64_t interval_maximum_bound = 0;
    int64_t least_slack = INT64_MAX;     // among intervals across a reset
    uint64_t past_127_ticks = 0;
    uint64_t timing_unchecked = 0;
  };

  bool active = false;
  bool synchronized = false;
  uint64_t cycle = 0;
  uint32_t sweep_buckets = 32;
  uint64_t tick_cycles = 64;
  uint64_t request = 0;
  unsigned target = 0;
  int asked = 0;
  int rises = 0;
  uint64_t last_rise = 0;
  uint64_t last_release = 0;
  bool core_rst = false;
  Bank banks[2];
  std::vector<ResetRecord> resets;

  void sample(bool rst, unsigned accepted, unsigned done, unsigned written, unsigned kinds, const uint32_t buckets[2]);

  // The next AGE op of the bank is known to enter 250 cycles after its last one.
  bool predictable(unsigned bank) const {
    const Bank& state = banks[bank];
    return state.age_seen && !core_rst &&
           (!state.reset_since_entry || state.last_entry + AGE_INTERVAL >= last_release + RELEASE_WINDOW);
  }

 private:
  void start_reset();
  void accept(unsigned bank, bool age, uint32_t bucket, bool rst);
  void finish(unsigned bank, const BankOp& op, uint64_t written);
  void check_first(unsigned bank, uint32_t bucket);
};

AgeResetMonitor monitor;

std::string bucket_list(const std::vector<uint32_t>& buckets) {
  std::string text = "{";
  for (size_t i = 0; i < buckets.size(); i++) text += (i ? " " : "") + std::to_string(buckets[i]);
  return text + "}";
}

void AgeResetMonitor::sample(bool rst, unsigned accepted, unsigned done, unsigned written, unsigned kinds,
                             const uint32_t buckets[2]) {
  cycle++;
  bool rise = rst && !core_rst;
  bool fall = !rst && core_rst;
  core_rst = rst;

  // A pulse in the first cycle of a reset finishes its op before the reset counts the lost ones.
  for (unsigned bank = 0; bank < 2; bank++) {
    Bank& state = banks[bank];
    if (!(written >> bank & 1) || !synchronized) continue;
    std::string prefix = "bank " + std::to_string(bank) + " age_written ";
    if (rst && !rise) {
      fail(prefix + "in a later cycle of a core reset");
    } else if (state.unfinished.empty()) {
      fail(prefix + "with no AGE op unfinished");
    } else {
      BankOp op = state.unfinished.front();
      state.unfinished.pop_front();
      if (op.done == 0) {
        fail(prefix + "for the AGE op on bucket " + std::to_string(op.bucket) + " before its op_done");
      } else {
        state.write_minimum = std::min(state.write_minimum, cycle - op.done);
        state.write_maximum = std::max(state.write_maximum, cycle - op.done);
      }
      if (op.entry == state.last_entry) {
        state.last_has_written = true;
        state.last_written = cycle;
      }
      finish(bank, op, cycle);
    }
  }

  if (rise) start_reset();
  if (fall) {
    last_release = cycle;
    if (!resets.empty() && resets.back().release == 0) resets.back().release = cycle;
  }

  for (unsigned bank = 0; bank < 2; bank++) {
    Bank& state = banks[bank];
    if ((done >> bank & 1) && !rst && synchronized) {
      if (state.outstanding.empty()) {
        fail("bank " + std::to_string(bank) + " op_done with no op outstanding at the port");
      } else {
        BankOp op = state.outstanding.front();
        op.done = cycle;
        state.outstanding.pop_front();
        if (op.age) {
          for (BankOp& waiting : state.unfinished)
            if (waiting.entry == op.entry) waiting.done = cycle;
          state.decision_cycles = static_cast<int>(op.done - op.entry);
          if (op.entry == state.last_entry) {
            state.last_has_done = true;
            state.last_done = cycle;
          }
        }
      }
    }
    if (accepted >> bank & 1) accept(bank, ((kinds >> (3 * bank)) & 7) == ddos::OP_AGE, buckets[bank], rst);
  }
}

void AgeResetMonitor::start_reset() {
  rises++;
  last_rise = cycle;
  if (!synchronized) {
    // The first reset empties the engines, so the queues are known from here on.
    synchronized = true;
    for (Bank& state : banks) {
      state.outstanding.clear();
      state.unfinished.clear();
      state.to_repeat.clear();
      state.expected_known = false;
      state.reset_since_entry = true;
    }
    return;
  }

  ResetRecord record;
  record.request = request;
  record.rise = cycle;
  record.target = target;
  record.asked = asked;
  for (unsigned bank = 0; bank < 2; bank++) {
    Bank& state = banks[bank];
    ResetBank& found = record.banks[bank];
    found.age_before = state.age_seen;
    found.age_entry = state.last_entry;
    found.age_bucket = state.last_bucket;
    found.done_before = state.last_has_done ? static_cast<int>(cycle - state.last_done) : -1;
    found.written_before = state.last_has_written ? static_cast<int>(cycle - state.last_written) : -1;

    for (const BankOp& op : state.unfinished) {
      found.lost.push_back(op.bucket);
      found.decided_lost += op.done != 0;
    }
    state.lost += found.lost.size();
    state.decided_lost += found.decided_lost;
    state.outstanding.clear();
    state.unfinished.clear();

    // The lost ones come back first, ahead of any still waiting from an earlier reset.
    state.to_repeat.insert(state.to_repeat.begin(), found.lost.begin(), found.lost.end());
    if (state.awaiting >= 0) state.timing_unchecked++;
    state.awaiting = static_cast<int>(resets.size());
    state.reset_since_entry = true;
  }
  resets.push_back(record);
}

void AgeResetMonitor::accept(unsigned bank, bool age, uint32_t bucket, bool rst) {
  Bank& state = banks[bank];
  if (rst) fail("bank " + std::to_string(bank) + " took an op while core_rst was high");
  if (synchronized) state.outstanding.push_back({age, bucket, cycle, 0});
  if (!age) return;
  if (synchronized) state.unfinished.push_back({age, bucket, cycle, 0});

  if (synchronized) {
    bool repeat = !state.to_repeat.empty();
    bool known = repeat || state.expected_known;
    uint32_t expected = repeat ? state.to_repeat.front() : state.expected;
    if (repeat) state.to_repeat.pop_front();
    if (known && bucket != expected) {
      std::string text = "bank " + std::to_string(bank) + " AGE op on bucket " + std::to_string(bucket) +
                         ", expected " + std::to_string(expected);
      if (state.awaiting >= 0) {
        const ResetRecord& reset = resets[state.awaiting];
        text += " as the first after the core reset at cycle " + std::to_string(reset.rise) + ", which lost " +
                bucket_list(reset.banks[bank].lost);
      } else if (repeat) {
        text += " as a repeat of an AGE op lost in a core reset";
      }
      if (state.done_known && bucket == state.done_bucket)
        text += ". Bucket " + std::to_string(bucket) + " was finished, age_written " +
                std::to_string(state.awaiting >= 0 ? resets[state.awaiting].rise - state.done_cycle : 0) +
                " cycles before the reset";
      fail(text);
    }
    state.repeated += repeat;
    state.expected = (bucket + 1) & (sweep_buckets - 1);
    state.expected_known = true;
    if (state.awaiting >= 0) check_first(bank, bucket);
    else if (state.age_seen && !state.reset_since_entry) {
      state.plain_minimum = std::min(state.plain_minimum, cycle - state.last_entry);
      state.plain_maximum = std::max(state.plain_maximum, cycle - state.last_entry);
    }
    state.entries.push_back({cycle, repeat});
  }

  state.age_seen = true;
  state.last_entry = cycle;
  state.last_bucket = bucket;
  state.last_has_done = false;
  state.last_has_written = false;
  state.reset_since_entry = false;
}

void AgeResetMonitor::check_first(unsigned bank, uint32_t bucket) {
  Bank& state = banks[bank];
  ResetRecord& reset = resets[state.awaiting];
  ResetBank& found = reset.banks[bank];
  state.awaiting = -1;
  found.first_seen = true;
  found.first_entry = cycle;
  found.first_bucket = bucket;
  if (!found.age_before || reset.release == 0) {
    state.timing_unchecked++;
    return;
  }

  uint64_t due = found.age_entry + AGE_INTERVAL;
  found.release_case = due < reset.release + RELEASE_WINDOW;
  found.first_checked = true;
  bool on_time = found.release_case ? cycle >= std::max(due, reset.release) && cycle <= reset.release + RELEASE_WINDOW
                                    : cycle == due;
  if (!on_time) {
    char text[240];
    std::snprintf(text, sizeof text,
                  "bank %u first AGE op after the core reset at cycle %llu entered %lld cycles after the previous "
                  "AGE op and %lld after the release, expected %s",
                  bank, (unsigned long long)reset.rise, (long long)(cycle - found.age_entry),
                  (long long)cycle - (long long)reset.release,
                  found.release_case ? "0 to 4 after the release, and 250 or more after the previous one"
                                     : "exactly 250 after the previous one");
    fail(text);
  }
}

// A finished AGE op closes the interval since the last finished AGE op on its bucket.
void AgeResetMonitor::finish(unsigned bank, const BankOp& op, uint64_t written) {
  Bank& state = banks[bank];
  state.age_done++;
  state.done_known = true;
  state.done_bucket = op.bucket;
  state.done_cycle = written;

  auto previous = state.last_done_entry.find(op.bucket);
  if (previous != state.last_done_entry.end()) {
    uint64_t from = previous->second;
    uint64_t repeats = 0;
    for (auto entry = state.entries.rbegin(); entry != state.entries.rend() && entry->cycle > from; entry++)
      repeats += entry->repeat && entry->cycle <= op.entry;
    uint64_t reset_cycles = 0;
    for (const ResetRecord& reset : resets)
      if (reset.rise > from && reset.rise < op.entry) reset_cycles += reset.release - reset.rise + RELEASE_WINDOW;
    uint64_t bound = AGE_INTERVAL * (sweep_buckets + repeats) + reset_cycles;
    uint64_t interval = op.entry - from;

    state.intervals++;
    state.intervals_with_repeats += repeats > 0;
    if (interval > state.interval_maximum) {
      state.interval_maximum = interval;
      state.interval_maximum_bound = bound;
    }
    if (reset_cycles)
      state.least_slack = std::min(state.least_slack, static_cast<int64_t>(bound) - static_cast<int64_t>(interval));
    state.past_127_ticks += interval > 127 * tick_cycles;
    if (interval > bound)
      fail("bank " + std::to_string(bank) + " bucket " + std::to_string(op.bucket) + " aged " +
           std::to_string(interval) + " core cycles after its last done AGE op, bound " + std::to_string(bound) +
           " with " + std::to_string(repeats) + " repeats and " + std::to_string(reset_cycles) +
           " cycles of resets");
  }
  state.last_done_entry[op.bucket] = op.entry;
}

// STIMULUS
// Sources whose buckets the CI sweep ages, so that AGE ops find entries and
// lookups on the same bucket meet them in the engine.
std::vector<Source> swept_sources(uint64_t base, size_t count) {
  std::vector<Source> sources;
  for (uint64_t value = base; sources.size() < count; value++) {
    Source source = make_source(value, false);
    bool swept = true;
    for (const auto& key : bench->live_keys)
      swept = swept && ddos::hash(key, source.address, source.vrf, false).bucket < monitor.sweep_buckets;
    if (swept) sources.push_back(source);
  }
  return sources;
}

void top_up(const std::vector<Source>& swept, size_t level) {
  Bench& b = *bench;
  while (b.sender.queued() < level) {
    uint64_t pick = b.random() % 10;
    Source source = pick < 5 ? random_source() : swept[b.random() % swept.size()];
    Kind kind = pick == 9 ? Kind::Complete : pick == 8 ? Kind::Close : Kind::Syn;
    b.sender.queue(descriptor(kind, source, 1));
  }
}

// One core reset, timed so that core_rst rises `delay` cycles after an AGE
// op of `bank` enters. The op is predicted 250 cycles after the last one,
// and the delay that results is measured, not assumed.
int reset_latency = 2;   // cycles from core_reset_pulse to core_rst, measured at every reset

bool reset_after_age(unsigned bank, int delay, const std::vector<Source>& swept) {
  Bench& b = *bench;
  if (!wait_for([&] { return monitor.predictable(bank); }, 10e3)) {
    fail("bank " + std::to_string(bank) + " issued no AGE op after the last core reset");
    return false;
  }
  uint64_t entry = monitor.banks[bank].last_entry;
  while (entry <= monitor.last_rise || entry + delay < monitor.cycle + reset_latency + 2) entry += AGE_INTERVAL;
  uint64_t request = entry + delay - reset_latency;

  top_up(swept, 200);
  b.score.recent_since(b.sim.now_ps() - 5000000);
  wait_for([&] { return monitor.cycle >= request; }, 10e3);
  monitor.request = monitor.cycle;
  monitor.target = bank;
  monitor.asked = delay;
  int rises = monitor.rises;
  b.sim.top->core_reset_pulse = 1;
  bool rose = wait_for([&] { return monitor.rises > rises; }, 1e3);
  b.sim.top->core_reset_pulse = 0;
  if (!rose || !wait_for([&] { return !monitor.core_rst; }, 2e3)) {
    fail("forced core reset did not rise and fall");
    return false;
  }
  reset_latency = static_cast<int>(monitor.last_rise - monitor.request);
  b.score.mark_in_flight_lost(core_watch->reset_rise_ps, core_watch->reset_fall_ps + 300000);
  return true;
}

}  // namespace

extern "C" void tb_bank_ports(int core_rst, int accepted, int done, int written, int kinds, int bucket0,
                              int bucket1) {
  if (!monitor.active) return;
  uint32_t buckets[2] = {static_cast<uint32_t>(bucket0), static_cast<uint32_t>(bucket1)};
  monitor.sample(core_rst != 0, static_cast<unsigned>(accepted), static_cast<unsigned>(done),
                 static_cast<unsigned>(written), static_cast<unsigned>(kinds), buckets);
}

// Review case CR-9. Core resets in mid-traffic at a sweep of delays after an
// AGE op enters, from before its decision to past its write and the next AGE
// op's due cycle. The shell's bank ports are checked against the sweep's rules with
// no help from the scoreboard, which checks the same resets on its own.
static void test_core_reset_age() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  monitor = AgeResetMonitor();
  monitor.sweep_buckets = b.score.time_base.sweep_buckets();
  monitor.tick_cycles = b.score.time_base.tick_cycles();
  monitor.active = true;
  std::vector<Source> swept = swept_sources(0x0A180000, 48);

  // The first reset only puts the monitor in step with the engines.
  top_up(swept, 200);
  if (!wait_for([&] { return monitor.banks[0].age_seen; }, 10e3)) fail("no AGE op entered bank 0");
  reset_after_age(0, 100, swept);

  // Delays from before the AGE op's decision to well after it, then across
  // the next op's due cycle, which the reset then holds back.
  std::vector<int> delays;
  for (int delay = 1; delay <= 40; delay++) delays.push_back(delay);
  for (int delay : {60, 150, 229, 233, 237, 241, 245, 248, 249, 250}) delays.push_back(delay);
  for (size_t i = 0; i < delays.size(); i++) reset_after_age(static_cast<unsigned>(i % 2), delays[i], swept);

  // Decision times move with the traffic, so the two border cases get more
  // tries aimed at each bank's last decision time, up to two hits of each.
  auto border_count = [&](unsigned bank, int cycles) {
    int count = 0;
    for (const ResetRecord& reset : monitor.resets) count += reset.banks[bank].done_before == cycles;
    return count;
  };
  // Each try moves the aim by what the last reset found, because the time
  // from an AGE op's entry to its op_done varies with the traffic around it.
  int extra = 0;
  for (unsigned bank = 0; bank < 2; bank++) {
    int delay = monitor.banks[bank].decision_cycles + 1;
    for (int attempt = 0; attempt < 24 && (border_count(bank, 1) < 2 || border_count(bank, 2) < 2); attempt++) {
      int want = border_count(bank, 1) < 2 ? 1 : 2;
      if (!reset_after_age(bank, delay, swept)) break;
      extra++;
      int seen = monitor.resets.back().banks[bank].done_before;
      delay += seen < 0 ? 2 : want - seen;
      if (delay < 1) delay = 1;
    }
  }

  // One more sweep without resets, so that every bucket aged during the
  // resets is aged again and closes its interval.
  uint64_t until = monitor.cycle + (monitor.sweep_buckets + 2) * AGE_INTERVAL;
  while (monitor.cycle < until) {
    top_up(swept, 100);
    b.sim.run_for_ns(2000);
  }
  drain(100e3);
  wait_for([&] {
    for (const auto& state : monitor.banks)
      if (!state.to_repeat.empty() || state.awaiting >= 0) return false;
    return true;
  }, 10e3);
  monitor.active = false;
  compare_cleared_table("core_reset_age");

  // RESULTS PER RESET
  for (size_t i = 0; i < monitor.resets.size(); i++) {
    const ResetRecord& reset = monitor.resets[i];
    std::printf("core_reset_age: reset %2zu bank %u asked %3d, %llu cycles", i, reset.target, reset.asked,
                (unsigned long long)(reset.release - reset.rise));
    for (unsigned bank = 0; bank < 2; bank++) {
      const ResetBank& found = reset.banks[bank];
      std::printf(" | bank %u: AGE op %3lld before, op_done %3d before, age_written %3d before, again %s", bank,
                  (long long)(reset.rise - found.age_entry), found.done_before, found.written_before,
                  bucket_list(found.lost).c_str());
      if (found.first_seen)
        std::printf(", next on %u at +%lld", found.first_bucket,
                    (long long)found.first_entry - (long long)found.age_entry);
    }
    std::printf("\n");
  }

  // FIGURES AND COVERAGE
  for (unsigned bank = 0; bank < 2; bank++) {
    const AgeResetMonitor::Bank& state = monitor.banks[bank];
    int undecided = 0, on_time = 0, release = 0, later = 0;
    for (const ResetRecord& reset : monitor.resets) {
      const ResetBank& found = reset.banks[bank];
      undecided += found.done_before < 0;
      later += found.done_before > 2;
      if (found.first_checked) (found.release_case ? release : on_time)++;
    }
    int just_before = border_count(bank, 1), two_before = border_count(bank, 2);
    std::printf("core_reset_age: bank %u, %zu resets: AGE op undecided %d, op_done 1 cycle before %d, 2 cycles "
                "before %d, earlier %d; %llu AGE ops lost and %llu issued again; first AGE op after the reset "
                "250 cycles after the last %d times, within 4 cycles of the release %d times, %llu unchecked; "
                "other intervals %llu to %llu cycles\n",
                bank, monitor.resets.size(), undecided, just_before, two_before, later,
                (unsigned long long)state.lost, (unsigned long long)state.repeated, on_time, release,
                (unsigned long long)state.timing_unchecked,
                (unsigned long long)(state.plain_minimum == UINT64_MAX ? 0 : state.plain_minimum),
                (unsigned long long)state.plain_maximum);
    std::printf("core_reset_age: bank %u, %llu decided AGE ops lost before their age_written, age_written %llu to "
                "%llu cycles after op_done\n",
                bank, (unsigned long long)state.decided_lost,
                (unsigned long long)(state.write_minimum == UINT64_MAX ? 0 : state.write_minimum),
                (unsigned long long)state.write_maximum);
    std::printf("core_reset_age: bank %u, %llu finished AGE ops, %llu intervals between finished AGE ops on one "
                "bucket (%llu with repeats), longest %llu cycles against a bound of %llu, least slack across a reset "
                "%lld cycles, %llu longer than 127 ticks\n",
                bank, (unsigned long long)state.age_done, (unsigned long long)state.intervals,
                (unsigned long long)state.intervals_with_repeats, (unsigned long long)state.interval_maximum,
                (unsigned long long)state.interval_maximum_bound,
                (long long)(state.least_slack == INT64_MAX ? 0 : state.least_slack),
                (unsigned long long)state.past_127_ticks);

    std::string prefix = "core_reset_age: bank " + std::to_string(bank) + " ";
    if (undecided == 0) fail(prefix + "had no reset before an AGE op's decision");
    if (just_before == 0) fail(prefix + "had no reset one cycle after an AGE op's op_done");
    if (two_before == 0) fail(prefix + "had no reset two cycles after an AGE op's op_done");
    if (later == 0) fail(prefix + "had no reset long after an AGE op's decision");
    if (state.decided_lost == 0) fail(prefix + "had no reset between an AGE op's op_done and its age_written");
    if (on_time == 0 || release == 0) fail(prefix + "did not see both cases of the first AGE op's timing");
    if (state.lost == 0 || state.repeated != state.lost)
      fail(prefix + "lost " + std::to_string(state.lost) + " AGE ops and issued " + std::to_string(state.repeated) +
           " again");
    if (state.intervals_with_repeats == 0) fail(prefix + "closed no interval across a repeated AGE op");
    if (!state.to_repeat.empty()) fail(prefix + "never issued some lost AGE ops again");
  }
  std::printf("core_reset_age: %zu resets after the first, %d of them aimed again at the border, %d cycles from "
              "core_reset_pulse to core_rst\n", monitor.resets.size(), extra, reset_latency);
  check_losses("core_reset_age", first_tag, before);
}

static RegisterTest register_core_reset_age("core_reset_age", 940, test_core_reset_age);
