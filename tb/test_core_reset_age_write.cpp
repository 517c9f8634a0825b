#include <algorithm>
#include <climits>
#include <cstdio>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "tb_bench.h"

namespace {

constexpr uint64_t AGE_INTERVAL = 250;
constexpr uint64_t RELEASE_WINDOW = 4;
constexpr int PAIR_SPAN = 3;              // op_done to the second write pair taken, nothing queued ahead
constexpr int LONE_WAIT = 8;              // cycles a lone write beat waits for a partner
constexpr int LONE_SPAN = PAIR_SPAN + LONE_WAIT + 1;   // one beat queued ahead, so the last one waits alone
constexpr int BUSY_ATTEMPTS = 120;
constexpr double SPARSE_RATE = 4e6;       // descriptors per second
constexpr int QUIET_OFFSETS = PAIR_SPAN + 2;
constexpr uint64_t QUIET_LEAD = 150;      // cycles without new descriptors before a quiet AGE op
constexpr int64_t LOOKUP_NEARBY = 24;     // a lookup on the bucket decided this close before may own a beat
constexpr int64_t OPTIONAL_REPEAT = 500;  // a done AGE op this recent may come back after a reset
constexpr int64_t WRITE_TIMEOUT = 200;
constexpr int UNDECIDED = INT_MIN;

struct AgeOp {
  uint32_t bucket = 0;
  uint64_t entry = 0;
  int64_t done = -1;        // op_done with core_rst low
  bool decided = false;     // core_rst low in the cycle after op_done too
  bool done_in_rise = false;
  int credited = 0;         // leading ways whose write beat the controller took
  int64_t last_beat = -1;
  bool ambiguous = false;
  bool closed = false;
  bool repeat = false;
  bool complete() const { return decided && credited == 4; }
  int span() const { return complete() ? static_cast<int>(last_beat - done) : -1; }
};

struct Owed {
  uint32_t bucket = 0;
  uint64_t rise = 0;
  std::string reason;
};

// The newest AGE op of one bank at one core reset.
struct ResetBank {
  bool present = false;
  uint32_t bucket = 0;
  int offset = UNDECIDED;   // rise minus op_done, 0 for op_done in the first cycle of the reset
  int reached = 0;
  int span = -1;
  bool ambiguous = false;
  std::vector<uint32_t> owed;
};

struct ResetRecord {
  uint64_t request = 0;
  uint64_t rise = 0;
  uint64_t release = 0;
  unsigned target = 0;
  int wanted = 0;
  bool quiet = false;
  ResetBank banks[2];
};

struct Item {
  bool age = false;
  uint32_t bucket = 0;
  int index = -1;
};

class AgeWriteMonitor {
 public:
  struct Bank {
    std::vector<AgeOp> ops;
    std::deque<Item> outstanding;
    bool pending = false;
    Item pending_item;
    std::deque<int> writing;          // AGE ops past op_done whose beats are not all taken
    std::vector<int> since_reset;
    std::deque<Owed> owed;
    bool first_after_reset = false;
    uint64_t reset_rise = 0;
    bool frontier_known = false;
    uint32_t frontier = 0;            // next bucket that no AGE op has reached in this sweep
    uint32_t previous = 0;
    std::vector<int64_t> last_lookup_done;
    int64_t lookup_decided = INT64_MIN / 2;   // last op_done of a lookup, any bucket
    std::vector<int64_t> aged;        // entry of the AGE op that last wrote each word
    std::vector<std::pair<uint64_t, bool>> entries;   // AGE op entries, repeat flag

    std::map<int, int> spans;         // op_done to last beat, AGE ops not cut by a reset
    std::map<int, int> latencies;     // entry to op_done
    uint64_t repeats = 0;
    uint64_t optional_repeats = 0;
    uint64_t skipped = 0;
    uint64_t intervals = 0;
    uint64_t longest = 0;
    uint64_t longest_bound = 0;
    int64_t least_slack = INT64_MAX;
    uint64_t past_127_ticks = 0;
    uint64_t over_bound = 0;
  };

  bool active = false;
  bool synchronized = false;
  bool core_rst = false;
  uint64_t cycle = 0;
  uint32_t sweep_buckets = 32;
  uint64_t tick_cycles = 64;
  uint64_t request = 0;
  unsigned target = 0;
  int wanted = 0;
  bool quiet = false;
  int rises = 0;
  uint64_t last_rise = 0;
  uint64_t last_release = 0;
  Bank banks[2];
  std::vector<ResetRecord> resets;

  void start(uint32_t buckets, uint64_t tick) {
    *this = AgeWriteMonitor();
    sweep_buckets = buckets;
    tick_cycles = tick;
    for (Bank& bank : banks) {
      bank.last_lookup_done.assign(buckets, INT64_MIN / 2);
      bank.aged.assign(buckets * 4, -1);
    }
    active = true;
  }

  void sample(bool rst, unsigned accepted, unsigned done, unsigned kinds, const uint32_t buckets[2], unsigned valid,
              unsigned write, unsigned ready, unsigned beats, const uint32_t addresses[4]);
  uint64_t bound(unsigned bank, uint64_t from, uint64_t to, uint64_t* repeats, uint64_t* reset_cycles) const;
  void final_check();

  // The next AGE op of the bank enters 250 cycles after its last one.
  bool predictable(unsigned bank) const {
    const Bank& state = banks[bank];
    if (state.ops.empty() || core_rst) return false;
    uint64_t last = state.ops.back().entry;
    return last > last_release || last + AGE_INTERVAL >= last_release + RELEASE_WINDOW;
  }

 private:
  void start_reset(unsigned done);
  void enter(unsigned bank, uint32_t bucket);
  void take_beat(unsigned bank, uint32_t address);
  void close(unsigned bank, AgeOp& op);
};

AgeWriteMonitor monitor;

std::string describe_case(const AgeOp& op, uint64_t rise) {
  if (op.done < 0) return op.done_in_rise ? "op_done in the first cycle of the reset" : "not decided";
  int64_t before = static_cast<int64_t>(rise) - op.done;
  return "op_done " + std::to_string(before) + (before == 1 ? " cycle" : " cycles") + " before the rise, " +
         std::to_string(op.credited) + " of 4 write beats taken";
}

void AgeWriteMonitor::sample(bool rst, unsigned accepted, unsigned done, unsigned kinds, const uint32_t buckets[2],
                             unsigned valid, unsigned write, unsigned ready, unsigned beats,
                             const uint32_t addresses[4]) {
  cycle++;
  bool rise = rst && !core_rst;
  bool fall = !rst && core_rst;
  core_rst = rst;

  // op_done of the cycle before
  for (unsigned bank = 0; bank < 2; bank++) {
    Bank& state = banks[bank];
    if (state.pending && !rst && state.pending_item.age) state.ops[state.pending_item.index].decided = true;
    if (!rst) state.pending = false;
  }

  // write beats taken by the controller
  if (synchronized)
    for (unsigned bank = 0; bank < 2; bank++)
      if ((valid >> bank & 1) && (write >> bank & 1) && (ready >> bank & 1))
        for (unsigned beat = 0; beat < 2; beat++)
          if (beats >> (2 * bank + beat) & 1) take_beat(bank, addresses[2 * bank + beat]);

  // An AGE op whose beats stop short without a reset has lost them.
  for (unsigned bank = 0; bank < 2; bank++) {
    Bank& state = banks[bank];
    if (state.writing.empty()) continue;
    AgeOp& op = state.ops[state.writing.front()];
    if (static_cast<int64_t>(cycle) <= op.done + WRITE_TIMEOUT) continue;
    fail("aging: bucket " + std::to_string(op.bucket) + " of bank " + std::to_string(bank) + " had " +
         std::to_string(op.credited) + " of its 4 write beats taken " + std::to_string(WRITE_TIMEOUT) +
         " cycles after op_done");
    close(bank, op);
    state.writing.pop_front();
  }

  if (rise) start_reset(done);
  if (fall) {
    last_release = cycle;
    if (!resets.empty() && resets.back().release == 0) resets.back().release = cycle;
  }

  for (unsigned bank = 0; bank < 2; bank++) {
    Bank& state = banks[bank];
    if ((done >> bank & 1) && !rst && synchronized) {
      if (state.outstanding.empty()) {
        fail("core_reset_age_write: bank " + std::to_string(bank) + " op_done with no op outstanding at the port");
      } else {
        Item item = state.outstanding.front();
        state.outstanding.pop_front();
        state.pending = true;
        state.pending_item = item;
        if (item.age) {
          AgeOp& op = state.ops[item.index];
          op.done = static_cast<int64_t>(cycle);
          op.ambiguous = static_cast<int64_t>(cycle) - state.last_lookup_done[op.bucket] <= LOOKUP_NEARBY;
          state.latencies[static_cast<int>(cycle - op.entry)]++;
          state.writing.push_back(item.index);
        } else {
          state.lookup_decided = static_cast<int64_t>(cycle);
          if (item.bucket < sweep_buckets) state.last_lookup_done[item.bucket] = static_cast<int64_t>(cycle);
        }
      }
    }
    if (accepted >> bank & 1) {
      if (rst) fail("core_reset_age_write: bank " + std::to_string(bank) + " took an op while core_rst was high");
      bool age = ((kinds >> (3 * bank)) & 7) == ddos::OP_AGE;
      if (!synchronized) continue;
      Item item{age, buckets[bank], -1};
      if (age) {
        enter(bank, buckets[bank]);
        item.index = static_cast<int>(state.ops.size()) - 1;
      }
      state.outstanding.push_back(item);
    }
  }
}

// The beats of one AGE op leave the write queue together and in way order,
// so an AGE op owns a beat only if it continues the ways already taken. A
// lookup on the same bucket decided just before it can write the same word
// ahead of it, which is why a run that breaks starts again.
void AgeWriteMonitor::take_beat(unsigned bank, uint32_t address) {
  Bank& state = banks[bank];
  if (state.writing.empty()) return;
  AgeOp& op = state.ops[state.writing.front()];
  uint32_t bucket = address >> 2, way = address & 3;
  bool owned = bucket == op.bucket && static_cast<int>(way) == op.credited &&
               static_cast<int64_t>(cycle) >= op.done + 2;
  if (!owned && op.credited > 0) {
    op.credited = 0;
    op.last_beat = -1;
    owned = bucket == op.bucket && way == 0 && static_cast<int64_t>(cycle) >= op.done + 2;
  }
  if (!owned) return;
  op.credited++;
  op.last_beat = static_cast<int64_t>(cycle);
  if (op.credited == 4) {
    state.spans[op.span()]++;
    close(bank, op);
    state.writing.pop_front();
  }
}

uint64_t AgeWriteMonitor::bound(unsigned bank, uint64_t from, uint64_t to, uint64_t* repeats,
                                uint64_t* reset_cycles) const {
  const Bank& state = banks[bank];
  *repeats = 0;
  for (auto entry = state.entries.rbegin(); entry != state.entries.rend() && entry->first > from; entry++)
    *repeats += entry->second && entry->first <= to;
  *reset_cycles = 0;
  for (const ResetRecord& reset : resets)
    if (reset.rise > from && reset.rise < to)
      *reset_cycles += (reset.release ? reset.release : cycle) - reset.rise + RELEASE_WINDOW;
  return AGE_INTERVAL * (sweep_buckets + *repeats) + *reset_cycles;
}

// Every word whose beat the controller took closes its interval since the
// AGE op that wrote it before.
void AgeWriteMonitor::close(unsigned bank, AgeOp& op) {
  if (op.closed) return;
  op.closed = true;
  Bank& state = banks[bank];
  if (op.bucket >= sweep_buckets) return;

  // A cut run that a lookup may own is left out, so the word keeps its
  // older AGE write and its interval can only grow.
  int ways = op.ambiguous && op.credited < 4 ? 0 : op.credited;
  for (int way = 0; way < ways; way++) {
    int64_t& last = state.aged[op.bucket * 4 + way];
    if (last >= 0) {
      uint64_t repeats, reset_cycles;
      uint64_t limit = bound(bank, static_cast<uint64_t>(last), op.entry, &repeats, &reset_cycles);
      uint64_t interval = op.entry - static_cast<uint64_t>(last);
      state.intervals++;
      if (interval > state.longest) {
        state.longest = interval;
        state.longest_bound = limit;
      }
      if (reset_cycles)
        state.least_slack = std::min(state.least_slack, static_cast<int64_t>(limit) - static_cast<int64_t>(interval));
      state.past_127_ticks += interval > 127 * tick_cycles;
      if (interval > limit) {
        state.over_bound++;
        char text[240];
        std::snprintf(text, sizeof text,
                      "aging: bucket %u way %d of bank %u aged %llu core cycles after its last AGE write, bound "
                      "%llu with %llu repeats and %llu cycles of resets",
                      op.bucket, way, bank, (unsigned long long)interval, (unsigned long long)limit,
                      (unsigned long long)repeats, (unsigned long long)reset_cycles);
        fail(text);
      }
    }
    last = static_cast<int64_t>(op.entry);
  }
}

void AgeWriteMonitor::start_reset(unsigned done) {
  rises++;
  last_rise = cycle;
  if (!synchronized) {
    // The first reset empties the engines, so the queues are known from here on.
    synchronized = true;
    return;
  }

  ResetRecord record;
  record.request = request;
  record.rise = cycle;
  record.target = target;
  record.wanted = wanted;
  record.quiet = quiet;
  for (unsigned bank = 0; bank < 2; bank++) {
    Bank& state = banks[bank];
    if ((done >> bank & 1) && !state.outstanding.empty() && state.outstanding.front().age)
      state.ops[state.outstanding.front().index].done_in_rise = true;

    // NEWEST AGE OP
    ResetBank& found = record.banks[bank];
    if (!state.ops.empty()) {
      const AgeOp& op = state.ops.back();
      found.present = true;
      found.bucket = op.bucket;
      found.offset = op.done >= 0 ? static_cast<int>(cycle - op.done) : op.done_in_rise ? 0 : UNDECIDED;
      found.reached = op.credited;
      found.span = op.span();
      found.ambiguous = op.ambiguous;
    }

    // AGE OPS OWED
    // Beats leave in decision order, so the AGE ops that are not complete
    // are the newest ones, and all of them must come back oldest first.
    std::vector<Owed> owed;
    bool incomplete_seen = false;
    for (int index : state.since_reset) {
      AgeOp& op = state.ops[index];
      close(bank, op);
      if (op.complete()) {
        if (incomplete_seen)
          fail("aging: bucket " + std::to_string(op.bucket) + " of bank " + std::to_string(bank) +
               " complete after an AGE op that is not, at the core reset at cycle " + std::to_string(cycle));
        continue;
      }
      incomplete_seen = true;
      owed.push_back({op.bucket, cycle, describe_case(op, cycle)});
      found.owed.push_back(op.bucket);
    }
    state.owed.insert(state.owed.begin(), owed.begin(), owed.end());
    state.since_reset.clear();
    state.outstanding.clear();
    state.writing.clear();
    state.pending = false;
    state.first_after_reset = true;
    state.reset_rise = cycle;
  }
  resets.push_back(record);
}

void AgeWriteMonitor::enter(unsigned bank, uint32_t bucket) {
  Bank& state = banks[bank];
  AgeOp op;
  op.bucket = bucket;
  op.entry = cycle;
  uint32_t mask = sweep_buckets - 1;

  if (!state.frontier_known) {
    state.frontier_known = true;
    state.frontier = bucket;
  } else if (state.first_after_reset) {
    // A done AGE op may come back as well, if its op_done was recent.
    auto behind = [&](uint32_t other) { return (state.frontier - other) & mask; };
    bool optional = false;
    for (auto other = state.ops.rbegin(); other != state.ops.rend(); other++) {
      if (other->done < 0) continue;
      if (other->done + OPTIONAL_REPEAT < static_cast<int64_t>(state.reset_rise)) break;
      if (other->bucket == bucket && other->complete()) optional = true;
    }
    uint32_t oldest = state.owed.empty() ? state.frontier : state.owed.front().bucket;
    size_t position = 0;
    while (position < state.owed.size() && state.owed[position].bucket != bucket) position++;
    bool allowed = bucket == oldest || (optional && behind(bucket) > behind(oldest));
    if (allowed && bucket != oldest) state.optional_repeats++;
    if (!allowed) {
      // Every owed AGE op that the sweep passes over is reported.
      for (size_t i = 0; i < position; i++) {
        const Owed& missed = state.owed[i];
        fail("aging: bucket " + std::to_string(missed.bucket) + " of bank " + std::to_string(bank) +
             " was not issued again after the core reset at cycle " + std::to_string(missed.rise) + " (" +
             missed.reason + "), the sweep went on at bucket " + std::to_string(bucket));
        state.skipped++;
      }
      bool owed_before = !state.owed.empty();
      state.owed.erase(state.owed.begin(), state.owed.begin() + position);
      if (state.owed.empty() && bucket != state.frontier) {
        if (!owed_before)
          fail("aging: bucket " + std::to_string(bucket) + " of bank " + std::to_string(bank) +
               " is the first AGE op after the core reset at cycle " + std::to_string(state.reset_rise) +
               ", the sweep expects bucket " + std::to_string(state.frontier));
        state.frontier = bucket;
      }
    }
    state.first_after_reset = false;
  } else if (bucket != ((state.previous + 1) & mask)) {
    fail("aging: bucket " + std::to_string(bucket) + " of bank " + std::to_string(bank) +
         " entered out of sweep order after bucket " + std::to_string(state.previous));
    state.frontier = bucket;
  }

  if (!state.owed.empty() && state.owed.front().bucket == bucket) state.owed.pop_front();
  op.repeat = bucket != state.frontier;
  if (!op.repeat) state.frontier = (bucket + 1) & mask;
  state.repeats += op.repeat;
  state.previous = bucket;
  state.entries.push_back({cycle, op.repeat});
  state.ops.push_back(op);
  state.since_reset.push_back(static_cast<int>(state.ops.size()) - 1);
}

// At the end every word of the sweep must have an AGE write no older than
// the bound, and no AGE op may still be owed.
void AgeWriteMonitor::final_check() {
  for (unsigned bank = 0; bank < 2; bank++) {
    Bank& state = banks[bank];
    for (const Owed& missed : state.owed)
      fail("aging: bucket " + std::to_string(missed.bucket) + " of bank " + std::to_string(bank) +
           " still owed at the end since the core reset at cycle " + std::to_string(missed.rise) + " (" +
           missed.reason + ")");
    if (state.entries.empty()) {
      fail("core_reset_age_write: bank " + std::to_string(bank) + " issued no AGE op");
      continue;
    }
    uint64_t last_entry = state.entries.back().first;
    for (uint32_t word = 0; word < sweep_buckets * 4; word++) {
      if (state.aged[word] < 0) {
        fail("aging: bucket " + std::to_string(word / 4) + " way " + std::to_string(word % 4) + " of bank " +
             std::to_string(bank) + " had no AGE write after the first core reset");
        continue;
      }
      uint64_t repeats, reset_cycles;
      uint64_t limit = bound(bank, static_cast<uint64_t>(state.aged[word]), last_entry, &repeats, &reset_cycles);
      uint64_t open = last_entry - static_cast<uint64_t>(state.aged[word]);
      if (open > limit)
        fail("aging: bucket " + std::to_string(word / 4) + " way " + std::to_string(word % 4) + " of bank " +
             std::to_string(bank) + " had no AGE write for " + std::to_string(open) +
             " core cycles at the end, bound " + std::to_string(limit));
    }
  }
}

// STIMULUS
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

std::vector<Source> swept;

void top_up(size_t level) {
  Bench& b = *bench;
  while (b.sender.queued() < level) {
    uint64_t pick = b.random() % 10;
    Source source = pick < 5 ? random_source() : swept[b.random() % swept.size()];
    Kind kind = pick == 9 ? Kind::Complete : pick == 8 ? Kind::Close : Kind::Syn;
    b.sender.queue(descriptor(kind, source, 1));
  }
}

// Traffic until a cycle, topped up only as far as the sender can send
// before it, so that the engines are empty from shortly after it.
void traffic_until(uint64_t until, bool quiet_after) {
  Bench& b = *bench;
  double cycles_per_descriptor = 66.667e6 / b.sender.rate_per_second;
  while (monitor.cycle < until) {
    size_t level = 200;
    if (quiet_after) level = static_cast<size_t>(std::max(0.0, (until - monitor.cycle) / cycles_per_descriptor));
    top_up(std::min<size_t>(level, 200));
    uint64_t cycle = monitor.cycle;
    wait_for([&] { return monitor.cycle >= std::min(until, cycle + 16); }, 1e3);
  }
}

int reset_latency = 4;   // cycles from core_reset_pulse to the rise of core_rst, measured at every reset

bool pulse_reset(unsigned bank, int wanted, bool quiet) {
  Bench& b = *bench;
  b.score.recent_since(b.sim.now_ps() - 5000000);
  monitor.request = monitor.cycle;
  monitor.target = bank;
  monitor.wanted = wanted;
  monitor.quiet = quiet;
  int rises = monitor.rises;
  b.sim.top->core_reset_pulse = 1;
  bool rose = wait_for([&] { return monitor.rises > rises; }, 1e3);
  b.sim.top->core_reset_pulse = 0;
  if (!rose || !wait_for([&] { return !monitor.core_rst; }, 2e3)) {
    fail("core_reset_age_write: forced core reset did not rise and fall");
    return false;
  }
  reset_latency = static_cast<int>(monitor.last_rise - monitor.request);
  b.score.mark_in_flight_lost(core_watch->reset_rise_ps, core_watch->reset_fall_ps + 300000);
  return true;
}

bool wait_predictable(unsigned bank) {
  if (wait_for([&] { return monitor.predictable(bank); }, 10e3)) return true;
  fail("core_reset_age_write: bank " + std::to_string(bank) + " issued no AGE op after the last core reset");
  return false;
}

// QUIET AIM
// With the engines empty an AGE op misses, reaches op_done a fixed time
// after it enters and its two write pairs follow at once, so the rise can be
// placed at any offset from op_done by the entry alone.
int quiet_latency[2] = {-1, -1};

bool quiet_reset(unsigned bank, int offset, bool probe) {
  if (!wait_predictable(bank)) return false;
  uint64_t entry = monitor.banks[bank].ops.back().entry + AGE_INTERVAL;
  int latency = quiet_latency[bank] < 0 ? 16 : quiet_latency[bank];
  uint64_t request = entry + latency + offset - reset_latency;
  traffic_until(entry - QUIET_LEAD, true);
  wait_for([&] { return monitor.cycle >= (probe ? entry + 40 : request); }, 10e3);
  if (probe) {
    for (unsigned other = 0; other < 2; other++) {
      if (monitor.banks[other].ops.empty()) continue;
      const AgeOp& op = monitor.banks[other].ops.back();
      if (op.entry == entry && op.done >= 0) quiet_latency[other] = static_cast<int>(op.done - op.entry);
    }
    return quiet_latency[bank] >= 0;
  }
  return pulse_reset(bank, offset, true);
}

// COVERAGE
struct Coverage {
  int before_decision = 0;   // op_done in the first cycle of the reset
  int not_done = 0;          // op_done one cycle before the rise
  std::map<int, int> dropped;   // offset, resets that cut the op's beats there
  int after_last = 0;        // every beat taken, the last in the cycle before the rise
  int ambiguous = 0;
};

Coverage coverage(unsigned bank) {
  Coverage result;
  for (const ResetRecord& reset : monitor.resets) {
    const ResetBank& found = reset.banks[bank];
    if (!found.present) continue;
    if (found.ambiguous) {
      result.ambiguous++;
      continue;
    }
    if (found.offset == 0) result.before_decision++;
    else if (found.offset == 1) result.not_done++;
    else if (found.offset >= 2 && found.reached < 4) result.dropped[found.offset]++;
    else if (found.offset >= 2 && found.span + 1 == found.offset) result.after_last++;
  }
  return result;
}

bool covered(const Coverage& result, int offset) {
  if (offset == 0) return result.before_decision > 0;
  if (offset == 1) return result.not_done > 0;
  return result.dropped.count(offset) > 0;
}

// BUSY AIM
// Under traffic the span of an AGE op is not known ahead, so the beats of
// the newest AGE op of each bank are watched cycle by cycle from its
// op_done, and the reset is requested as soon as its rise would fall at an
// offset not yet covered while beats are still queued.
enum class Aim { Made, Passed, Failed };

// Cycles in which the op's last beat would most likely be taken before the
// rise are let go: with two beats taken the last pair follows at once, and
// a last beat left alone goes with the beat of a lookup just decided or
// when its lone wait runs out.
bool beats_survive(const AgeWriteMonitor::Bank& state, const AgeOp& op, uint64_t rise) {
  if (op.credited == 2) return true;
  if (op.credited != 3) return false;
  return state.lookup_decided + 1 >= static_cast<int64_t>(monitor.cycle) ||
         static_cast<int64_t>(rise) > op.last_beat + LONE_WAIT + 1;
}

Aim busy_reset() {
  Bench& b = *bench;
  if (!wait_predictable(0)) return Aim::Failed;
  uint64_t entry = monitor.banks[0].ops.back().entry + AGE_INTERVAL;
  uint64_t newer[2] = {0, 0};
  for (unsigned bank = 0; bank < 2; bank++)
    if (!monitor.banks[bank].ops.empty()) newer[bank] = monitor.banks[bank].ops.back().entry + 1;
  traffic_until(entry, false);

  uint64_t checked = 0;
  int wanted = -1;
  unsigned target = 0;
  bool live = true;
  bool due = wait_for([&] {
    if (monitor.cycle == checked) return false;
    checked = monitor.cycle;
    top_up(200);
    live = false;
    for (unsigned bank = 0; bank < 2; bank++) {
      if (monitor.banks[bank].ops.empty() || monitor.banks[bank].ops.back().entry < newer[bank] ||
          monitor.banks[bank].ops.back().done < 0) {
        live = true;
        continue;
      }
      const AgeOp& op = monitor.banks[bank].ops.back();
      int offset = static_cast<int>(monitor.cycle + reset_latency - op.done);
      if (op.complete() || offset > LONE_SPAN) continue;
      live = true;
      if (offset <= PAIR_SPAN || covered(coverage(bank), offset)) continue;
      if (beats_survive(monitor.banks[bank], op, monitor.cycle + reset_latency)) continue;
      wanted = offset;
      target = bank;
      return true;
    }
    return !live;
  }, 4e3);
  if (!due || wanted < 0) return Aim::Passed;
  return pulse_reset(target, wanted, false) ? Aim::Made : Aim::Failed;
}

std::string histogram(const std::map<int, int>& counts) {
  std::string text;
  for (const auto& [value, count] : counts) text += (text.empty() ? "" : ", ") + std::to_string(value) + ":" +
                                                     std::to_string(count);
  return text.empty() ? "none" : text;
}

}  // namespace

extern "C" void tb_bank_commands(int core_rst, int accepted, int done, int kinds, int bucket0, int bucket1,
                                 int command_valid, int command_write, int command_ready, int command_beats,
                                 int address0, int address1, int address2, int address3) {
  if (!monitor.active) return;
  uint32_t buckets[2] = {static_cast<uint32_t>(bucket0), static_cast<uint32_t>(bucket1)};
  uint32_t addresses[4] = {static_cast<uint32_t>(address0), static_cast<uint32_t>(address1),
                           static_cast<uint32_t>(address2), static_cast<uint32_t>(address3)};
  monitor.sample(core_rst != 0, static_cast<unsigned>(accepted), static_cast<unsigned>(done),
                 static_cast<unsigned>(kinds), buckets, static_cast<unsigned>(command_valid),
                 static_cast<unsigned>(command_write), static_cast<unsigned>(command_ready),
                 static_cast<unsigned>(command_beats), addresses);
}

// Core resets aimed at every cycle from an AGE op's op_done to its last write
// beat taken by the SRAM controller, and one each side of that span. Every
// AGE op whose beats a reset cut must be issued again before the sweep goes
// on, and every word of the sweep must be written by an AGE op within the
// bound on the AGE interval.
static void test_core_reset_age_write() {
  Bench& b = *bench;
  LossCounts before = read_loss_counts();
  uint32_t first_tag = b.next_tag;
  monitor.start(b.score.time_base.sweep_buckets(), b.score.time_base.tick_cycles());
  swept = swept_sources(0x0B280000, 48);

  // SYNCHRONIZE
  traffic_until(300, false);
  pulse_reset(0, -1, false);

  // SPANS UNDER TRAFFIC
  // One sweep without resets gives the spans from op_done to the last beat
  // and an AGE write of every word before the first checked reset.
  wait_predictable(0);
  uint64_t sweep_end = monitor.cycle + (monitor.sweep_buckets + 1) * AGE_INTERVAL;
  traffic_until(sweep_end, false);

  // QUIET OFFSETS
  // Offsets 0 to 4 from op_done, on both banks at once because their sweeps
  // run in step.
  quiet_reset(0, 0, true);
  if (quiet_latency[0] < 0 || quiet_latency[1] < 0) fail("core_reset_age_write: no quiet AGE op reached op_done");
  int quiet_tries = 0;
  for (int attempt = 0; attempt < 3; attempt++) {
    for (int offset = 0; offset < QUIET_OFFSETS; offset++) {
      bool needed = false;
      for (unsigned bank = 0; bank < 2; bank++) {
        Coverage result = coverage(bank);
        needed = needed || (offset < QUIET_OFFSETS - 1 ? !covered(result, offset) : result.after_last == 0);
      }
      if (!needed) continue;
      quiet_reset(attempt % 2, offset, false);
      quiet_tries++;
    }
  }

  // BUSY OFFSETS
  // Offsets 4 to 12 under traffic, until both banks have cut an AGE op's
  // beats at each of them. Every second AGE op runs at a fifth of the rate,
  // because at the full rate a lone last beat nearly always finds a partner
  // before its lone wait runs out, and offsets 11 and 12 come too seldom.
  auto busy_covered = [&] {
    for (unsigned bank = 0; bank < 2; bank++)
      for (int offset = PAIR_SPAN + 1; offset <= LONE_SPAN; offset++)
        if (!covered(coverage(bank), offset)) return false;
    return true;
  };
  int busy_tries = 0, passed_over = 0;
  double full_rate = b.sender.rate_per_second;
  for (int attempt = 0; attempt < BUSY_ATTEMPTS && !busy_covered(); attempt++) {
    b.sender.rate_per_second = attempt % 2 ? SPARSE_RATE : full_rate;
    Aim aim = busy_reset();
    if (aim == Aim::Failed) break;
    (aim == Aim::Made ? busy_tries : passed_over)++;
  }

  b.sender.rate_per_second = full_rate;

  // CLOSING SWEEP
  uint64_t until = monitor.cycle + (monitor.sweep_buckets + 2) * AGE_INTERVAL;
  traffic_until(until, false);
  drain(100e3);
  wait_for([&] { return monitor.banks[0].owed.empty() && monitor.banks[1].owed.empty(); }, 10e3);
  monitor.final_check();
  monitor.active = false;
  compare_cleared_table("core_reset_age_write");

  // RESULTS PER RESET
  for (size_t i = 0; i < monitor.resets.size(); i++) {
    const ResetRecord& reset = monitor.resets[i];
    std::printf("core_reset_age_write: reset %3zu %s bank %u wanted %2d, %llu cycles", i, reset.quiet ? "quiet" : "busy ",
                reset.target, reset.wanted, (unsigned long long)(reset.release - reset.rise));
    for (unsigned bank = 0; bank < 2; bank++) {
      const ResetBank& found = reset.banks[bank];
      std::printf(" | bank %u: bucket %2u", bank, found.bucket);
      if (found.offset == UNDECIDED) std::printf(" undecided");
      else std::printf(" op_done %2d before", found.offset);
      std::printf(", %d beats, span %2d%s, owed %zu", found.reached, found.span, found.ambiguous ? " ambiguous" : "",
                  found.owed.size());
    }
    std::printf("\n");
  }

  // FIGURES AND COVERAGE
  for (unsigned bank = 0; bank < 2; bank++) {
    const AgeWriteMonitor::Bank& state = monitor.banks[bank];
    Coverage result = coverage(bank);
    std::printf("core_reset_age_write: bank %u, entry to op_done %s; op_done to last beat %s\n", bank,
                histogram(state.latencies).c_str(), histogram(state.spans).c_str());
    std::printf("core_reset_age_write: bank %u, op_done in the first reset cycle %d, 1 cycle before %d, beats cut "
                "at offsets %s, every beat taken with the last one cycle before %d, %d left out as ambiguous\n",
                bank, result.before_decision, result.not_done, histogram(result.dropped).c_str(), result.after_last,
                result.ambiguous);
    std::printf("core_reset_age_write: bank %u, %llu AGE ops issued again (%llu not owed), %llu owed ones "
                "skipped; %llu word intervals, longest %llu cycles against a bound of %llu, least slack across a "
                "reset %lld cycles, %llu over the bound, %llu longer than 127 ticks\n",
                bank, (unsigned long long)state.repeats, (unsigned long long)state.optional_repeats,
                (unsigned long long)state.skipped, (unsigned long long)state.intervals,
                (unsigned long long)state.longest, (unsigned long long)state.longest_bound,
                (long long)(state.least_slack == INT64_MAX ? 0 : state.least_slack),
                (unsigned long long)state.over_bound, (unsigned long long)state.past_127_ticks);

    std::string prefix = "core_reset_age_write: bank " + std::to_string(bank) + " ";
    for (int offset = 0; offset <= LONE_SPAN; offset++)
      if (!covered(result, offset)) fail(prefix + "had no core reset at offset " + std::to_string(offset) +
                                         " from an AGE op's op_done inside its span");
    if (result.after_last == 0) fail(prefix + "had no core reset one cycle after an AGE op's last write beat");
  }
  std::printf("core_reset_age_write: %zu resets after the first (%d quiet, %d busy, %d busy AGE ops passed over), "
              "%d cycles from core_reset_pulse to core_rst\n",
              monitor.resets.size(), quiet_tries, busy_tries, passed_over, reset_latency);
  check_losses("core_reset_age_write", first_tag, before);
}

static RegisterTest register_core_reset_age_write("core_reset_age_write", 960, test_core_reset_age_write);
