#include <algorithm>
#include <cstdio>

#include "svdpi.h"
#include "tb_bench.h"

Bench* bench = nullptr;
CoreWatch* core_watch = nullptr;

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
                               int half_open_action, int untracked_action) {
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
  if (op.kind != ddos::OP_AGE && op.bucket >= bench->bucket_limit)
    fail("bank op on bucket " + std::to_string(op.bucket) + ", outside the cleared part of the table");
  bench->score.op_accepted(static_cast<unsigned>(bank), op, bench->sim.now_ps());
}

std::set<uint32_t> taken_tags;

extern "C" void tb_descriptor_taken(int tag, int crc_ok) {
  if (!taken_tags.insert(static_cast<uint32_t>(tag)).second && crc_ok)
    fail("descriptor with tag " + std::to_string(tag) + " taken twice from the RX FIFO");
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
  }
  if (source.ipv6) d.flags |= 0x20;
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
  std::printf("cleared buckets per bank: %u\n", b.bucket_limit);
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
