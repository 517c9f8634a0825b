#include <algorithm>
#include <cstdio>
#include <unordered_map>

#include "svdpi.h"
#include "tb_bench.h"

Bench* bench = nullptr;
CoreWatch* core_watch = nullptr;
AgeMonitor age_monitor;

void fail(const std::string& message) { bench->score.error(message, bench->sim.now_ps()); }

std::vector<TestEntry>& test_registry() {
  static std::vector<TestEntry> registry;
  return registry;
}

std::string plusarg(const std::string& name, const std::string& fallback) {
  std::string match = Verilated::commandArgsPlusMatch((name + "=").c_str());
  return match.empty() ? fallback : match.substr(name.size() + 2);
}

// DPI MONITOR
extern "C" void tb_op_accepted(int bank, int kind, int bucket, int fingerprint, int now, int tag, int service,
                               int port, int rate_limit, int half_open_limit, int new_action, int rate_action,
                               int half_open_action, int untracked_action, int cookie) {
  if (bench->pins_only) return;
  ddos::Op op;
  op.kind = static_cast<uint8_t>(kind);
  op.bucket = static_cast<uint32_t>(bucket);
  op.fingerprint = static_cast<uint32_t>(fingerprint);
  op.now = static_cast<uint16_t>(now);
  op.tag = static_cast<uint32_t>(tag);
  op.service = static_cast<uint16_t>(service);
  op.port = static_cast<uint8_t>(port);
  op.rate_limit = static_cast<uint16_t>(rate_limit);
  op.half_open_limit = static_cast<uint8_t>(half_open_limit);
  op.new_action = static_cast<uint8_t>(new_action);
  op.rate_action = static_cast<uint8_t>(rate_action);
  op.half_open_action = static_cast<uint8_t>(half_open_action);
  op.untracked_action = static_cast<uint8_t>(untracked_action);
  op.cookie = cookie != 0;
  if (op.kind != ddos::OP_AGE && op.bucket >= bench->bucket_limit)
    fail("bank op on bucket " + std::to_string(op.bucket) + ", outside the cleared part of the table");
  bench->score.op_accepted(static_cast<unsigned>(bank), op, bench->sim.now_ps());
  if (op.kind == ddos::OP_AGE)
    age_monitor.op(static_cast<unsigned>(bank), op.bucket, core_watch->cycles, core_watch->last_pause_cycle);
}

extern "C" void tb_op_done(int bank) {
  if (bench->pins_only) return;
  bench->score.op_done(static_cast<unsigned>(bank), bench->sim.now_ps());
}

extern "C" void tb_age_written(int bank) {
  if (bench->pins_only) return;
  bench->score.age_written(static_cast<unsigned>(bank), bench->sim.now_ps());
}

std::set<uint32_t> taken_tags;
uint64_t double_takes = 0;

extern "C" void tb_descriptor_taken(int tag, int crc_ok) {
  if (!taken_tags.insert(static_cast<uint32_t>(tag)).second && crc_ok) {
    double_takes++;
    fail("descriptor with tag " + std::to_string(tag) + " taken twice from the RX FIFO");
  }
}

std::map<uint32_t, uint64_t> verdict_written_ps;

extern "C" void tb_verdict_written(int tag) { verdict_written_ps[static_cast<uint32_t>(tag)] = bench->sim.now_ps(); }

// Every verdict that enters the merge must carry its descriptor's port, and
// the cookie bit exactly when the descriptor is a cookie handshake.
extern "C" void tb_verdict_merged(int tag, int port, int cookie) {
  if (bench->pins_only) return;
  const SentDescriptor* record = bench->score.record(static_cast<uint32_t>(tag));
  if (!record) return;   // the scoreboard reports the verdict of an unknown tag
  bool expected = ddos::cookie_handshake(record->descriptor.flags);
  if ((cookie != 0) != expected || static_cast<uint8_t>(port) != record->descriptor.port) {
    char text[160];
    std::snprintf(text, sizeof text, "verdict of tag %u enters the merge with port %d and cookie bit %d, "
                  "descriptor has port %u and flags %02x", static_cast<uint32_t>(tag), port, cookie,
                  record->descriptor.port, record->descriptor.flags);
    fail(text);
  }
}

PortSlotMonitor port_slots;

void PortSlotMonitor::slot(int64_t cycle, bool access, bool write, bool port_access, uint16_t service,
                           uint8_t port, bool cookie) {
  if (!access) {
    if (cookie) {
      cookie_updates++;
      if (last_update[port] == cycle - 1) back_to_back++;
      last_update[port] = cycle;
    }
    last_service_update[service & 0x1FFF] = cycle;
    return;
  }
  int64_t port_distance = cycle - last_update[port];
  int64_t service_distance = cycle - last_service_update[service & 0x1FFF];
  if (port_access && !write) {
    port_reads++;
    if (port_distance >= 1 && port_distance <= 3) read_after[port_distance]++;
  }
  if (port_access && service_distance >= 1 && service_distance <= 3) port_access_after_service++;
  if (!port_access && port_distance >= 1 && port_distance <= 3) service_access_after_port++;
}

extern "C" void tb_counter_slot(int cycle, int access, int write, int port_access, int service, int port,
                                int cookie) {
  port_slots.slot(cycle, access != 0, write != 0, port_access != 0, static_cast<uint16_t>(service),
                  static_cast<uint8_t>(port), cookie != 0);
}

// The CI binary clears only the low buckets of each bank, so every source
// must hash below that limit under every key that can still be in use.
bool confined(const Source& source) {
  for (const auto& key : bench->live_keys)
    if (ddos::hash(key, source.address, source.vrf, source.ipv6).bucket >= bench->bucket_limit) return false;
  return true;
}

Source make_source(uint64_t value, bool ipv6) {
  Source source;
  source.address = ipv6 ? value : (value & 0xFFFFFFFFull);
  source.vrf = static_cast<uint16_t>(value >> 48) & 0x3;
  source.ipv6 = ipv6;
  return source;
}

// count distinct sources, scanning upwards from base
std::vector<Source> sources_from(uint64_t base, size_t count, bool ipv6) {
  std::vector<Source> sources;
  for (uint64_t value = base; sources.size() < count; value++) {
    Source source = make_source(value, ipv6);
    if (confined(source)) sources.push_back(source);
  }
  return sources;
}

Source random_source(bool ipv6) {
  while (true) {
    Source source = make_source(bench->random(), ipv6);
    if (confined(source)) return source;
  }
}

ddos::Descriptor descriptor(Kind kind, const Source& source, uint16_t service) {
  ddos::Descriptor d;
  d.source = source.address;
  d.vrf = source.vrf;
  d.service = service;
  d.port = static_cast<uint8_t>(source.address & 0x1F);
  d.tag = bench->next_tag++;
  switch (kind) {
    case Kind::Syn: d.flags = 0x01; break;
    case Kind::Complete: d.flags = 0x12; break;
    case Kind::Close: d.flags = (source.address & 1) ? 0x04 : 0x0A; break;
    case Kind::AckOnly: d.flags = 0x02; break;
    case Kind::Other: d.flags = 0x03; break;
    case Kind::CookieComplete: d.flags = 0x52; break;
  }
  if (source.ipv6) d.flags |= 0x20;
  return d;
}

ddos::Descriptor descriptor(Kind kind, const Source& source, uint16_t service, uint8_t port) {
  ddos::Descriptor d = descriptor(kind, source, service);
  d.port = port;
  return d;
}

ddos::Policy make_policy(bool enable, uint16_t rate_limit, uint8_t half_open_limit) {
  ddos::Policy policy;
  policy.enable = enable;
  policy.new_action = ddos::PASS;
  policy.rate_action = ddos::DROP;
  policy.half_open_action = ddos::COOKIE;
  policy.untracked_action = ddos::COOKIE;
  policy.overload_action = ddos::COOKIE;
  policy.rate_limit = rate_limit;
  policy.half_open_limit = half_open_limit;
  return policy;
}

// WAITS
bool wait_for(const std::function<bool()>& done, double timeout_ns) {
  return bench->sim.run_until(done, timeout_ns);
}

// Polls STATUS until the masked bits read as wanted. A read takes about 3 us,
// so a long wait reads only every 20 us.
bool wait_status(uint32_t mask, uint32_t wanted, double timeout_ns) {
  Bench& b = *bench;
  uint64_t end = b.sim.now_ps() + static_cast<uint64_t>(timeout_ns * 1000);
  double interval_ns = timeout_ns > 200e3 ? 20e3 : 0;
  while (b.sim.now_ps() < end && !b.cpu.failed) {
    if ((b.cpu.read(reg::STATUS) & mask) == wanted) return true;
    b.sim.run_for_ns(interval_ns);
  }
  return false;
}

double clear_timeout_ns() { return bench->sim.top->clear_pairs * 15.0 * 1.1 + 20e3; }

bool wait_clear_done() {
  if (bench->pins_only) {
    if (!wait_status(reg::STATUS_CLEARING, 0, clear_timeout_ns())) return false;
    bench->score.set_clearing_possible(false);
    return true;
  }
  return wait_for([] { return !bench->sim.top->clearing_tap; }, clear_timeout_ns());
}

uint64_t wait_rx_lock(double timeout_ns) {
  if (bench->pins_only) {
    if (!wait_status(reg::STATUS_RX_LOCKED, reg::STATUS_RX_LOCKED, timeout_ns)) return 0;
  } else if (!wait_for([] { return bench->sim.top->rx_locked_tap; }, timeout_ns)) {
    return 0;
  }
  return bench->sim.now_ps();
}

// A STATUS read right after the key commit or at power-on sees the clear
// running, because it lasts at least 61 us.
static bool wait_clear_start(int clears_before) {
  if (!bench->pins_only) return wait_for([&] { return core_watch->clears > clears_before; }, 20e3);
  if (!wait_status(reg::STATUS_CLEARING, reg::STATUS_CLEARING, 20e3)) return false;
  bench->score.table_clear_started();
  return true;
}

// CPU SEQUENCES
void commit_key() {
  Bench& b = *bench;
  b.cpu.write(reg::HASH_KEY, {b.key[0], b.key[1], b.key[2], b.key[3]});
  b.score.set_key(b.key);
  int clears = core_watch->clears;
  b.cpu.write(reg::KEY_COMMIT, 1);
  if (!wait_clear_start(clears)) fail("key commit started no clear");
  if (!wait_clear_done()) fail("table clear did not end");
  b.score.key_settled();
  b.live_keys = {b.key};
}

void load_policies(const std::map<uint16_t, ddos::Policy>& entries) {
  Bench& b = *bench;
  for (const auto& [service, policy] : entries) {
    uint64_t bits = ddos::policy_pack(policy);
    b.cpu.write(reg::POLICY + 2 * service, {static_cast<uint32_t>(bits), static_cast<uint32_t>(bits >> 32)});
    b.score.shadow().entries[service] = policy;
  }
  b.score.swap_started();
  b.cpu.write(reg::SWAP, 1);
  bool done = wait_for([&] { return (b.cpu.read(reg::STATUS) & reg::STATUS_SWAP_PENDING) == 0; }, 20e3);
  if (!done) fail("policy swap did not finish");
  b.score.swap_finished();
}

// Runs until every descriptor that must have a verdict has it, or the time-out passes.
void drain(double timeout_ns) {
  Bench& b = *bench;
  double send_ns = 60.0 * b.sender.queued() * std::max(1.0, 20e6 / b.sender.rate_per_second) + 10e3;
  wait_for([&] { return b.sender.queued() == 0; }, send_ns);
  uint64_t end = b.sim.now_ps() + static_cast<uint64_t>(timeout_ns * 1000);
  while (b.score.waiting() > 0 && b.sim.now_ps() < end) b.sim.run_for_ns(250);
  b.sim.run_for_ns(2000);
}

extern const std::map<uint16_t, ddos::Policy> POLICIES;
const std::map<uint16_t, ddos::Policy> POLICIES = {
    {1, make_policy(true, 512, 16)},
    {2, make_policy(true, 48, 3)},
    {3, make_policy(false, 512, 16)},
    {4, make_policy(true, 4095, 255)},
};

// POWER-ON
void power_on() {
  Bench& b = *bench;
  b.sim.top->reset_n = 0;
  b.sim.run_for_ns(2000);
  b.bucket_limit = b.sim.top->clear_pairs / 2;
  b.score.time_base.tick_divider_bits = b.sim.top->tick_divider_bits;
  b.score.time_base.sweep_bucket_bits = b.sim.top->sweep_bucket_bits;
  std::printf("cleared buckets per bank: %u, tick of %llu core cycles, aging sweep of %u buckets per bank\n",
              b.bucket_limit, (unsigned long long)b.score.time_base.tick_cycles(), b.score.time_base.sweep_buckets());
  b.sim.top->reset_n = 1;
  if (b.pins_only) {
    if (!b.cpu.wait_ready(420e3)) fail("SPI status byte never read 0xA0 after power-on");
    if (!wait_clear_start(0)) fail("no clear after power-on");
    if (!wait_clear_done()) fail("power-on clear did not end");
  } else {
    if (!wait_for([&] { return b.sim.top->power_on_reset_tap; }, 20e3)) fail("power-on reset never asserted");
    if (!wait_for([&] { return !b.sim.top->power_on_reset_tap; }, 400e3)) fail("power-on reset never released");
    if (!wait_for([&] { return core_watch->clears > 0; }, 20e3)) fail("no clear after power-on");
    if (!wait_clear_done()) fail("power-on clear did not end");
  }
  if (!b.cpu.wait_ready(20e3)) fail("SPI status byte never read 0xA0 after power-on");
  uint32_t id = b.cpu.read(reg::ID);
  if (id != reg::ID_VALUE) fail("ID register reads " + std::to_string(id));
  if (!wait_rx_lock(100e3)) fail("descriptor link never locked");
  if (!wait_for([&] { return b.receiver.locked(); }, 100e3))
    fail("verdict link never locked (" + std::to_string(b.receiver.edges) + " clock edges, " +
         std::to_string(b.receiver.frames) + " frames)");
  commit_key();
  load_policies(POLICIES);
}

// Every word of the buckets touched since recent_since must equal the model's
// once the engines are quiet.
void compare_table() {
  Bench& b = *bench;
  int mismatches = 0;
  for (uint64_t place : b.score.recent_buckets) {
    unsigned bank = static_cast<unsigned>(place >> 19);
    uint32_t bucket = static_cast<uint32_t>(place & 0x7FFFF);
    for (uint32_t way = 0; way < 4; way++) {
      long long low;
      int high;
      tb_sram_peek(static_cast<int>(bank), static_cast<int>(bucket * 4 + way), &low, &high);
      ddos::Word72 expected = b.score.table.word(bank, bucket * 4 + way);
      if (static_cast<uint64_t>(low) == expected.low && static_cast<uint8_t>(high) == expected.high) continue;
      if (++mismatches <= 5)
        fail("bank " + std::to_string(bank) + " bucket " + std::to_string(bucket) + " way " +
             std::to_string(way) + " differs from the model");
    }
  }
  std::printf("table compare: %zu buckets, %d words differ\n", b.score.recent_buckets.size(), mismatches);
}

// PORT COUNTS
uint32_t port_count_plant = 0;

std::vector<uint32_t> read_port_counts() { return bench->cpu.read(reg::PORT_COUNTS, 256); }

void set_port_counts(const std::vector<uint32_t>& values) { bench->cpu.write(reg::PORT_COUNTS, values); }

uint32_t expected_port_count(uint8_t port) {
  return bench->score.counts.port(port) + (port == 0x5A ? port_count_plant : 0);
}

int check_port_counts(const std::string& label, const std::vector<uint32_t>& values) {
  int mismatches = 0;
  for (unsigned port = 0; port < 256 && port < values.size(); port++) {
    uint32_t expected = expected_port_count(static_cast<uint8_t>(port));
    if (values[port] == expected) continue;
    if (++mismatches <= 8)
      fail(label + ": port " + std::to_string(port) + " count reads " + std::to_string(values[port]) +
           ", model " + std::to_string(expected));
  }
  if (values.size() != 256) fail(label + ": " + std::to_string(values.size()) + " port counts read");
  std::printf("%s: %d of 256 port counts differ from the model\n", label.c_str(), mismatches);
  return mismatches;
}

uint32_t loss_count_plant = 0;

LossCounts read_loss_counts() {
  Bench& b = *bench;
  LossCounts counts;
  std::vector<uint32_t> link = b.cpu.read(reg::COUNT_GOOD_FRAMES, 8);
  counts.good = link[0];
  counts.crc_errors = link[1];
  counts.header_errors = link[2];
  counts.discarded = link[3];
  counts.late_drops = link[5];
  counts.tx_losses = link[6];
  counts.core_losses = link[7];
  counts.core_crc = b.cpu.read(reg::STAT_CORE_CRC_ERROR);
  counts.core_resets = core_watch->core_resets;
  counts.taken_in_reset = b.sim.top->taken_in_reset;
  return counts;
}

// Descriptors sent with a good CRC and left without a verdict must match the
// loss counts of the interface specification. Two parts are not counted by
// the design: descriptors sent while the receiver is out of lock, and damaged
// idle frames inside the CRC and header error counts. The check therefore
// makes two comparisons.
// - From the RX FIFO on, nothing is uncounted: good frames equal verdicts plus
//   core CRC errors, core losses, late drops and tx losses, plus descriptors
//   flushed by a core reset, which are part of the discarded count.
// - At the pins, the unanswered descriptors lie between the sum of the counts
//   without the error counts, and that sum with the error counts (less the
//   frames the test damaged on purpose) and the descriptors sent within 1 us
//   of a time when the receiver was out of lock.
void check_losses(const std::string& test, uint32_t first_tag, const LossCounts& before,
                  const std::set<uint32_t>& injected) {
  Bench& b = *bench;
  b.sim.run_for_ns(1000);
  LossCounts after = read_loss_counts();
  uint32_t good = after.good - before.good;
  uint32_t errors = (after.crc_errors - before.crc_errors) + (after.header_errors - before.header_errors);
  uint32_t discarded = after.discarded - before.discarded;
  uint32_t core_crc = after.core_crc - before.core_crc;
  uint32_t late = after.late_drops - before.late_drops + loss_count_plant;
  uint32_t tx_losses = after.tx_losses - before.tx_losses;
  uint32_t core_losses = after.core_losses - before.core_losses;
  bool core_reset = after.core_resets != before.core_resets;

  std::vector<std::pair<uint64_t, uint64_t>> windows = core_watch->unlocked_windows;
  if (!b.sim.top->rx_locked_tap) windows.push_back({core_watch->unlocked_from_ps, b.sim.now_ps()});
  uint32_t sent = 0, answered = 0, damaged = 0, unlocked = 0;
  for (uint32_t tag = first_tag; tag < b.next_tag; tag++) {
    const SentDescriptor* record = b.score.record(tag);
    if (!record || injected.count(tag)) continue;
    if (!record->crc_good) {
      damaged++;
      continue;
    }
    sent++;
    if (record->verdicts > 0) {
      answered++;
      continue;
    }
    for (const auto& [from, to] : windows)
      if (record->last_bit_ps + 1000000 >= from && record->last_bit_ps <= to + 1000000) {
        unlocked++;
        break;
      }
  }
  uint32_t unanswered = sent - answered;
  uint32_t counted = discarded + core_crc + core_losses + late + tx_losses;
  std::printf("%s: %u sent, %u answered; %u good, %u CRC and header errors (%u made by the test), %u discarded, "
              "%u core CRC errors, %u core losses, %u late drops, %u tx losses; %u unanswered near an unlocked time\n",
              test.c_str(), sent, answered, good, errors, damaged, discarded, core_crc, core_losses, late, tx_losses,
              unlocked);

  uint64_t after_fifo = uint64_t(answered) + core_crc + core_losses + late + tx_losses;
  if (after_fifo > good || (!core_reset && after_fifo != good) || good - after_fifo > discarded)
    fail(test + ": " + std::to_string(good) + " good frames against " + std::to_string(answered) + " verdicts, " +
         std::to_string(core_crc) + " core CRC errors, " + std::to_string(core_losses) + " core losses, " +
         std::to_string(late) + " late drops and " + std::to_string(tx_losses) + " tx losses" +
         (core_reset ? ", with " + std::to_string(discarded) + " discarded" : ""));

  uint64_t ceiling = uint64_t(counted) + (errors > damaged ? errors - damaged : 0) + unlocked;
  if (unanswered < counted || unanswered > ceiling)
    fail(test + ": " + std::to_string(unanswered) + " descriptors without a verdict, counts give " +
         std::to_string(counted) + " to " + std::to_string(ceiling));

  uint32_t taken = after.taken_in_reset - before.taken_in_reset;
  if (taken) fail(test + ": " + std::to_string(taken) + " transfers accepted by a port whose domain was in reset");
}

// Waits until both engines have been idle for 20 core cycles, so that the
// data beats of their last writes are in the parts.
bool wait_engines_idle(double timeout_ns) {
  Bench& b = *bench;
  uint64_t end = b.sim.now_ps() + static_cast<uint64_t>(timeout_ns * 1000);
  while (b.sim.now_ps() < end) {
    if (!wait_for([&] { return b.sim.top->engines_idle_tap; }, (end - b.sim.now_ps()) / 1000.0)) return false;
    uint64_t start_cycle = core_watch->cycles;
    if (wait_for([&] { return !b.sim.top->engines_idle_tap || core_watch->cycles >= start_cycle + 20; }, 1e3) &&
        b.sim.top->engines_idle_tap)
      return true;
  }
  return false;
}

// Every word of the cleared buckets of both banks must equal the model's.
int compare_cleared_table(const std::string& label) {
  Bench& b = *bench;
  if (!wait_engines_idle(20e3)) {
    fail(label + ": engines never idle for the table compare");
    return -1;
  }
  int mismatches = 0;
  for (unsigned bank = 0; bank < 2; bank++) {
    for (uint32_t address = 0; address < b.bucket_limit * 4; address++) {
      long long low;
      int high;
      tb_sram_peek(static_cast<int>(bank), static_cast<int>(address), &low, &high);
      ddos::Word72 expected = b.score.table.word(bank, address);
      if (static_cast<uint64_t>(low) == expected.low && static_cast<uint8_t>(high) == expected.high) continue;
      if (++mismatches <= 5) {
        char text[160];
        std::snprintf(text, sizeof text, "%s: bank %u bucket %u way %u holds %02x%016llx, model %02x%016llx",
                      label.c_str(), bank, address / 4, address % 4, static_cast<unsigned>(high) & 0xFF,
                      static_cast<unsigned long long>(low), expected.high,
                      static_cast<unsigned long long>(expected.low));
        fail(text);
      }
    }
  }
  std::printf("%s: %u buckets per bank, %d words differ from the model\n", label.c_str(), b.bucket_limit,
              mismatches);
  return mismatches;
}

// AGE OP PERIOD
void AgeMonitor::op(unsigned bank, uint32_t bucket, uint64_t cycle, uint64_t last_pause_cycle) {
  Bank& record = banks[bank];
  if (record.seen) {
    uint64_t interval = cycle - record.last_cycle;
    bool paused = last_pause_cycle >= record.last_cycle;
    if (paused) {
      record.paused++;
      record.paused_maximum = std::max(record.paused_maximum, interval);
    } else {
      record.intervals++;
      record.minimum = std::min(record.minimum, interval);
      record.maximum = std::max(record.maximum, interval);
      record.total += interval;
    }
    // The scoreboard checks the bucket that the sweep goes back to after a core reset.
    if (bucket != bench->score.time_base.next_sweep_bucket(record.last_bucket)) {
      if (paused) record.stepped_back++;
      else        record.out_of_order++;
    }
  }
  record.seen = true;
  record.last_cycle = cycle;
  record.last_bucket = bucket;
}

void AgeMonitor::restart() {
  for (Bank& record : banks) {
    Bank kept;
    kept.seen = record.seen;
    kept.last_cycle = record.last_cycle;
    kept.last_bucket = record.last_bucket;
    record = kept;
  }
}

double AgeMonitor::core_period_ns() const {
  uint64_t cycles = core_watch->cycles;
  if (cycles < 2) return 15.0;
  return (bench->sim.now_ps() - core_watch->first_edge_ps) / 1e3 / static_cast<double>(cycles - 1);
}

std::string AgeMonitor::summary() const {
  std::string text;
  for (unsigned bank = 0; bank < 2; bank++) {
    const Bank& record = banks[bank];
    char line[320];
    if (record.intervals == 0) {
      std::snprintf(line, sizeof line, "bank %u: no AGE op interval measured\n", bank);
    } else {
      double mean = static_cast<double>(record.total) / record.intervals;
      double sweep_s = BANK_BUCKETS * record.maximum * core_period_ns() * 1e-9;
      std::snprintf(line, sizeof line,
                    "bank %u: %llu intervals, min %llu, max %llu, mean %.2f core cycles, sweep at the max %.3f s "
                    "(core_clk %.4f ns), %llu across a clear or reset (max %llu, %llu stepped back), "
                    "%llu out of order\n",
                    bank, (unsigned long long)record.intervals, (unsigned long long)record.minimum,
                    (unsigned long long)record.maximum, mean, sweep_s, core_period_ns(),
                    (unsigned long long)record.paused, (unsigned long long)record.paused_maximum,
                    (unsigned long long)record.stepped_back, (unsigned long long)record.out_of_order);
    }
    text += line;
  }
  return text;
}

int AgeMonitor::check(const std::string& where, uint64_t minimum_intervals) const {
  int errors = 0;
  for (unsigned bank = 0; bank < 2; bank++) {
    const Bank& record = banks[bank];
    std::string prefix = where + ": bank " + std::to_string(bank) + " ";
    if (record.intervals < minimum_intervals) {
      fail(prefix + "measured " + std::to_string(record.intervals) + " AGE op intervals, fewer than " +
           std::to_string(minimum_intervals));
      errors++;
    }
    if (record.maximum > AGE_PERIOD_LIMIT) {
      fail(prefix + "went " + std::to_string(record.maximum) + " core cycles without an AGE op");
      errors++;
    }
    if (record.out_of_order) {
      fail(prefix + "had " + std::to_string(record.out_of_order) + " AGE ops off the sweep order");
      errors++;
    }
  }
  return errors;
}

// A verdict written during the preamble after a tx release is late by the
// first slot. The descriptors sent up to then are marked once they are all
// on record, so the simulation runs on to the end of the preamble first.
void mark_tx_return_lost(uint64_t from_ps, uint64_t back_ps) {
  Bench& b = *bench;
  uint64_t end_ps = back_ps + TX_PREAMBLE_PS;
  if (b.sim.now_ps() < end_ps) b.sim.run_for_ns((end_ps - b.sim.now_ps()) / 1e3);
  b.score.mark_in_flight_lost(from_ps, end_ps);
}

// EXEMPTION LIST
ListStatus list_status(uint32_t word) {
  ListStatus status;
  status.word = word;
  status.code = static_cast<uint8_t>(word & 0xF);
  status.slot = (word >> 4) & 0xFFF;
  status.moves = (word >> 16) & 0x1F;
  status.refused = word >> 30 & 1;
  status.busy = word >> 31 & 1;
  return status;
}

ddos::ListKey list_key(const Source& source) {
  ddos::ListKey key;
  key.source = source.address;
  key.vrf = source.vrf;
  key.ipv6 = source.ipv6;
  return key;
}

static std::string describe_key(const ddos::ListKey& key) {
  char text[64];
  std::snprintf(text, sizeof text, "%s %016llx vrf %u", key.ipv6 ? "IPv6" : "IPv4",
                static_cast<unsigned long long>(key.source), key.vrf);
  return text;
}

std::string describe_slot(const ddos::Word84& word) {
  char text[48];
  std::snprintf(text, sizeof text, "%05x_%016llx", word.high, static_cast<unsigned long long>(word.low));
  return text;
}

void list_write(const ddos::ListKey& key, uint32_t command) {
  uint32_t vrf = key.vrf | (key.ipv6 ? 1u << 16 : 0);
  bench->cpu.write(list_reg::KEY_LO,
                   {static_cast<uint32_t>(key.source), static_cast<uint32_t>(key.source >> 32), vrf, command});
}

ListStatus list_wait(double timeout_ns) {
  Bench& b = *bench;
  uint64_t end = b.sim.now_ps() + static_cast<uint64_t>(timeout_ns * 1000);
  ListStatus status = list_status(b.cpu.read(list_reg::STATUS));
  while (status.busy && b.sim.now_ps() < end && !b.cpu.failed) status = list_status(b.cpu.read(list_reg::STATUS));
  if (status.busy) fail("LIST_STATUS still busy " + std::to_string(timeout_ns / 1e3) + " us after the command");
  return status;
}

static const char* const STATUS_NAMES[] = {"IDLE", "DONE", "DUPLICATE", "NOT_FOUND", "FULL", "ABORTED", "CLEARING"};

static std::string status_name(unsigned code) { return code < 7 ? STATUS_NAMES[code] : "code " + std::to_string(code); }

// The slot is given for DONE, DUPLICATE and NOT_FOUND (zero), the moves for
// an ADD that is DONE or DUPLICATE.
bool list_check(const std::string& label, const ListStatus& status, const ddos::ListResult& expected) {
  bool add = label.compare(0, 3, "ADD") == 0;
  bool slot_given = expected.status == ddos::STATUS_DONE || expected.status == ddos::STATUS_DUPLICATE ||
                    expected.status == ddos::STATUS_NOT_FOUND;
  bool moves_given = add && slot_given;
  bool same = status.code == expected.status && !status.refused && !status.busy &&
              (!slot_given || status.slot == expected.slot) && (!moves_given || status.moves == expected.moves);
  if (!same) {
    char text[200];
    std::snprintf(text, sizeof text, "%s: LIST_STATUS %08x (%s, slot %u, moves %u%s), model %s, slot %u, moves %u",
                  label.c_str(), status.word, status_name(status.code).c_str(), status.slot, status.moves,
                  status.refused ? ", refused" : "", status_name(expected.status).c_str(), expected.slot,
                  expected.moves);
    fail(text);
  }
  return same;
}

ListStatus list_add(const ddos::ListKey& key, bool cookie, bool parity_test) {
  Bench& b = *bench;
  b.score.list_command_started(b.sim.now_ps());
  ddos::ListResult expected = b.score.list.add(key, cookie, parity_test);
  list_write(key, list_reg::ADD | (cookie ? list_reg::ACTION_COOKIE : 0) | (parity_test ? list_reg::PARITY_TEST : 0));
  ListStatus status = list_wait();
  b.score.list_command_ended(b.sim.now_ps());
  list_check("ADD " + describe_key(key), status, expected);
  return status;
}

ListStatus list_remove(const ddos::ListKey& key) {
  Bench& b = *bench;
  b.score.list_command_started(b.sim.now_ps());
  ddos::ListResult expected = b.score.list.remove(key);
  list_write(key, list_reg::REMOVE);
  ListStatus status = list_wait();
  b.score.list_command_ended(b.sim.now_ps());
  list_check("REMOVE " + describe_key(key), status, expected);
  return status;
}

// Bursts of 64 slots, so that one transfer stays short. A single slot is
// read as its three words.
std::vector<ListSlot> list_read(unsigned first, unsigned count) {
  std::vector<ListSlot> slots;
  for (unsigned start = first; start < first + count; start += 64) {
    unsigned length = std::min(64u, first + count - start);
    std::vector<uint32_t> words = bench->cpu.read(list_reg::SLOTS + 4 * start, length == 1 ? 3 : 4 * length);
    words.resize(4 * length, 0);
    for (unsigned i = 0; i < length; i++) {
      ListSlot slot;
      slot.word.low = words[4 * i] | (uint64_t{words[4 * i + 1]} << 32);
      slot.word.high = words[4 * i + 2] & 0xFFFFF;
      slot.parity_error = words[4 * i + 2] >> 20 & 1;
      slot.spare = (words[4 * i + 2] >> 21) | words[4 * i + 3];
      slots.push_back(slot);
    }
  }
  return slots;
}

int compare_list(const std::string& label, const std::vector<unsigned>& slots) {
  Bench& b = *bench;
  std::vector<unsigned> sorted = slots;
  std::sort(sorted.begin(), sorted.end());
  sorted.erase(std::unique(sorted.begin(), sorted.end()), sorted.end());
  int differ = 0;
  for (size_t i = 0; i < sorted.size();) {
    size_t j = i + 1;
    while (j < sorted.size() && sorted[j] == sorted[j - 1] + 1) j++;
    std::vector<ListSlot> read = list_read(sorted[i], static_cast<unsigned>(j - i));
    for (size_t k = 0; k < read.size(); k++) {
      unsigned index = sorted[i + k];
      ddos::Word84 expected = b.score.list.slot(index);
      bool parity_error = !ddos::list_parity_ok(expected);
      if (read[k].word == expected && read[k].parity_error == parity_error && read[k].spare == 0) continue;
      if (++differ <= 8)
        fail(label + ": slot " + std::to_string(index) + " reads " + describe_slot(read[k].word) +
             (read[k].parity_error ? " with its parity error bit" : "") +
             (read[k].spare ? " with spare bits set" : "") + ", model " + describe_slot(expected));
    }
    i = j;
  }
  std::printf("%s: %zu slots read, %d differ from the model\n", label.c_str(), sorted.size(), differ);
  return differ;
}

ExemptCount exempt_count() {
  ExemptCount count;
  count.statistic = bench->cpu.read(list_reg::ST_EXEMPT);
  count.verdicts = bench->score.reason_counts[ddos::EXEMPT];
  return count;
}

void check_exempt_count(const std::string& label, const ExemptCount& before) {
  ExemptCount now = exempt_count();
  uint32_t counted = now.statistic - before.statistic;
  uint64_t seen = now.verdicts - before.verdicts;
  if (counted != seen)
    fail(label + ": ST_EXEMPT moved by " + std::to_string(counted) + " for " + std::to_string(seen) +
         " EXEMPT verdicts");
}

std::vector<ddos::ListKey> list_keys_on(unsigned count, uint16_t vrf, uint32_t base, int index0, int index1) {
  std::unordered_map<unsigned, std::vector<ddos::ListKey>> by_pair;
  std::vector<ddos::ListKey> keys;
  for (uint32_t address = base;; address++) {
    ddos::ListKey key;
    key.source = address;
    key.vrf = vrf;
    unsigned first = ddos::list_index0(key), second = ddos::list_index1(key);
    if (index0 < 0 && index1 < 0) {
      std::vector<ddos::ListKey>& shared = by_pair[first << 10 | second];
      shared.push_back(key);
      if (shared.size() == count) return shared;
      continue;
    }
    if ((index0 >= 0 && first != static_cast<unsigned>(index0)) || (index1 >= 0 && second != static_cast<unsigned>(index1)))
      continue;
    keys.push_back(key);
    if (keys.size() == count) return keys;
  }
}

// BACKDOOR AND MONITOR
ListMonitor list_monitor;

extern "C" void tb_list_write(int cycle, int slot, int held, int meeting, int purpose) {
  ListWrite write;
  write.cycle = cycle;
  write.slot = static_cast<unsigned>(slot) & 0xFFF;
  write.held = held != 0;
  write.meeting = meeting != 0;
  write.purpose = purpose;
  list_monitor.writes.push_back(write);
}

extern "C" void tb_list_take(int cycle, int tag) {
  list_monitor.take_cycle = cycle;
  list_monitor.take_tag = static_cast<uint32_t>(tag);
}

void list_load(const ddos::ExemptList& list) {
  for (unsigned slot = 0; slot < ddos::kListSlots; slot++) {
    ddos::Word84 word = list.slot(slot);
    tb_list_poke(static_cast<int>(slot), static_cast<long long>(word.low), static_cast<int>(word.high));
  }
}

int compare_list_memory(const std::string& label) {
  int differ = 0;
  for (unsigned slot = 0; slot < ddos::kListSlots; slot++) {
    long long low;
    int high;
    tb_list_peek(static_cast<int>(slot), &low, &high);
    ddos::Word84 word;
    word.low = static_cast<uint64_t>(low);
    word.high = static_cast<uint32_t>(high) & 0xFFFFF;
    ddos::Word84 expected = bench->score.list.slot(slot);
    if (word == expected) continue;
    if (++differ <= 8)
      fail(label + ": slot " + std::to_string(slot) + " holds " + describe_slot(word) + ", model " +
           describe_slot(expected));
  }
  std::printf("%s: %d of 4096 slots differ from the model\n", label.c_str(), differ);
  return differ;
}
